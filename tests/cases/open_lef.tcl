# ==============================================================================
# open_lef.tcl: LEF abstract with VSS off M9 and M3 left open
# ==============================================================================

# Bad input for the view check. The VSS straps of the abstract are moved to
# M8, and the M3 blockage over the block is cut out, so that the supply pins
# and the blockages are both wrong.
set in [open $::env(CASE_INPUT_LEF)]
set lines [split [read -nonewline $in] \n]
close $in

set kept {}
set pin ""
set skip 0
foreach line $lines {
  if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
    set pin $name
  } elseif {[regexp {^\s*OBS\s*$} $line]} {
    set pin OBS
  }
  if {$pin eq "VSS" && [regexp {^\s*LAYER\s+M9\s*;} $line]} {
    set line [string map {M9 M8} $line]
  }
  if {$pin eq "OBS" && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
    set skip [expr {$layer eq "M3"}]
  }
  if {$pin eq "OBS" && [regexp {^\s*END\s*$} $line]} {
    set skip 0
  }
  if {!$skip} {
    lappend kept $line
  }
}

set out [open $::env(CASE_OUTPUT_LEF) w]
puts $out [join $kept \n]
close $out
puts "wrote $::env(CASE_OUTPUT_LEF): VSS on M8, no M3 blockage"
