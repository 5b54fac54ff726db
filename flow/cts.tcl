# ==============================================================================
# cts.tcl: clock trees, macro clock advance and timing repair
# ==============================================================================

set corners {ss ff}
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] clocks.tcl]
source [file join [file dirname [info script]] paths.tcl]
load_stage 5_place
load_modes {func shift capture}

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Macro clock pins
# ------------------------------------------------------------------------------

# The tree builder would give the macros a tree of their own, balanced apart
# from the registers. Their clock pins are taken off before the tree and
# joined to the register tree afterwards, at a point 50 ps earlier.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    if {[get_property [get_pins [pin_name $iterm]] is_clock]} {
      lappend macro_clock_pins [list $iterm $net]
      $iterm disconnect
    }
  }
}
puts "Macro clock pins taken off the tree: [llength $macro_clock_pins]"

# ------------------------------------------------------------------------------
# Clock gates
# ------------------------------------------------------------------------------

# Placement leaves a gate where its enable pulls it, up to 29 um from the
# centre of its registers, and the tree builder then hangs far leaves on it.
# Each gate is moved to the centre of its registers.
set gates_moved 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {![llength $xs]} {
    continue
  }
  set master [$inst getMaster]
  $inst setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] - [$master getWidth] / 2}] \
                    [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  incr gates_moved
}
detailed_placement
puts "Clock gates moved to the centre of their registers: $gates_moved"

# ------------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------------

# Options of the tree builder beyond OpenROAD's come from the tool folder's
# hook, named in CTS_HOOK
set tree_options {}
if {[info exists ::env(CTS_HOOK)] && $::env(CTS_HOOK) ne ""} {
  source $::env(CTS_HOOK)
}
clock_tree_synthesis -buf_list $flow(clock_buffers) -root_buf $flow(clock_root) -apply_ndr none {*}$tree_options
set_propagated_clock [all_clocks]

# Nets that feed only buffers, inverters and clock gates
proc is_trunk {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![regexp {^(BUF|INV|ICG)} [[[$iterm getInst] getMaster] getName]]} {
      return 0
    }
  }
  return 1
}

# Nets below a clock gate, traced up through the tree's buffers
proc behind_gate {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set master [[$driver getInst] getMaster]
    if {[string match ICG* [$master getName]]} {
      return 1
    }
    set net ""
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
      }
    }
    if {$net eq ""} {
      return 0
    }
  }
}

# Long gated branches
# The tree builder can hang a leaf far from its trunk driver when a gated
# group's registers are spread, and the leaf then sees a slow edge. In a trial
# at 10/9 ns one recorder leaf took 72 ps behind 86 um of trunk wire, which
# spread the clk registers over 30.8 ps. Each buffer so far from its driver
# below a clock gate is moved halfway towards it, so that its own strong
# drive takes the longer wire, and the trims below balance it with the rest.
# Repeaters on these branches instead spread the registers over 38.9 ps in
# another trial, and on every trunk over 61.4 ps. With the skew bound and the
# gates at the centre of their registers, the move still took the routed skew
# from 19.6 to 15.3 ps.
set dbu [$block getDbUnitsPerMicron]
set moved 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || ![is_trunk $net] || ![behind_gate $net]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] found driver_x driver_y
    foreach load [$net getITerms] {
      set inst [$load getInst]
      if {![$load isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      lassign [$load getAvgXY] found load_x load_y
      set length [expr {(abs($load_x - $driver_x) + abs($load_y - $driver_y)) / double($dbu)}]
      if {$length > $flow(trunk_reach)} {
        lassign [$inst getLocation] x y
        $inst setLocation [expr {$x + ($driver_x - $load_x) / 2}] [expr {$y + ($driver_y - $load_y) / 2}]
        incr moved
      }
    }
  }
}
puts "Long gated branches with the leaf moved halfway: $moved"
estimate_parasitics -placement

# Trunk nets, which reach no register, get double spacing on M5 to M7. The
# width tables of these layers have no double width. M5 steps from 0.024 to
# 0.12 um, and M6 and M7 from 0.032 to 0.16 um, five times the least width,
# which would take five tracks and the wide-metal spacing. The rule therefore
# keeps the least width. Leaf nets keep the default rule, because their pins
# sit on M1.
set rule_layers {}
foreach layer $flow(clock_ndr_layers) {
  lappend rule_layers $layer *2
}
create_ndr -name clock_trunk -spacing $rule_layers

set trunks 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [is_trunk $net]} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunks
  }
}
puts "Clock trunk nets with the wide rule: $trunks"

# ------------------------------------------------------------------------------
# Scan order
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] scan_order.tcl]

# ------------------------------------------------------------------------------
# Leaf trim
# ------------------------------------------------------------------------------

trim_clock_gates
trim_clock_leaves
detailed_placement
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# APB clock latency
# ------------------------------------------------------------------------------

# The test modes time pclk registers against clk registers, so the pclk tree
# is delayed at its root to the clk tree's latency. Repair moves both trees a
# little, so this is done again after it.
set pclk_delays 0
proc match_pclk {} {
  global flow block pclk_delays
  set clk_latency  [register_latency clk]
  set pclk_latency [register_latency pclk]
  while {$clk_latency - $pclk_latency > $flow(pclk_match)} {
    set root [[$block findBTerm pclk] getNet]
    insert_buffer -net [$root getName] -buffer_cell $flow(pclk_delay_cell) \
                  -buffer_name pclk_delay_$pclk_delays -net_name pclk_delay_$pclk_delays
    incr pclk_delays
    estimate_parasitics -placement
    set pclk_latency [register_latency pclk]
    if {$pclk_delays > 30} {
      error "pclk latency stays [expr {$clk_latency - $pclk_latency}] ps short of clk"
    }
  }
  puts [format "Register latency: clk %.1f ps, pclk %.1f ps, %d delay buffers on pclk" \
    $clk_latency $pclk_latency $pclk_delays]
}

match_pclk

# ------------------------------------------------------------------------------
# Macro clock advance
# ------------------------------------------------------------------------------

# Each macro clock pin is driven by a buffer beside it, fed from a trunk net
# of its own tree, found from its old net through the tree's buffers. Nets
# that reach registers are left out, so that the taps move no register. The
# tree's levels lie 40 to 50 ps apart, so the net alone can leave the pin 25 ps
# off, and the buffer's drive strength trims the rest (from BUFx2 to BUFx12
# the pin moves by about 50 ps).
proc tree_nets {net} {
  set nets [list $net]
  set found {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[is_trunk $net]} {
      lappend found $net
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]
          && ![string match macro_clock_* [$inst getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

proc net_arrival {net} {
  if {[llength [$net getBTerms]]} {
    return 0.0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [arrival $iterm]
    }
  }
  return ""
}

set buffers {}
set index 0
foreach entry $macro_clock_pins {
  lassign $entry iterm old_net
  set box [$iterm getBBox]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $flow(macro_clock_buffer)] macro_clock_buffer_$index]
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block macro_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  lappend buffers [list $buffer $iterm [tree_nets $old_net]]
  incr index
}
connect_supplies
detailed_placement

proc macro_target {} {
  return [expr {[register_latency clk] - $::flow(macro_advance)}]
}

# Distance from a macro clock pin to the nearest pin of a net
proc net_reach {macro_pin net} {
  set box [$macro_pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set reach 1e30
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] pin_x pin_y
    set reach [expr {min($reach, abs($pin_x - $x) + abs($pin_y - $y))}]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    set reach [expr {min($reach, abs([$box xMin] - $x) + abs([$box yMin] - $y))}]
  }
  return $reach
}

# Candidate nets of one pin, nearest the target first by the expected delay
# of buffer and wire, as two lists: nets that pass within reach of the
# buffer, and the rest. A net that ends far away hides a long wire behind its
# early arrival, but the nets near a macro can all be a tree level too late
# for it, so the trials take the best of both lists.
proc ranked_taps {macro_pin candidates target} {
  set reach [expr {$::flow(macro_tap_reach) * [$::block getDbUnitsPerMicron]}]
  set ranked {}
  set far {}
  foreach net $candidates {
    set time [net_arrival $net]
    if {$time eq ""} {
      continue
    }
    set item [list $net [expr {abs($time + $::flow(macro_buffer_delay) - $target)}]]
    if {[net_reach $macro_pin $net] <= $reach} {
      lappend ranked $item
    } else {
      lappend far $item
    }
  }
  return [lmap item [concat [lsort -real -index 1 $ranked] [lsort -real -index 1 $far]] {lindex $item 0}]
}

# The pin of a trunk net nearest to a macro clock pin
proc tap_point {net iterm} {
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set reach 1e30
  foreach pin [$net getITerms] {
    lassign [[$pin getInst] getLocation] pin_x pin_y
    set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
    if {$distance < $reach && ![string match macro_clock_* [[$pin getInst] getName]]} {
      set reach $distance
      set best [list $pin_x $pin_y]
    }
  }
  return $best
}

# Each choice is a net and a cell, or empty to leave the buffer as it is. The
# buffer stands at the pin of its tap net nearest to the macro and drives the
# long wire to the macro itself. Standing beside the macro, it had loaded the
# trunk net with that wire, which delayed the net's registers by up to 30 ps
# (run r10: the walker row gate and 25 leaf nets under one tapped net).
proc set_taps {entries choices} {
  foreach entry $entries choice $choices {
    if {$choice eq ""} {
      continue
    }
    lassign $choice net cell
    set buffer [lindex $entry 0]
    set input [$buffer findITerm A]
    if {[$input getNet] ne $net} {
      if {[$input getNet] ne "NULL"} {
        $input disconnect
      }
      $input connect $net
      set point [tap_point $net [lindex $entry 1]]
      if {$point ne ""} {
        $buffer setLocation {*}$point
      }
    }
    $buffer swapMaster [[ord::get_db] findMaster $cell]
  }
  estimate_parasitics -placement
}

# Each trial sets every buffer at once. The pins share the trunk nets, so a
# trial loads the tree much as the final choice will. A pin keeps the choice
# that came nearest the target.
proc run_trials {entries trials target} {
  set best {}
  foreach entry $entries {
    lassign $entry buffer iterm
    set choice [list [[$buffer findITerm A] getNet] [[$buffer getMaster] getName]]
    lappend best [list $choice [expr {abs([arrival $iterm] - $target)}]]
  }
  foreach choices $trials {
    set_taps $entries $choices
    set updated {}
    foreach entry $entries choice $choices kept $best {
      set distance [expr {abs([arrival [lindex $entry 1]] - $target)}]
      if {$choice ne "" && $distance < [lindex $kept 1]} {
        set kept [list $choice $distance]
      }
      lappend updated $kept
    }
    set best $updated
  }
  set_taps $entries [lmap kept $best {lindex $kept 0}]
}

# The taps load the tree and delay the registers by a few picoseconds, so the
# target is taken again after a first tap on every buffer.
set target [macro_target]
set_taps $buffers [lmap entry $buffers {
  list [lindex [ranked_taps [lindex $entry 1] [lindex $entry 2] $target] 0] $flow(macro_clock_buffer)
}]

# Nets and cells together. The cells come from the middle of the trim list,
# 10 to 40 ps slower than the fastest, so that the trims that follow, here
# and on the routed wires, can move a pin either way.
set target [macro_target]
set nets [lmap entry $buffers {
  lrange [ranked_taps [lindex $entry 1] [lindex $entry 2] $target] 0 [expr {$flow(macro_tap_trials) - 1}]
}]
set trials {}
for {set trial 0} {$trial < $flow(macro_tap_trials)} {incr trial} {
  foreach cell $flow(macro_clock_cells) {
    lappend trials [lmap choices $nets {
      expr {$trial < [llength $choices] ? [list [lindex $choices $trial] $cell] : ""}
    }]
  }
}
run_trials $buffers $trials $target

# Cells again, at the target that the chosen taps give, now in every Vt
# flavour. Sizes alone move a pin in steps of up to 18 ps, and the slower
# flavours fill the steps in.
set target [macro_target]
set trials {}
foreach cell $flow(macro_trim_cells) {
  lappend trials [lmap entry $buffers {
    list [[[lindex $entry 0] findITerm A] getNet] $cell
  }]
}
run_trials $buffers $trials $target
detailed_placement
estimate_parasitics -placement

report_macro_clocks
report_cell_count 6_cts_tree

# ------------------------------------------------------------------------------
# Timing repair behind the tree
# ------------------------------------------------------------------------------

# The port budgets count from the mean clock arrival, which the constraints
# take from the tree once it is built.
set ::clock_tree_built 1
load_modes {func shift capture}
estimate_parasitics -placement

repair_timing -setup
match_pclk

repair_hold $flow(hold_margin,cts)
detailed_placement
check_placement -verbose
connect_supplies

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

estimate_parasitics -placement
report_clock_latency
report_design_area
report_scenes
puts [format "Register latency after repair: clk %.1f ps, pclk %.1f ps" \
  [register_latency clk] [register_latency pclk]]
report_macro_clocks
report_cell_count 6_cts
define_path_groups {func shift capture}
report_stage_paths 6_cts {func shift capture}

save_stage 6_cts 1
