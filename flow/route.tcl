# ==============================================================================
# route.tcl: global route, repair, filler cells and detailed route
# ==============================================================================

set corners {ss ff}
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] paths.tcl]
load_stage 6_cts
load_modes {func shift capture}
file mkdir $build_dir/reports

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------

set_global_routing_layer_adjustment [join $flow(signal_layers) -] $flow(layer_adjustment)

# The route may end with overflow, so that the congestion report is written.
# Its capacities are derated by the layer adjustment. An edge over its
# derated capacity is counted and let pass, and the stage stops on an edge
# whose usage exceeds the tracks that are really there.
#
# The derated capacity is rounded down, so an edge of 2 tracks shows 1 at an
# adjustment of 0.25. The real count is taken as the most that rounds down to
# the reported figure, or short edges beside the macros stop the stage.
proc judge_congestion {report} {
  global flow
  set derated 0
  set overflow 0
  if {[file exists $report]} {
    set in [open $report]
    foreach line [split [read $in] \n] {
      if {[regexp {capacity:([0-9]+) usage:([0-9]+)} $line -> capacity usage]} {
        incr derated
        set tracks [expr {int(ceil(($capacity + 1) / (1.0 - $flow(layer_adjustment)) - 1e-6)) - 1}]
        if {$usage > $tracks} {
          incr overflow
        }
      }
    }
    close $in
  }
  puts "Global route: $derated gcell edges over the derated capacity, $overflow over the real one"
  if {$overflow > 0} {
    error "global route overflow on $overflow gcell edges, see $report"
  }
}

# Map of the edges over the derated capacity, counted in tiles of about
# 30 um, north row first, into the log and the stage's reports
proc congestion_map {report map} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set columns 6
  set rows 5
  set tile_x [expr {double([$die dx]) / $units / $columns}]
  set tile_y [expr {double([$die dy]) / $units / $rows}]
  array set count {}
  set text ""
  if {[file exists $report]} {
    set in [open $report]
    set text [read $in]
    close $in
  }
  foreach line [split $text \n] {
    if {[regexp {bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)} $line -> x1 y1 x2 y2]} {
      set column [expr {min($columns - 1, int(($x1 + $x2) / 2 / $tile_x))}]
      set row [expr {min($rows - 1, int(($y1 + $y2) / 2 / $tile_y))}]
      incr count($column,$row)
    }
  }
  set out [open $map w]
  puts $out [format "Edges over the derated capacity by tile of %.1f x %.1f um, north row first" $tile_x $tile_y]
  for {set row [expr {$rows - 1}]} {$row >= 0} {incr row -1} {
    set line [format "y %5.1f" [expr {$row * $tile_y}]]
    for {set column 0} {$column < $columns} {incr column} {
      append line [format " %5d" [expr {[info exists count($column,$row)] ? $count($column,$row) : 0}]]
    }
    puts $out $line
  }
  puts -nonewline $out "x      "
  for {set column 0} {$column < $columns} {incr column} {
    puts -nonewline $out [format " %5.1f" [expr {$column * $tile_x}]]
  }
  puts $out ""
  close $out
  set in [open $map]
  puts [read $in]
  close $in
}

set congestion $build_dir/reports/congestion.rpt
file delete $congestion
global_route -allow_congestion -congestion_report_file $congestion
judge_congestion $congestion
congestion_map $congestion $build_dir/reports/congestion_map_first.txt

# ------------------------------------------------------------------------------
# Repair on global routes
# ------------------------------------------------------------------------------

estimate_parasitics -global_routing
report_scenes

global_route -start_incremental
repair_design
repair_timing -setup
repair_hold $flow(hold_margin,route)
detailed_placement
file delete $congestion
global_route -end_incremental -congestion_report_file $congestion
judge_congestion $congestion
congestion_map $congestion $build_dir/reports/congestion_map.txt
connect_supplies

estimate_parasitics -global_routing
report_scenes
report_cell_count 7_route
define_path_groups {func shift capture}
report_stage_paths 7_route {func shift capture}

# ------------------------------------------------------------------------------
# Filler cells and detailed route
# ------------------------------------------------------------------------------

fill_and_route $build_dir/reports/route_drc.rpt

save_stage 7_route 1
