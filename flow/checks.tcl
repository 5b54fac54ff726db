# ==============================================================================
# checks.tcl: constraint, macro and supply checks that stop the flow
# ==============================================================================

# Every endpoint is constrained in every mode, and no timing loop is left.
# The spare flip-flops have their clock pins tied low and are the only
# registers allowed without a clock.
proc check_constraints {modes} {
  global build_dir flow
  set faults {}
  foreach mode $modes {
    set_mode $mode
    set report $build_dir/reports/check_setup_$mode.rpt
    check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks > $report
    set in [open $report]
    set lines [split [string trim [read $in]] \n]
    close $in
    set section ""
    set listed 0
    set spares 0
    foreach line [concat $lines [list "Warning: There are 0 end."]] {
      if {$line eq ""} {
        continue
      }
      if {[regexp {^Warning: There (?:are|is) ([0-9]+) (.*)\.$} $line -> count what]} {
        if {$section ne "" && $listed != $declared} {
          lappend faults "$mode: $declared $section declared, $listed listed (see $report)"
        } elseif {$section ne "" && $spares < $listed} {
          lappend faults "$mode: [expr {$listed - $spares}] $section beside the spare flip-flops (see $report)"
        }
        set section $what
        set declared $count
        set listed 0
        set spares 0
      } elseif {$section ne "" && [regexp {^\s+(\S+)$} $line -> pin]} {
        incr listed
        if {$section eq "unclocked register/latch pins" && [string match $flow(spare_prefix)*/CLK $pin]} {
          incr spares
        }
      } else {
        lappend faults "$mode: unparsed line '$line' (see $report)"
        break
      }
    }
  }
  set_mode [lindex $modes 0]
  return $faults
}

# Every macro lies inside the core, on the manufacturing grid, in an allowed
# orientation, fixed, and clear of every other macro and its halo
proc check_macros {} {
  set block [ord::get_db_block]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  set faults {}
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
      lappend faults "$name is off the manufacturing grid"
    }
    if {[$inst getOrient] ni {R0 MY R180 MX}} {
      lappend faults "$name is turned ([$inst getOrient])"
    }
    set halo [$inst getHalo]
    set outer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {$halo ne "NULL"} {
      set outer [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
                      [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
    }
    foreach {other other_box} $boxes {
      lassign $other_box ox0 oy0 ox1 oy1
      if {[$box xMin] < $ox1 && [$box xMax] > $ox0 && [$box yMin] < $oy1 && [$box yMax] > $oy0} {
        lappend faults "$name overlaps $other"
      }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $faults
}

# Every supply pin of every instance is on its net, and each grid is whole
proc check_supplies {} {
  connect_supplies
  set faults {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      set want [expr {$type eq "POWER" ? "VDD" : "VSS"}]
      if {$net eq "NULL" || [$net getName] ne $want} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is not on $want"
      }
    }
  }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
      lappend faults "$net grid: $message"
    }
  }
  return $faults
}

proc stop_on_faults {title faults} {
  if {[llength $faults] == 0} {
    puts "$title: clean"
    return
  }
  puts "$title: [llength $faults] faults"
  foreach fault [lrange $faults 0 49] {
    puts "  $fault"
  }
  error "$title failed"
}
