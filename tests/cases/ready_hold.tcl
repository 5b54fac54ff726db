# ==============================================================================
# ready_hold.tcl: SS abstract with btb_ready's hold raised by 3 ps
# ==============================================================================

# Bad input for the view check. Every value of the hold constraints from clk
# to btb_ready is raised by 3 ps, so that the abstract reads the group's hold
# slack 3 ps worse than the layout, just over the check's 2 ps.
set shift 3.0

set in [open $::env(CASE_INPUT_LIB)]
set lines [split [read -nonewline $in] \n]
close $in

proc braces {line} {
  return [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
}

# Numbers inside the quotes of a values line
proc shifted {line shift} {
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

set kept {}
set pin_depth 0
set group {}
set group_depth 0
set changed 0
foreach line $lines {
  if {$pin_depth == 0 && [regexp {^\s*pin\s*\(\s*"?btb_ready"?\s*\)} $line]} {
    set pin_depth [braces $line]
    lappend kept $line
    continue
  }
  if {$pin_depth > 0 && $group_depth == 0 && [regexp {^\s*timing\s*\(\s*\)} $line]} {
    set group [list $line]
    set group_depth [braces $line]
    incr pin_depth $group_depth
    continue
  }
  if {$group_depth > 0} {
    lappend group $line
    incr group_depth [braces $line]
    incr pin_depth [braces $line]
    if {$group_depth == 0} {
      set text [join $group \n]
      if {[regexp {related_pin\s*:\s*"?clk"?\s*;} $text] && [regexp {timing_type\s*:\s*hold_rising\s*;} $text]} {
        set in_values 0
        set group [lmap item $group {
          if {[regexp {^\s*values\s*\(} $item]} {
            set in_values 1
          }
          set result [expr {$in_values ? [shifted $item $shift] : $item}]
          if {$in_values && [regexp {\)\s*;\s*$} $item]} {
            set in_values 0
            incr changed
          }
          set result
        }]
      }
      lappend kept {*}$group
    }
    continue
  }
  if {$pin_depth > 0} {
    incr pin_depth [braces $line]
  }
  lappend kept $line
}

if {!$changed} {
  error "no hold constraint from clk to btb_ready in $::env(CASE_INPUT_LIB)"
}
set out [open $::env(CASE_OUTPUT_LIB) w]
puts $out [join $kept \n]
close $out
puts "raised $changed hold tables from clk to btb_ready by $shift ps"
