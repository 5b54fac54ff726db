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
# Rounds of repair
# ------------------------------------------------------------------------------

# A round opens the routed database for edits and closes it with a route of
# the changed nets. Cells that stand are locked, so that only new and resized
# cells move when the rows are legalized.
proc open_round {} {
  global block standing pins_before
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
}

# A net whose pins changed, or that reaches a resized clock cell, loses its
# wires and is routed again.
proc close_round {resized} {
  global block flow build_dir pins_before
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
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

  fill_and_route $build_dir/reports/eco_drc.rpt
}

# Clock gates and leaf drivers are trimmed to the register mean, and the
# macro clock buffers to their advance, on the extracted wires. Returns the
# resized cells, which are free to move when the rows are legalized.
proc trim_clocks {} {
  global block
  set resized [concat [trim_clock_gates] [trim_clock_leaves]]
  set macros [trim_macro_clocks]
  foreach name [concat $resized $macros] {
    [$block findInst $name] setPlacementStatus PLACED
  }
  return $resized
}

# ------------------------------------------------------------------------------
# Surplus hold buffers
# ------------------------------------------------------------------------------

# The stages before took their hold buffers on estimated wires with margins,
# and a buffer adds 12 to 30 ps at FF where a path may have lacked only a few,
# so some paths keep more slack than a buffer's delay. Such buffers are taken
# out here, the largest surplus first, each judged again on the timing that the
# earlier removals left, and the repair below then finishes the work.
proc hold_buffer_surplus {name} {
  set input [get_pins $name/A]
  set output [get_pins $name/Y]
  set delay [expr {max([get_property $output arrival_min_rise] - [get_property $input arrival_min_rise],
                       [get_property $output arrival_min_fall] - [get_property $input arrival_min_fall])}]
  return [expr {[get_property $output slack_min] - $delay}]
}

proc remove_surplus_hold_buffers {} {
  global flow block
  set candidates {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match hold* $name] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      set surplus [hold_buffer_surplus $name]
      if {$surplus >= $flow(hold_surplus)} {
        lappend candidates [list $name $surplus]
      }
    }
  }
  set removed 0
  foreach candidate [lsort -real -decreasing -index 1 $candidates] {
    set name [lindex $candidate 0]
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [hold_buffer_surplus $name] < $flow(hold_surplus)} {
      continue
    }
    $inst setPlacementStatus PLACED
    remove_buffers [list $name]
    incr removed
  }
  puts [format "Surplus hold buffers: %d of %d candidates taken out, %d ps kept beyond each one's delay" \
    $removed [llength $candidates] $flow(hold_surplus)]
}

# ------------------------------------------------------------------------------
# First round
# ------------------------------------------------------------------------------

# The clock tree stage sets the macro clock advance and trims the clock on
# estimated wires. The routed wires differ from the estimate by up to 7 ps,
# and the register mean moves by about 4 ps, so the clock is trimmed again
# here. The repair runs whether or not anything fails, and then changes
# nothing.
open_round
set resized [trim_clocks]
puts "After the leaf and macro clock trim"
report_macro_clocks

remove_surplus_hold_buffers
puts "After the surplus hold buffers"
report_scenes

repair_design
repair_timing -setup
repair_hold $flow(hold_margin,eco)
close_round $resized
extract 8_eco_first
puts "After the first round"
report_scenes
report_macro_clocks

# ------------------------------------------------------------------------------
# Second round
# ------------------------------------------------------------------------------

# The first round routes again the nets of every changed cell, and in a trial
# of this stage the new wires moved a clock gate's registers 5.5 ps from
# where the trim had put them. The second round trims the clock on the wires
# of the first and finishes setup and hold, with few nets to route.
open_round
set resized [trim_clocks]
repair_timing -setup
repair_hold $flow(hold_margin,eco)
close_round $resized

# Worst setup or hold slack over every scene
proc worst_scene_slack {} {
  set worst {}
  foreach scene [sta::scenes] {
    foreach check {max min} {
      lappend worst [sta::time_sta_ui [sta::worst_slack_scene $scene $check]]
    }
  }
  return [tcl::mathfunc::min {*}$worst]
}

# ------------------------------------------------------------------------------
# Closing rounds
# ------------------------------------------------------------------------------

# The second round's route can still leave a path a few ps short, most often
# a scan step between two gated branches at FF. Rounds of repair alone follow
# on the extracted wires while any scene fails, up to two.
for {set round 3} {$round <= 4} {incr round} {
  extract 8_eco_round
  set worst [worst_scene_slack]
  puts [format "ECO: worst slack %.1f ps before round %d" $worst $round]
  if {$worst >= 0} {
    break
  }
  open_round
  repair_timing -setup
  repair_hold $flow(hold_margin,eco)
  close_round {}
}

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
