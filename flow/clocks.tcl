# ==============================================================================
# clocks.tcl: register latency and macro clock advance
# ==============================================================================

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc arrival {iterm} {
  return [get_property [get_pins [pin_name $iterm]] arrival_max_rise]
}

# Clock pins of the registers of a clock, macros left out, each as its odb
# terminal and its timing pin
proc register_clock_pins {clock} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^(SDFH|DLL)} [[$inst getMaster] getName]]} {
      continue
    }
    set iterm [$inst findITerm CLK]
    set pin [get_pins [pin_name $iterm]]
    if {[get_full_name [get_property $pin clocks]] eq $clock} {
      lappend found [list $iterm $pin]
    }
  }
  return $found
}

# Mean arrival of a clock at the clock pins of its registers
proc register_latency {clock} {
  set total 0.0
  set count 0
  foreach entry [register_clock_pins $clock] {
    set total [expr {$total + [get_property [lindex $entry 1] arrival_max_rise]}]
    incr count
  }
  if {$count == 0} {
    error "no registers on $clock"
  }
  return [expr {$total / $count}]
}

# ------------------------------------------------------------------------------
# Macro clock buffers
# ------------------------------------------------------------------------------

# Each macro clock pin has a buffer of its own, named macro_clock_buffer_N,
# that the clock tree stage placed at its tap. Entries are {buffer pin}.
proc macro_clock_entries {} {
  set entries {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match macro_clock_buffer_* [$inst getName]]} {
      continue
    }
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getInst] isBlock]} {
        lappend entries [list $inst $iterm]
      }
    }
  }
  return [lsort -command {apply {{a b} {string compare [pin_name [lindex $a 1]] [pin_name [lindex $b 1]]}}} $entries]
}

# Prints each macro clock pin with its tap, buffer, arrival and advance on
# the register mean, and returns the worst distance from the planned advance.
proc report_macro_clocks {} {
  global flow
  set latency [register_latency clk]
  set worst 0.0
  puts [format "%-36s %-24s %-20s %8s %8s" "macro clock pin" "tap" "buffer" "arrival" "advance"]
  foreach entry [macro_clock_entries] {
    lassign $entry buffer iterm
    set time [arrival $iterm]
    set worst [expr {max($worst, abs($latency - $time - $flow(macro_advance)))}]
    puts [format "%-36s %-24s %-20s %8.1f %8.1f" [pin_name $iterm] [[[$buffer findITerm A] getNet] getName] \
      [[$buffer getMaster] getName] $time [expr {$latency - $time}]]
  }
  puts [format "Macro clock advance: register mean %.1f ps, worst distance from %d ps is %.1f ps (tolerance %d ps)" \
    $latency $flow(macro_advance) $worst $flow(macro_tolerance)]
  return $worst
}

# Gives a cell the one of cells, or keeps its own, whose figure from the
# command measure comes nearest target, and returns it
proc best_cell {name cells measure target} {
  set best [[[[ord::get_db_block] findInst $name] getMaster] getName]
  set distance [expr {abs([{*}$measure] - $target)}]
  foreach cell $cells {
    replace_cell $name $cell
    set trial [expr {abs([{*}$measure] - $target)}]
    if {$trial < $distance} {
      set best $cell
      set distance $trial
    }
  }
  replace_cell $name $best
  return $best
}

# Gives each macro clock buffer the cell of the trim list that brings its pin
# nearest the planned advance, at the parasitics now loaded, and returns the
# buffers' names. Buffers that share a tap net move each other by well under
# a picosecond, so one pass is enough.
proc trim_macro_clocks {} {
  global flow
  set target [expr {[register_latency clk] - $flow(macro_advance)}]
  set names {}
  foreach entry [macro_clock_entries] {
    lassign $entry buffer iterm
    set name [$buffer getName]
    best_cell $name $flow(macro_trim_cells) [list arrival $iterm] $target
    lappend names $name
  }
  return $names
}

# ------------------------------------------------------------------------------
# Leaf trim
# ------------------------------------------------------------------------------

# Cells that drive the clock pins of registers of a clock, each with those
# pins. A clock gate that drives registers itself is a leaf driver too.
proc clock_leaves {clock} {
  set leaves [dict create]
  foreach entry [register_clock_pins $clock] {
    lassign $entry iterm pin
    foreach driver [[$iterm getNet] getITerms] {
      if {[$driver isOutputSignal]} {
        dict lappend leaves [[$driver getInst] getName] $pin
      }
    }
  }
  return $leaves
}

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

# Gives a cell the size and threshold among cells that brings the mean
# arrival of pins nearest target, where it lies further off than the
# tolerance. Returns 1 where the cell was changed.
proc size_for_mean {name cells pins target} {
  global flow
  set distance [expr {abs([mean_arrival $pins] - $target)}]
  if {$distance <= $flow(leaf_tolerance)} {
    return 0
  }
  set current [[[[ord::get_db_block] findInst $name] getMaster] getName]
  return [expr {[best_cell $name $cells [list mean_arrival $pins] $target] ne $current}]
}

# Gives each leaf driver of clk the size and threshold of its own kind that
# brings the mean arrival of its registers nearest the mean of all clk
# registers, where it lies further off than the tolerance. The tree builds
# the branches behind the clock gates apart from the rest, and their groups
# landed 10 to 20 ps from each other. RVT is left out, because its slow
# edges break the clock slew limit. Returns the names of the changed cells.
proc trim_clock_leaves {} {
  global flow
  set target [register_latency clk]
  set changed {}
  dict for {name pins} [clock_leaves clk] {
    set current [[[[ord::get_db_block] findInst $name] getMaster] getName]
    if {[string match ICG* $current]} {
      set cells $flow(leaf_gate_cells)
    } elseif {[string match BUF* $current]} {
      set cells $flow(leaf_buffer_cells)
    } else {
      continue
    }
    if {[size_for_mean $name $cells $pins $target]} {
      lappend changed $name
    }
  }
  puts [format "Leaf trim: %d of the clk leaf drivers resized, register mean %.1f ps before, %.1f ps after" \
    [llength $changed] $target [register_latency clk]]
  return $changed
}

# ------------------------------------------------------------------------------
# Gate trim
# ------------------------------------------------------------------------------

# Each clock gate of a clock with the register clock pins behind it, through
# its branch of buffers, and for each buffer that its output drives, the pins
# behind that buffer.
proc clock_gate_groups {clock} {
  set groups [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set input [get_pins [pin_name [$inst findITerm CLK]]]
    if {[get_full_name [get_property $input clocks]] ne $clock} {
      continue
    }
    set pins {}
    set roots [dict create]
    set nets [list [list [[$inst findITerm GCLK] getNet] ""]]
    while {[llength $nets]} {
      set next {}
      foreach entry $nets {
        lassign $entry net root
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal]} {
            continue
          }
          set load [$iterm getInst]
          set master [[$load getMaster] getName]
          if {[regexp {^(SDFH|DLL)} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
            set pin [get_pins [pin_name $iterm]]
            lappend pins $pin
            if {$root ne ""} {
              dict lappend roots $root $pin
            }
          } elseif {[regexp {^BUF} $master]} {
            set branch [expr {$root eq "" ? [$load getName] : $root}]
            lappend next [list [[$load findITerm Y] getNet] $branch]
          }
        }
      }
      set nets $next
    }
    if {[llength $pins]} {
      dict set groups [$inst getName] [list $pins $roots]
    }
  }
  return $groups
}

# Gives each clock gate of clk the size and threshold that bring the mean
# arrival of its registers nearest the mean of all clk registers, and then
# each buffer that the gate drives the same for the registers behind it,
# where they lie further off than the tolerance. The leaf trim cannot move a
# whole branch, since each leaf driver already takes the size that serves its
# own registers. The registers of a gate with two branches were seen spread
# over 15.9 ps after routing, so each branch is trimmed on its own.
# Returns the names of the changed cells.
proc trim_clock_gates {} {
  global flow
  set target [register_latency clk]
  set changed {}
  dict for {gate group} [clock_gate_groups clk] {
    lassign $group pins roots
    set trials [list [list $gate $flow(leaf_gate_cells) $pins]]
    dict for {root root_pins} $roots {
      lappend trials [list $root $flow(leaf_buffer_cells) $root_pins]
    }
    foreach trial $trials {
      lassign $trial name cells trial_pins
      if {[size_for_mean $name $cells $trial_pins $target]} {
        lappend changed $name
      }
    }
  }
  puts [format "Gate trim: %d clk gates and branch buffers resized, register mean %.1f ps before, %.1f ps after" \
    [llength $changed] $target [register_latency clk]]
  return $changed
}
