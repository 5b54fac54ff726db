# ==============================================================================
# drop_arc.tcl: SS abstract without the clock arc of line_ready
# ==============================================================================

# Bad input for the view check. The timing groups of the arc from clk to
# line_ready are cut out of the Liberty abstract, so that the output has no
# timed path around the abstract.
set in [open $::env(CASE_INPUT_LIB)]
set lines [split [read -nonewline $in] \n]
close $in

proc braces {line} {
  return [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
}

set kept {}
set pin_depth 0
set group {}
set group_depth 0
set dropped 0
foreach line $lines {
  if {$pin_depth == 0 && [regexp {^\s*pin\s*\(\s*"?line_ready"?\s*\)} $line]} {
    set pin_depth [braces $line]
    lappend kept $line
    continue
  }
  if {$pin_depth > 0 && $group_depth == 0 && [regexp {^\s*timing\s*\(\s*\)} $line]} {
    set group [list $line]
    set group_depth [braces $line]
    continue
  }
  if {$group_depth > 0} {
    lappend group $line
    incr group_depth [braces $line]
    if {$group_depth == 0} {
      if {[regexp {related_pin\s*:\s*"?clk"?\s*;} [join $group \n]]} {
        incr dropped
      } else {
        lappend kept {*}$group
      }
    }
    continue
  }
  if {$pin_depth > 0} {
    incr pin_depth [braces $line]
  }
  lappend kept $line
}

if {!$dropped} {
  error "no clk arc of line_ready in $::env(CASE_INPUT_LIB)"
}
set out [open $::env(CASE_OUTPUT_LIB) w]
puts $out [join $kept \n]
close $out
puts "dropped $dropped timing groups of the arc from clk to line_ready"
