# ==============================================================================
# missing_cluster.tcl: placed design with one spare cluster removed
# ==============================================================================

# Bad input for the floorplan check. The spare cluster nearest the middle of
# the core is taken out with its tie net, which leaves the row points around
# it beyond the spare reach.
source [file join [file dirname [info script]] .. .. flow setup.tcl]
read_def $::env(CASE_INPUT_DEF)

set block [ord::get_db_block]
set core [$block getCoreArea]
set mid_x [expr {([$core xMin] + [$core xMax]) / 2}]
set mid_y [expr {([$core yMin] + [$core yMax]) / 2}]

set nearest ""
set best 1e30
foreach inst [$block getInsts] {
  if {[regexp "^($flow(spare_prefix)\[^_\]+(?:_r\\d+)?)_tie$" [$inst getName] -> cluster]} {
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $mid_x) + abs($y - $mid_y)}]
    if {$distance < $best} {
      set nearest $cluster
      set best $distance
    }
  }
}
if {$nearest eq ""} {
  error "missing_cluster: no spare cluster in $::env(CASE_INPUT_DEF)"
}

foreach inst [$block getInsts] {
  if {[string match ${nearest}_* [$inst getName]]} {
    odb::dbInst_destroy $inst
  }
}
odb::dbNet_destroy [$block findNet ${nearest}_low]
puts "removed spare cluster $nearest"
write_def $::env(CASE_OUTPUT_DEF)
