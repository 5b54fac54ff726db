# ==============================================================================
# views.tcl: LEF abstract, netlist and constraints for integration
# ==============================================================================

set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
load_stage [expr {[info exists ::env(VIEW_STAGE)] ? $::env(VIEW_STAGE) : "8_eco"}]
load_modes {func shift capture}
file mkdir $build_dir/views

# ------------------------------------------------------------------------------
# Netlist and constraints
# ------------------------------------------------------------------------------

write_verilog $build_dir/views/$design.v
foreach mode {func shift capture} {
  write_sdc -mode $mode -map_hpins $build_dir/views/${design}_$mode.sdc
}

# ------------------------------------------------------------------------------
# LEF abstract
# ------------------------------------------------------------------------------

# Every layer in use is blocked over the die, so the top routes nothing
# through the block; its pins stay open from the edge.
set lef_file $build_dir/views/$design.lef
write_abstract_lef -bloat_occupied_layers $lef_file

# The writer also blocks the cells' implant layers and M9. Only the routing
# layers up to M8 stay blocked, because M9 holds nothing but the VDD and VSS
# pins, which the top's grid must reach.
set tech [[ord::get_db] getTech]
set in [open $lef_file]
set lines [split [read -nonewline $in] \n]
close $in
set kept {}
set in_obstruction 0
set blocked 1
foreach line $lines {
  switch -regexp -matchvar words -- $line {
    {^\s*OBS\s*$} {
      set in_obstruction 1
    }
    {^\s*END\s*$} {
      set in_obstruction 0
      set blocked 1
    }
    {^\s*LAYER\s+(\S+)\s*;} {
      if {$in_obstruction} {
        set layer [$tech findLayer [lindex $words 1]]
        set blocked [expr {[$layer getRoutingLevel] >= 1 && [$layer getRoutingLevel] <= 8}]
      }
    }
  }
  if {!$in_obstruction || $blocked} {
    lappend kept $line
  }
}
set out [open $lef_file w]
puts $out [join $kept \n]
close $out
