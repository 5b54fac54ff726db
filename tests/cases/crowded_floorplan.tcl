# ==============================================================================
# crowded_floorplan.tcl: floorplan with extra flip-flops
# ==============================================================================

# Bad input for the floorplan check. Two thousand unconnected flip-flops,
# about 730 um2 at the area of their scan twins, are added to the floorplan,
# which takes its utilization over the target.
source [file join [file dirname [info script]] .. .. flow setup.tcl]
read_def $::env(CASE_INPUT_DEF)

set block [ord::get_db_block]
set master [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_L]
for {set index 0} {$index < 2000} {incr index} {
  odb::dbInst_create $block $master crowded_flop_$index
}
puts "added 2000 flip-flops"
write_def $::env(CASE_OUTPUT_DEF)
