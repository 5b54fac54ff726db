# ==============================================================================
# eco.tcl: incremental repair of the routed database
# ==============================================================================

set corners {ss ff}
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] clocks.tcl]
source [file join [file dirname [info script]] paths.tcl]
load_stage 7_route
load_modes {func shift capture}
file mkdir $build_dir/reports

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Extracted parasitics
# ------------------------------------------------------------------------------

proc extract {name} {
  global build_dir platform_dir corners
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/$name.spef

  # One file serves every scene. Read for a named corner, it would reach
  # only that corner's scene of the first mode, and the test modes would be
  # timed without wires.
  read_spef $build_dir/$name.spef
}

extract 8_eco_before
puts "Before the ECO"
report_scenes
report_macro_clocks

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# Cells that stand are locked, so that only new and resized cells move when
# the rows are legalized. The repair runs whether or not anything fails, and
# then changes nothing.
set standing {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend standing $inst
  }
}

set pins_before {}
foreach net [$block getNets] {
  dict set pins_before [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getId}]]
}

remove_fillers
foreach inst $standing {
  if {![catch {$inst getName}]} {
    $inst setPlacementStatus LOCKED
  }
}

global_route -start_incremental

# ------------------------------------------------------------------------------
# Macro clock trim
# ------------------------------------------------------------------------------

# The clock tree stage sets the macro clock advance on estimated wires. The
# routed tap wires differ from the estimate by up to 7 ps, and the register
# mean moves by about 4 ps, so each macro clock buffer is sized again here on
# the extracted wires. Its nets stay as they are, and the buffers are free to
# move when the rows are legalized.
set resized [concat [trim_clock_gates] [trim_clock_leaves]]
foreach name [concat $resized [trim_macro_clocks]] {
  [$block findInst $name] setPlacementStatus PLACED
}
puts "After the leaf and macro clock trim"
report_macro_clocks

repair_design
repair_timing -setup
repair_timing -hold -hold_margin $flow(hold_margin,eco)
detailed_placement

foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# A net whose pins changed, or that reaches a resized leaf driver, loses its
# wires and is routed again.
set rerouted [dict create]
foreach name $resized {
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      dict set rerouted [[$iterm getNet] getName] 1
    }
  }
}
set touched 0
foreach net [$block getNets] {
  set name [$net getName]
  set pins [lsort [lmap iterm [$net getITerms] {$iterm getId}]]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins || [dict exists $rerouted $name]} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr touched
  }
}
puts "ECO: $touched nets changed"

global_route -end_incremental
connect_supplies

# ------------------------------------------------------------------------------
# Filler cells and detailed route
# ------------------------------------------------------------------------------

set fillers {}
foreach vt $flow(vt_flavours) {
  foreach cell $flow(filler_cells) {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
connect_supplies
check_placement -verbose

detailed_route -bottom_routing_layer [lindex $flow(signal_layers) 0] \
               -top_routing_layer [lindex $flow(signal_layers) 1] \
               -output_drc $build_dir/reports/eco_drc.rpt

# The database and DEF are written before the final extraction.
save_stage 8_eco 1
write_verilog $build_dir/8_eco.v

extract 8_eco
puts "After the ECO"
report_scenes
report_macro_clocks
report_cell_count 8_eco
define_path_groups {func shift capture}
report_stage_paths 8_eco {func shift capture}
