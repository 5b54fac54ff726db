# ==============================================================================
# ready_hold.tcl: SS abstract with btb_ready's hold raised by 3 ps
# ==============================================================================

# Bad input for the view check. Every value of the hold constraints from clk
# to btb_ready is raised by 3 ps, so that the abstract reads the group's hold
# slack 3 ps worse than the layout, just over the check's 2 ps.
source [file join [file dirname [info script]] liberty_groups.tcl]

set shift 3.0

# Numbers inside the quotes of a values line
proc shifted {line} {
  global shift
  set parts [split $line \"]
  for {set i 1} {$i < [llength $parts]} {incr i 2} {
    set numbers [lmap value [split [lindex $parts $i] ,] {
      if {![string is double -strict [string trim $value]]} {
        error "unparsed value '$value' in: $line"
      }
      format %.4f [expr {[string trim $value] + $shift}]
    }]
    lset parts $i [join $numbers ,]
  }
  return [join $parts \"]
}

proc raise_hold {group} {
  set text [join $group \n]
  if {![regexp {related_pin\s*:\s*"?clk"?\s*;} $text] || ![regexp {timing_type\s*:\s*hold_rising\s*;} $text]} {
    return $group
  }
  set in_values 0
  return [lmap line $group {
    if {[regexp {^\s*values\s*\(} $line]} {
      set in_values 1
    }
    set result [expr {$in_values ? [shifted $line] : $line}]
    if {$in_values && [regexp {\)\s*;\s*$} $line]} {
      set in_values 0
    }
    set result
  }]
}

set changed [rewrite_timing_groups btb_ready raise_hold]
if {!$changed} {
  error "no hold constraint from clk to btb_ready in $::env(CASE_INPUT_LIB)"
}
puts "raised $changed hold groups from clk to btb_ready by $shift ps"
