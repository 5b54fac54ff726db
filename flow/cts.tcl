# ==============================================================================
# cts.tcl: clock trees, macro clock advance and timing repair
# ==============================================================================

set corners {ss ff}
source [file join [file dirname [info script]] setup.tcl]
load_stage 5_place
load_modes {func shift capture}

set block [ord::get_db_block]

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc arrival {iterm} {
  return [get_property [get_pins [pin_name $iterm]] arrival_max_rise]
}

# Mean arrival of a clock at the clock pins of its registers, macros left out
proc register_latency {clock} {
  set total 0.0
  set count 0
  foreach inst [$::block getInsts] {
    if {![regexp {^(SDFH|DLL)} [[$inst getMaster] getName]]} {
      continue
    }
    set iterm [$inst findITerm CLK]
    set pin [get_pins [pin_name $iterm]]
    if {[get_full_name [get_property $pin clocks]] ne $clock} {
      continue
    }
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  if {$count == 0} {
    error "no registers on $clock"
  }
  return [expr {$total / $count}]
}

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
# Clock trees
# ------------------------------------------------------------------------------

clock_tree_synthesis -buf_list $flow(clock_buffers) -root_buf $flow(clock_root) -apply_ndr none
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Trunk nets, which reach no register, get double spacing on M5 to M7. The
# width tables of these layers allow no double width (M5 goes from 0.024 to
# 0.12 um), so the rule keeps the least width. Leaf nets keep the default
# rule, because their pins sit on M1.
set rule_layers {}
foreach layer $flow(clock_ndr_layers) {
  lappend rule_layers $layer *2
}
create_ndr -name clock_trunk -spacing $rule_layers
set trunks 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set leaf 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![regexp {^(BUF|INV|ICG)} [[[$iterm getInst] getMaster] getName]]} {
      set leaf 1
      break
    }
  }
  if {!$leaf} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunks
  }
}
puts "Clock trunk nets with the wide rule: $trunks"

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

# Each macro clock pin is driven by a buffer beside it, fed from the tree net
# whose arrival comes nearest 50 ps ahead of the registers once the buffer
# and the wire to it are added. The candidates are the nets of the pin's own
# tree, found from its old net through the tree's buffers. The wire is not
# known before the net is chosen, so the choice is made again with the delay
# that the last choice showed.
proc tree_nets {net} {
  set nets [list $net]
  set found {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    lappend found $net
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
  set name macro_clock_$index
  set buffer_name macro_clock_buffer_$index
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $flow(macro_clock_buffer)] $buffer_name]
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block $name]
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  lappend buffers [list $buffer $iterm [tree_nets $old_net] $flow(macro_buffer_delay)]
  incr index
}
connect_supplies
detailed_placement

proc choose_taps {entries target} {
  set choice {}
  foreach entry $entries {
    lassign $entry buffer iterm candidates delay
    set best ""
    set best_cost 1e30
    foreach net $candidates {
      set time [net_arrival $net]
      if {$time ne "" && abs($time + $delay - $target) < $best_cost} {
        set best $net
        set best_cost [expr {abs($time + $delay - $target)}]
      }
    }
    lappend choice $best
  }
  return $choice
}

proc connect_taps {entries choice} {
  foreach entry $entries net $choice {
    set input [[lindex $entry 0] findITerm A]
    if {[$input getNet] ne "NULL"} {
      $input disconnect
    }
    $input connect $net
  }
  estimate_parasitics -placement
}

# Each round keeps the choice whose arrivals came nearest the target. The
# taps load the tree and move the registers' latency too, so the target is
# taken afresh in every round.
set best_worst 1e30
for {set round 0} {$round < $flow(macro_rounds)} {incr round} {
  set target [expr {[register_latency clk] - $flow(macro_advance)}]
  set choice [choose_taps $buffers $target]
  connect_taps $buffers $choice
  set target [expr {[register_latency clk] - $flow(macro_advance)}]

  set worst 0.0
  set updated {}
  foreach entry $buffers {
    lassign $entry buffer iterm candidates delay
    set source [net_arrival [[$buffer findITerm A] getNet]]
    set time [arrival $iterm]
    set worst [expr {max($worst, abs($time - $target))}]
    lappend updated [list $buffer $iterm $candidates [expr {$time - $source}]]
  }
  set buffers $updated
  puts [format "Macro clock round %d: worst distance from the target %.1f ps" $round $worst]
  if {$worst < $best_worst} {
    set best_worst $worst
    set best_choice $choice
  }
  if {$worst <= $flow(macro_tolerance)} {
    break
  }
}
if {$worst > $best_worst} {
  connect_taps $buffers $best_choice
}

proc report_macro_clocks {} {
  global macro_clock_pins
  set latency [register_latency clk]
  puts [format "%-40s %10s %10s" "macro clock pin" "arrival" "advance"]
  foreach entry $macro_clock_pins {
    set iterm [lindex $entry 0]
    set time [arrival $iterm]
    puts [format "%-40s %10.1f %10.1f" [pin_name $iterm] $time [expr {$latency - $time}]]
  }
}
report_macro_clocks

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
repair_timing -hold -hold_margin $flow(hold_margin)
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

save_stage 6_cts 1
