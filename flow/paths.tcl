# ==============================================================================
# paths.tcl: path groups by class and stage reports
# ==============================================================================

# ------------------------------------------------------------------------------
# Path groups
# ------------------------------------------------------------------------------

# Each class of path is a group of its own, so that the reports name the worst
# path of each. The timer lists a path in every group that it matches, so a
# path from a port straight into a macro shows in both groups. Paths between
# registers of one clock stay in that clock's group.
proc define_path_groups {modes} {
  set cgt_banks  [get_cells {u_cgt.u_bank*.u_macro}]
  set other_rams [get_cells {u_itt.u_slot*.u_macro u_filter_*.u_ram.u_macro}]

  foreach mode $modes {
    set_mode $mode

    # Ports
    group_path -name line_in     -from [get_ports {line_valid line_data* line_addr* line_offset* line_carry}]
    group_path -name line_ready  -to   [get_ports line_ready]
    group_path -name look_in     -from [get_ports {look_valid look_target*}]
    group_path -name redir_in    -from [get_ports redir_*]
    group_path -name btb_out     -to   [get_ports {btb_valid btb_pc* btb_target* btb_far btb_link btb_conf* btb_walk btb_parity}]
    group_path -name btb_ready   -from [get_ports btb_ready]
    group_path -name ind_out     -to   [get_ports {ind_valid ind_pc* ind_target* ind_call ind_rvc ind_conf* ind_slot ind_parity}]
    group_path -name ind_ready   -from [get_ports ind_ready]
    group_path -name apb_in      -from [get_ports {paddr* psel penable pwrite pwdata* pstrb*}]
    group_path -name apb_out     -to   [get_ports {prdata* pready pslverr}]
    group_path -name scan_in     -from [get_ports {scan_en scan_in*}]
    group_path -name scan_out    -to   [get_ports scan_out*]
    group_path -name resets      -from [get_ports {rst_n presetn}]

    # Macros
    group_path -name cgt_read    -from $cgt_banks
    group_path -name macro_read  -from $other_rams
    group_path -name macro_in    -to   [concat $cgt_banks $other_rams]

    # Crossings: into the synchronizers, and out of the held transfer word
    # and counter snapshot
    group_path -name cdc_sync    -to   [get_cells {u_cdc.u_sync_*.stage1_q*}]
    group_path -name cdc_data    -from [get_cells {u_cdc.transfer_q* u_cdc.snapshot_q*}]

    # Recorder: its bundle buffer, rows, fills and merge
    group_path -name recorder    -to   [get_cells {u_record.*}]
  }
  set_mode [lindex $modes 0]
}

# ------------------------------------------------------------------------------
# Stage report
# ------------------------------------------------------------------------------

# Location of a path's start or end, in um
proc pin_location {pin} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set name [get_full_name $pin]
  set port [$block findBTerm $name]
  if {$port ne "NULL"} {
    set box [$port getBBox]
    return [format "%.1f %.1f" [expr {double([$box xMin]) / $units}] [expr {double([$box yMin]) / $units}]]
  }
  set inst [$block findInst [get_full_name [get_property $pin instance]]]
  lassign [$inst getLocation] x y
  return [format "%.1f %.1f" [expr {double($x) / $units}] [expr {double($y) / $units}]]
}

# Worst path of every group in one scene: group, slack, start, end and their
# locations. The timer's own groups with a space in their names can't be
# asked for by name; the classes above hold their paths.
proc worst_by_group {scene check} {
  set rows {}
  foreach group [sta::path_group_names] {
    if {[string first " " $group] >= 0} {
      continue
    }
    set found [find_timing_paths -scenes $scene -path_delay $check -path_group $group -group_path_count 1]
    if {[llength $found] == 0} {
      continue
    }
    set path [lindex $found 0]
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    lappend rows [list $group [get_property $path slack] [get_full_name $start] [pin_location $start] \
                              [get_full_name $end] [pin_location $end]]
  }
  return $rows
}

# The stage report holds, in this order: the worst setup and hold slack of
# each group in every scene; the worst path of each group, setup in the first
# mode at the first corner and hold in every mode at the last corner, with
# locations; then those paths in full, three a group for setup and two for
# hold. Slacks are in ps.
proc report_stage_paths {stage modes} {
  global build_dir corners
  set report $build_dir/reports/${stage}_paths.rpt
  set scenes [lmap scene [sta::scenes] {$scene name}]
  set setup_scene [lindex $scenes 0]
  set hold_corner [lindex $corners end]

  set out [open $report w]
  puts $out "$stage: worst slack of each path group in every scene, setup / hold (ps)"
  puts $out ""
  set slacks [dict create]
  foreach scene $scenes {
    foreach check {max min} {
      foreach row [worst_by_group $scene $check] {
        dict set slacks [lindex $row 0] $scene $check [lindex $row 1]
      }
    }
  }
  puts $out [format "%-12s %s" group [join [lmap scene $scenes {format "%17s" $scene}] ""]]
  foreach group [lsort [dict keys $slacks]] {
    set cells {}
    foreach scene $scenes {
      set pair {}
      foreach check {max min} {
        if {[dict exists $slacks $group $scene $check]} {
          lappend pair [format "%.1f" [dict get $slacks $group $scene $check]]
        } else {
          lappend pair -
        }
      }
      lappend cells [format "%17s" [join $pair " / "]]
    }
    puts $out [format "%-12s %s" $group [join $cells ""]]
  }

  set sections [list [list $setup_scene max]]
  foreach mode $modes {
    set scene [expr {$mode eq [lindex $modes 0] ? $hold_corner : "${mode}_$hold_corner"}]
    if {$scene in $scenes} {
      lappend sections [list $scene min]
    }
  }
  foreach section $sections {
    lassign $section scene check
    puts $out ""
    puts $out "Worst [expr {$check eq "max" ? "setup" : "hold"}] path of each group, scene $scene (x y in um)"
    puts $out [format "%-12s %8s  %-48s %-13s %-48s %s" group slack startpoint at endpoint at]
    foreach row [lsort -real -index 1 [worst_by_group $scene $check]] {
      lassign $row group slack start start_at end end_at
      puts $out [format "%-12s %8.1f  %-48s %-13s %-48s %s" $group $slack $start $start_at $end $end_at]
    }
  }
  close $out

  report_checks -scenes $setup_scene -path_delay max -group_path_count 3 -format full_clock_expanded \
                -fields {fanout capacitance slew} -digits 1 >> $report
  foreach section [lrange $sections 1 end] {
    report_checks -scenes [lindex $section 0] -path_delay min -group_path_count 2 -format full_clock_expanded \
                  -fields {fanout capacitance slew} -digits 1 >> $report
  }
  puts "Path report: $report"
}

# ------------------------------------------------------------------------------
# Cell count
# ------------------------------------------------------------------------------

# Standard cells without taps, fillers and decaps, and among them the hold
# buffers that repair has inserted so far
proc report_cell_count {stage} {
  global build_dir flow
  set cells 0
  set hold 0
  set macros 0
  set spares 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      incr macros
    } elseif {![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      incr cells
      if {[string match hold* [$inst getName]]} {
        incr hold
      }
      if {[string match $flow(spare_prefix)* [$inst getName]]} {
        incr spares
      }
    }
  }
  set out [open $build_dir/reports/${stage}_cells.txt w]
  puts $out [format "%-12s %8d cells %6d hold buffers %3d macros %5d spares" $stage $cells $hold $macros $spares]
  close $out
  puts [format "Cells at %s: %d, %d without the spares, hold buffers %d, macros %d, spare and tie cells %d" \
    $stage $cells [expr {$cells - $spares}] $hold $macros $spares]
}
