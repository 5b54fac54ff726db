# ==============================================================================
# liberty_groups.tcl: rewrite the timing groups of one Liberty pin
# ==============================================================================

proc braces {line} {
  return [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
}

# Reads the abstract CASE_INPUT_LIB and writes CASE_OUTPUT_LIB with each
# timing group of the pin passed to the command, as a list of lines, and
# replaced by the list that the command returns. Returns how many groups the
# command changed.
proc rewrite_timing_groups {pin command} {
  set in [open $::env(CASE_INPUT_LIB)]
  set lines [split [read -nonewline $in] \n]
  close $in

  set kept {}
  set pin_depth 0
  set group {}
  set group_depth 0
  set changed 0
  foreach line $lines {
    if {$pin_depth == 0 && [regexp "^\\s*pin\\s*\\(\\s*\"?[string map {[ \\[ ] \\]} $pin]\"?\\s*\\)" $line]} {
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
        set result [{*}$command $group]
        if {$result ne $group} {
          incr changed
        }
        lappend kept {*}$result
      }
      continue
    }
    if {$pin_depth > 0} {
      incr pin_depth [braces $line]
    }
    lappend kept $line
  }

  set out [open $::env(CASE_OUTPUT_LIB) w]
  puts $out [join $kept \n]
  close $out
  return $changed
}
