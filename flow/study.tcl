# ==============================================================================
# study.tcl: path class tables and path anatomy for timing studies
# ==============================================================================

# ------------------------------------------------------------------------------
# Failing endpoints by path group
# ------------------------------------------------------------------------------

# The worst path of each end of a group, or of every group, under the given
# slack, or only the group's worst few with a count
proc group_ends {scene group {slack_max 0} {count 1000000}} {
  set options [list -scenes $scene -path_delay max -group_path_count $count -endpoint_path_count 1 \
                    -slack_max $slack_max]
  if {$group ne ""} {
    lappend options -path_group $group
  }
  return [find_timing_paths {*}$options]
}

# One line a group: WNS, TNS over its failing ends, their count and the ends
# of its worst path, then a line over all groups, where an end that lies in
# several groups counts once. The timer's own groups have a space in their
# names and can't be asked for by name, so their ends count in the total
# alone.
proc group_slack_rows {scene} {
  set groups {}
  foreach name [lsort [sta::path_group_names]] {
    if {[string first " " $name] < 0} {
      lappend groups $name
    }
  }
  set rows {}
  foreach group [concat $groups [list ""]] {
    set worst_path ""
    foreach path [group_ends $scene $group 1e30 1] {
      if {$worst_path eq "" || [get_property $path slack] < [get_property $worst_path slack]} {
        set worst_path $path
      }
    }
    set ends [dict create]
    foreach end [group_ends $scene $group] {
      set pin [get_full_name [get_property $end endpoint]]
      set slack [get_property $end slack]
      if {![dict exists $ends $pin] || $slack < [dict get $ends $pin]} {
        dict set ends $pin $slack
      }
    }
    if {$worst_path eq ""} {
      continue
    }
    set tns [tcl::mathop::+ 0.0 {*}[dict values $ends]]
    lappend rows [list [expr {$group eq "" ? "all" : $group}] [get_property $worst_path slack] $tns [dict size $ends] \
                       [get_full_name [get_property $worst_path startpoint]] \
                       [get_full_name [get_property $worst_path endpoint]]]
  }
  return $rows
}

proc report_group_slack {scene out} {
  puts $out [format "%-12s %9s %11s %7s  %-44s %s" group "WNS ps" "TNS ps" failing "worst path from" to]
  foreach row [group_slack_rows $scene] {
    lassign $row group wns tns failing start end
    puts $out [format "%-12s %9.1f %11.1f %7d  %-44s %s" $group $wns $tns $failing $start $end]
  }
}

# Failing ends of every group by register, with bit and entry indices folded
# into [*]: a dict of the register's name to its count of ends and its worst
# path
proc failing_registers {scene} {
  set registers [dict create]
  foreach end [group_ends $scene ""] {
    set name [get_full_name [get_property $end endpoint]]
    regsub {\$_[A-Z_]+/[A-Z]+$} $name "" name
    regsub -all {\[[0-9]+\]} $name {[*]} name
    set pin [get_full_name [get_property $end endpoint]]
    if {![dict exists $registers $name]} {
      dict set registers $name [list 0 $end {}]
    }
    lassign [dict get $registers $name] count worst pins
    if {$pin in $pins} {
      continue
    }
    if {[get_property $end slack] < [get_property $worst slack]} {
      set worst $end
    }
    dict set registers $name [list [expr {$count + 1}] $worst [concat $pins [list $pin]]]
  }
  return $registers
}

# ------------------------------------------------------------------------------
# Path anatomy
# ------------------------------------------------------------------------------

proc ps {seconds} {
  return [sta::time_sta_ui $seconds]
}

# Clock arrival at the clock pin of the instance that starts a path, or ""
# at a port
proc launch_clock_arrival {pin} {
  if {[get_property $pin is_port]} {
    return ""
  }
  foreach clock_pin [get_pins -of_objects [get_property $pin instance]] {
    if {[get_property $clock_pin is_clock]} {
      return [get_property $clock_pin arrival_max_rise]
    }
  }
  return ""
}

proc vt_flavour {master} {
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavour]} {
    return [string map {SL SLVT L LVT R RVT} $flavour]
  }
  return macro
}

proc point_master {pin} {
  if {[get_property $pin is_port]} {
    return port
  }
  return [get_property [get_property $pin instance] ref_name]
}

# A dict of the parts of one path: its ends and their places, the distance
# between them, cells and buffers on the data path, cell and wire delay, the
# start's clock-to-output arc, the end's setup or output delay, both clock
# latencies, and the data path's cells by Vt flavour.
proc path_anatomy {path} {
  set points [get_property $path points]
  set start [get_property [lindex $points 0] pin]
  set end [get_property $path endpoint]
  set anatomy [dict create slack [get_property $path slack] group [$path path_group_name] \
                 start [get_full_name [get_property $path startpoint]] end [get_full_name $end] \
                 start_at [pin_location $start] end_at [pin_location $end] cells 0 buffers 0 \
                 cell_ps 0.0 wire_ps 0.0 LVT 0 RVT 0 SLVT 0 macro 0]
  lassign [dict get $anatomy start_at] x0 y0
  lassign [dict get $anatomy end_at] x1 y1
  dict set anatomy distance [expr {abs($x1 - $x0) + abs($y1 - $y0)}]

  set launch [launch_clock_arrival $start]
  set first [get_property [lindex $points 0] arrival]
  dict set anatomy launch_ps $launch
  dict set anatomy clock_to_output_ps [expr {$launch eq "" ? "" : $first - $launch}]
  dict set anatomy capture_ps [ps [$path target_clk_delay]]
  dict set anatomy check_ps [ps [$path margin]]

  set previous [lindex $points 0]
  foreach point [lrange $points 1 end] {
    set pin [get_property $point pin]
    set delay [expr {[get_property $point arrival] - [get_property $previous arrival]}]
    if {![get_property $pin is_port] && [sta::pin_direction $pin] eq "output"} {
      dict incr anatomy cells
      dict set anatomy cell_ps [expr {[dict get $anatomy cell_ps] + $delay}]
      set master [point_master $pin]
      dict incr anatomy [vt_flavour $master]
      if {[regexp {^(BUF|INV|HB)} $master]} {
        dict incr anatomy buffers
      }
    } else {
      dict set anatomy wire_ps [expr {[dict get $anatomy wire_ps] + $delay}]
    }
    set previous $point
  }
  return $anatomy
}

proc anatomy_header {out} {
  puts $out [format "%-10s %7s %6s %5s %5s %7s %7s %7s %6s %7s %7s  %-11s %s" \
    group slack um cells bufs cell_ps wire_ps clk_out check launch capture "L/R/SL" "start (x y) -> end (x y)"]
}

proc anatomy_line {out anatomy} {
  set launch [dict get $anatomy launch_ps]
  set clock_to_output [dict get $anatomy clock_to_output_ps]
  puts $out [format "%-10s %7.1f %6.1f %5d %5d %7.1f %7.1f %7s %6.1f %7s %7.1f  %-11s %s (%s) -> %s (%s)" \
    [dict get $anatomy group] [dict get $anatomy slack] [dict get $anatomy distance] [dict get $anatomy cells] \
    [dict get $anatomy buffers] [dict get $anatomy cell_ps] [dict get $anatomy wire_ps] \
    [expr {$clock_to_output eq "" ? "port" : [format %.1f $clock_to_output]}] [dict get $anatomy check_ps] \
    [expr {$launch eq "" ? "port" : [format %.1f $launch]}] [dict get $anatomy capture_ps] \
    "[dict get $anatomy LVT]/[dict get $anatomy RVT]/[dict get $anatomy SLVT]" \
    [dict get $anatomy start] [dict get $anatomy start_at] [dict get $anatomy end] [dict get $anatomy end_at]]
}

# ------------------------------------------------------------------------------
# Table read path in parts
# ------------------------------------------------------------------------------

# Whether a pin's net reaches a register of the pattern, directly or through
# buffers and inverters
proc reaches_register {pin pattern {levels 3}} {
  foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"] {
    set inst [get_property $load instance]
    if {[string match $pattern [get_full_name $inst]]} {
      return 1
    }
    if {$levels > 0 && [regexp {^(BUF|INV)} [get_property $inst ref_name]]} {
      foreach output [get_pins -of_objects $inst -filter "direction == output"] {
        if {[reaches_register $output $pattern [expr {$levels - 1}]]} {
          return 1
        }
      }
    }
  }
  return 0
}

# A table read path from a bank macro or a read stage register to the result
# register: the launch clock, the start's clock-to-output, the wire to the
# first gate, the bank mux up to the last gate whose output also loads a row
# bit of the result register, the tag compare and hit logic after it, and the
# capture side. Returns a list of part and ps.
proc table_read_parts {path} {
  set points [get_property $path points]
  set start [get_property [lindex $points 0] pin]
  set launch [launch_clock_arrival $start]
  set first [get_property [lindex $points 0] arrival]
  set mux_end 0
  set index 0
  foreach point $points {
    set pin [get_property $point pin]
    if {$index > 0 && ![get_property $pin is_port] && [sta::pin_direction $pin] eq "output"
        && [reaches_register $pin {u_cgt.result_row*}]} {
      set mux_end $index
    }
    incr index
  }
  set wire [expr {[get_property [lindex $points 1] arrival] - $first}]
  set mux_arrival [get_property [lindex $points $mux_end] arrival]
  set end_arrival [get_property [lindex $points end] arrival]
  set mux_cells 0
  set compare_cells 0
  set index 0
  foreach point $points {
    set pin [get_property $point pin]
    if {$index > 0 && ![get_property $pin is_port] && [sta::pin_direction $pin] eq "output"} {
      if {$index <= $mux_end} {
        incr mux_cells
      } else {
        incr compare_cells
      }
    }
    incr index
  }
  set kind [expr {[vt_flavour [point_master $start]] eq "macro" ? "macro" : "register"}]
  return [list \
    "launch clock at the $kind"                 $launch \
    "$kind clock-to-output"                     [expr {$first - $launch}] \
    "wire from its pin to the first gate"       $wire \
    "bank mux, $mux_cells cells"                [expr {$mux_end > 0 ? $mux_arrival - $first - $wire : 0.0}] \
    "tag compare and hit, $compare_cells cells" [expr {$end_arrival - ($mux_end > 0 ? $mux_arrival : $first + $wire)}] \
    "data arrival"                              $end_arrival \
    "capture clock at the result register"      [ps [$path target_clk_delay]] \
    "clock reconvergence pessimism"             [ps [$path crpr]] \
    "result register setup"                     [ps [$path margin]] \
    "slack"                                     [get_property $path slack]]
}

# ------------------------------------------------------------------------------
# Stage maps
# ------------------------------------------------------------------------------

# Ports or cells of a stage's side, given as "ports PATTERN.." or "cells
# PATTERN.."
proc stage_side {side} {
  set patterns [lrange $side 1 end]
  if {[lindex $side 0] eq "ports"} {
    return [get_ports -quiet $patterns]
  }
  return [get_cells -quiet $patterns]
}

# Worst path from one side to the other in a scene, or "" where none runs
proc stage_path {scene from to} {
  set worst ""
  foreach path [find_timing_paths -scenes $scene -path_delay max -from [stage_side $from] -to [stage_side $to] \
                  -group_path_count 1] {
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  return $worst
}

# One line a stage, with the slack that the stage and the next one leave
# together, which a register moved between them would share out
proc report_stage_map {scene stages out} {
  puts $out [format "%-4s %-26s %8s %9s %5s %7s %7s %6s %-9s  %s" edge stage slack "with next" cells cell_ps wire_ps \
    um "L/R/SL" "worst path"]
  set slacks {}
  set lines {}
  foreach stage $stages {
    lassign $stage edge name from to
    set path [stage_path $scene $from $to]
    if {$path eq ""} {
      lappend slacks ""
      lappend lines [list $edge $name]
      continue
    }
    set anatomy [path_anatomy $path]
    lappend slacks [dict get $anatomy slack]
    lappend lines [list $edge $name $anatomy]
  }
  foreach line $lines slack $slacks next [lrange $slacks 1 end] {
    lassign $line edge name anatomy
    if {$slack eq ""} {
      puts $out [format "%-4s %-26s %8s" $edge $name "no path"]
      continue
    }
    set pair [expr {$next eq "" ? "" : [format %.1f [expr {$slack + $next}]]}]
    puts $out [format "%-4s %-26s %8.1f %9s %5d %7.1f %7.1f %6.1f %-9s  %s -> %s" $edge $name $slack $pair \
      [dict get $anatomy cells] [dict get $anatomy cell_ps] [dict get $anatomy wire_ps] [dict get $anatomy distance] \
      "[dict get $anatomy LVT]/[dict get $anatomy RVT]/[dict get $anatomy SLVT]" \
      [dict get $anatomy start] [dict get $anatomy end]]
  }
}
