# ==============================================================================
# east_cgt.tcl: placed design with the CGT block pressed east
# ==============================================================================

# Bad input for the floorplan check. The four CGT banks are moved east until
# the strip east of them is half as wide as in the layout, and the cells east
# of the block are pressed into that strip, as a placer would have packed
# them. A block in the middle of the core, the case up to release 1.1, left
# the strip at 79% of its area with the cells of release 1.2, inside the
# check's bound of 80%.
source [file join [file dirname [info script]] .. .. flow setup.tcl]
read_def $::env(CASE_INPUT_DEF)

set block [ord::get_db_block]
set core [$block getCoreArea]

set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
    lappend banks $inst
  }
}
set west [tcl::mathfunc::min {*}[lmap inst $banks {[$inst getBBox] xMin}]]
set east [tcl::mathfunc::max {*}[lmap inst $banks {[$inst getBBox] xMax}]]
set north [tcl::mathfunc::max {*}[lmap inst $banks {[$inst getBBox] yMax}]]
set shift [expr {([$core xMax] - $east) / 2}]
set scale [expr {double([$core xMax] - $east - $shift) / ([$core xMax] - $east)}]

foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  set status [$inst getPlacementStatus]
  if {$inst in $banks} {
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + $shift}] $y
  } elseif {$x >= $east && $y < $north && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$east + $shift + int(($x - $east) * $scale)}] $y
  } else {
    continue
  }
  $inst setPlacementStatus $status
}
puts "moved the CGT block [expr {$shift / 1000.0}] um east"
write_def $::env(CASE_OUTPUT_DEF)
