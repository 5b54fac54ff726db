# ==============================================================================
# turned_bank.tcl: placed design with one CGT bank turned
# ==============================================================================

# Bad input for the floorplan check. The first CGT bank of the placed design
# is turned from FN to N, so that its pins face the west edge, not the channel.
source [file join [file dirname [info script]] .. .. flow setup.tcl]
read_def $::env(CASE_INPUT_DEF)

set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x256" && [$inst getOrient] eq "MY"} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setPlacementStatus FIRM
    puts "turned [$inst getName] to N"
    break
  }
}
write_def $::env(CASE_OUTPUT_DEF)
