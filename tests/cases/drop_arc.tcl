# ==============================================================================
# drop_arc.tcl: SS abstract without the clock arc of line_ready
# ==============================================================================

# Bad input for the view check. The timing groups of the arc from clk to
# line_ready are cut out of the Liberty abstract, so that the output has no
# timed path around the abstract.
source [file join [file dirname [info script]] liberty_groups.tcl]

proc drop_clock_arc {group} {
  if {[regexp {related_pin\s*:\s*"?clk"?\s*;} [join $group \n]]} {
    return {}
  }
  return $group
}

set dropped [rewrite_timing_groups line_ready drop_clock_arc]
if {!$dropped} {
  error "no clk arc of line_ready in $::env(CASE_INPUT_LIB)"
}
puts "dropped $dropped timing groups of the arc from clk to line_ready"
