# ==============================================================================
# place.tcl: timing-driven placement, port buffers and design repair
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] paths.tcl]
load_stage 4_scan
load_modes {func shift capture}
file mkdir $build_dir/reports

# ------------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------------

# The input port nets are held while the timing-driven placer repairs, or it
# buffers some of them away from their pins and buffer_ports then skips them.
# A long resistive net at a pin is what a Liberty abstract cannot model.
set held_nets {}
foreach port [get_ports -filter "direction == input" *] {
  set net [get_nets -quiet -of_objects $port]
  if {[get_name $port] ni {clk pclk scan_en} && $net ne ""} {
    lappend held_nets $net
  }
}
set_dont_touch $held_nets
global_placement -timing_driven -density $flow(place_density)
unset_dont_touch $held_nets

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] spares.tcl]

# ------------------------------------------------------------------------------
# Port buffers and electrical repair
# ------------------------------------------------------------------------------

estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell $flow(port_buffer)
repair_design
connect_supplies

# ------------------------------------------------------------------------------
# Legal placement
# ------------------------------------------------------------------------------

detailed_placement
check_placement -verbose

# Spares stay where the legalizer put them
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match $flow(spare_prefix)* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

estimate_parasitics -placement
report_design_area
report_scenes
report_cell_count 5_place
define_path_groups {func shift capture}
report_stage_paths 5_place {func shift capture}

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

stop_on_faults "Constraints" [check_constraints {func shift capture}]
stop_on_faults "Macros" [check_macros]
stop_on_faults "Supplies" [check_supplies]

save_stage 5_place 1
write_verilog $build_dir/5_place.v
