# ==============================================================================
# global_route.tcl: global route and repair of a trial layout
# ==============================================================================

set corners {ss ff}
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] paths.tcl]
source [file join [file dirname [info script]] study.tcl]
load_stage 6_cts
load_modes {func shift capture}
file mkdir $build_dir/reports

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------

# Overflow is reported and let pass, because a trial at a shorter period is
# judged by its figures and stops here, before the detailed router.
set_global_routing_layer_adjustment [join $flow(signal_layers) -] $flow(layer_adjustment)
global_route -allow_congestion -congestion_report_file $build_dir/reports/congestion_first.rpt

estimate_parasitics -global_routing
puts "Before the repair on global routes"
report_scenes

# ------------------------------------------------------------------------------
# Repair on global routes
# ------------------------------------------------------------------------------

global_route -start_incremental
repair_design
repair_timing -setup
repair_hold $flow(hold_margin,route)
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $build_dir/reports/congestion.rpt
connect_supplies

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

estimate_parasitics -global_routing
puts "After the repair on global routes"
report_scenes
report_design_area
report_cell_count 7_global_route
define_path_groups {func shift capture}
report_stage_paths 7_global_route {func shift capture}
set out [open $build_dir/reports/7_global_route_groups.rpt w]
report_group_slack ss $out
close $out

save_stage 7_global_route 1
