# ==============================================================================
# revision.tcl: metal-only revision on spare cells of the routed layout
# ==============================================================================

set corners {ss ff}
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] paths.tcl]
read_corners
read_db $::env(REVISION_BASE)
design_settings
file mkdir $build_dir/reports

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Change list
# ------------------------------------------------------------------------------

set changes {}
set quiet_pins [dict create]
set in [open $::env(REVISION_CHANGES)]
foreach line [split [read $in] "\n"] {
  set line [string trim [regsub {#.*$} $line ""]]
  if {$line eq ""} {
    continue
  }
  set fields [regexp -all -inline {\S+} $line]
  switch [lindex $fields 0] {
    cell {
      set pins {}
      foreach pair [lrange $fields 3 end] {
        if {![regexp {^([A-Z0-9]+)=(\S+?)(~?)$} $pair -> pin net quiet]} {
          error "revision: bad connection '$pair' in: $line"
        }
        lappend pins $pin $net
        if {$quiet ne ""} {
          dict set quiet_pins [lindex $fields 1] $pin 1
        }
      }
      lappend changes [list cell [lindex $fields 1] [lindex $fields 2] $pins]
    }
    pin {
      if {[llength $fields] != 3} {
        error "revision: bad pin line: $line"
      }
      lappend changes [list pin {*}[lrange $fields 1 2]]
    }
    default {
      error "revision: unknown line: $line"
    }
  }
}
close $in

# ------------------------------------------------------------------------------
# Spares
# ------------------------------------------------------------------------------

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A spare is free while every input is on its cluster's tie net and no
# output is connected.
proc is_free {inst} {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {[$mterm getIoType] eq "OUTPUT"} {
      if {$net ne "NULL"} {
        return 0
      }
    } elseif {$net eq "NULL" || ![string match spare_*_low [$net getName]]} {
      return 0
    }
  }
  return 1
}

set spares {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match spare_* $name] && ![string match *_tie $name]} {
    lappend spares $inst
  }
}

# The cells that a cell joins: the drivers of the existing nets that it reads,
# the pins that move onto its new nets, and the spares already taken on
# those nets. A clock pin is left out, since its leaf spreads over many
# registers.
proc anchor_points {function pins} {
  global block taken moved quiet_pins
  set points {}
  foreach {pin name} $pins {
    if {$pin eq "CLK" || [dict exists $quiet_pins $function $pin]} {
      continue
    }
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend points [centre [$iterm getInst]]
        }
      }
      foreach bterm [$net getBTerms] {
        foreach pin_shape [$bterm getBPins] {
          set box [$pin_shape getBBox]
          lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
      }
    }
    foreach key {taken moved} {
      if {[dict exists [set $key] $name]} {
        foreach inst [dict get [set $key] $name] {
          lappend points [centre $inst]
        }
      }
    }
  }
  return $points
}

# The spare of the master's type with the least Manhattan distance to all
# anchor points together
proc nearest_spare {type points} {
  global spares used
  set best NULL
  set best_cost 1e30
  foreach inst $spares {
    if {[[$inst getMaster] getName] ne "${type}_ASAP7_75t_L" || [dict exists $used [$inst getName]] || ![is_free $inst]} {
      continue
    }
    lassign [centre $inst] x y
    set cost 0
    foreach point $points {
      set cost [expr {$cost + abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
    }
    if {$cost < $best_cost} {
      set best $inst
      set best_cost $cost
    }
  }
  if {$best eq "NULL"} {
    error "revision: no free spare $type"
  }
  return $best
}

# ------------------------------------------------------------------------------
# Clock leaves
# ------------------------------------------------------------------------------

# A new register joins a leaf net of its clock's tree with no clock gate
# between the leaf and the port, so that it sees every edge.
proc check_ungated_leaf {name} {
  global block
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "revision: no clock net $name"
  }
  set steps 0
  while {[llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [incr steps] > 40} {
      error "revision: clock net $name does not reach a port"
    }
    set master [[$driver getMaster] getName]
    if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
      error "revision: clock net $name passes $master [$driver getName]"
    }
    set net [[$driver findITerm A] getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}

# ------------------------------------------------------------------------------
# Connections
# ------------------------------------------------------------------------------

set log {}
proc log_change {args} {
  global log
  lappend log $args
}

proc net_named {name} {
  global block
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    if {![string match $::env(REVISION_NEW_NETS) $name]} {
      error "revision: no net $name"
    }
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

# Spares and their tie nets are dont_touch, which the database enforces on
# connections too. The hold is lifted for the move alone.
proc move_iterm {iterm net function} {
  set inst [$iterm getInst]
  set old [$iterm getNet]
  set held {}
  foreach object [list $inst $old $net] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend held $object
    }
  }
  set from -
  if {$old ne "NULL"} {
    set from [$old getName]
    $iterm disconnect
  }
  if {$net ne "NULL"} {
    $iterm connect $net
  }
  foreach object $held {
    $object setDoNotTouch 1
  }
  log_change [string map {\\ ""} [$inst getName]] [string map {_ASAP7_75t_L "" _ASAP7_75t_R "" _ASAP7_75t_SL ""} [[$inst getMaster] getName]] \
    $function [[$iterm getMTerm] getName] $from [expr {$net eq "NULL" ? "-" : [$net getName]}]
}

# The tie-low net of the cluster nearest to an instance
proc nearest_tie_low {inst} {
  global block
  lassign [centre $inst] x y
  set best NULL
  set best_distance 1e30
  foreach tie [$block getInsts] {
    if {![string match spare_*_tie [$tie getName]]} {
      continue
    }
    lassign [centre $tie] tx ty
    set distance [expr {abs($tx - $x) + abs($ty - $y)}]
    if {$distance < $best_distance} {
      set best [[$tie findITerm L] getNet]
      set best_distance $distance
    }
  }
  return $best
}

# The router keeps the global routes of the layout and routes again only
# the nets whose pins change below.
set pins_before [dict create]
foreach net [$block getNets] {
  dict set pins_before [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getId}]]
}
global_route -start_incremental

# Pins that move onto new nets
set moved [dict create]
foreach change $changes {
  if {[lindex $change 0] eq "pin" && [string match $::env(REVISION_NEW_NETS) [lindex $change 2]]} {
    regexp {^(.+)/([^/]+)$} [lindex $change 1] -> inst_name pin
    dict lappend moved [lindex $change 2] [$block findInst $inst_name]
  }
}

# Cells whose anchors are all new nets wait until a neighbour is taken
set used [dict create]
set cell_of [dict create]
set taken [dict create]
set pending $changes
while {[llength $pending] > 0} {
  set waiting {}
  foreach change $pending {
    if {[lindex $change 0] ne "cell"} {
      continue
    }
    lassign $change - function type pins
    set points [anchor_points $function $pins]
    if {[llength $points] == 0} {
      lappend waiting $change
      continue
    }
    set spare [nearest_spare $type $points]
    dict set used [$spare getName] $function
    dict set cell_of $function $spare
    foreach {pin name} $pins {
      dict lappend taken $name $spare
    }
  }
  if {[llength $waiting] == [llength $pending]} {
    error "revision: no anchor for [lmap change $waiting {lindex $change 1}]"
  }
  set pending $waiting
}

# The ungated register leaf of a clock whose driver is nearest to an
# instance. Leaves that also reach macros are left out, because the macros'
# branches run ahead of the registers' by design.
proc nearest_leaf {inst clock} {
  global block
  lassign [centre $inst] x y
  set best ""
  set best_distance 1e30
  foreach net [$block getNets] {
    set name [$net getName]
    if {![string match clknet_leaf_*_$clock $name] || [catch {check_ungated_leaf $name} root] || $root ne $clock} {
      continue
    }
    set registers 1
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![regexp {^(SDFH|DFFHQN|DLL)} [[[$iterm getInst] getMaster] getName]]} {
        set registers 0
      }
    }
    if {!$registers} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [centre [$iterm getInst]] dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$distance < $best_distance} {
          set best $name
          set best_distance $distance
        }
      }
    }
  }
  return [list $best $best_distance]
}

set clock_sinks {}
foreach change $changes {
  if {[lindex $change 0] eq "cell"} {
    lassign $change - function type pins
    set spare [dict get $cell_of $function]
    foreach {pin name} $pins {
      if {$pin eq "CLK"} {
        set clock [check_ungated_leaf $name]
        lassign [nearest_leaf $spare $clock] nearest distance
        if {$nearest ne $name} {
          error "revision: $function takes $name, but the nearest ungated leaf of $clock is $nearest"
        }
        lappend clock_sinks [list [$spare getName] $function $name $clock [format %.1f [expr {$distance / double($units)}]]]
      }
      move_iterm [$spare findITerm $pin] [net_named $name] $function
    }
  } else {
    lassign $change - target name
    if {![regexp {^(.+)/([^/]+)$} $target -> inst_name pin]} {
      error "revision: bad pin $target"
    }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
      error "revision: no pin $target"
    }
    set net [expr {$name eq "@tie_low" ? [nearest_tie_low $inst] : [net_named $name]}]
    move_iterm [$inst findITerm $pin] $net rewired
  }
}

# Every connection made and every spare input taken off its tie net
set out [open $build_dir/reports/connections.txt w]
puts $out [format "%-30s %-10s %-14s %-5s %-24s %s" instance type function pin from to]
foreach entry $log {
  puts $out [format "%-30s %-10s %-14s %-5s %-24s %s" {*}$entry]
}
puts $out ""
puts $out [format "%-18s %-14s %-24s %-6s %s" register function "clock leaf" clock "driver um"]
foreach sink $clock_sinks {
  puts $out [format "%-18s %-14s %-24s %-6s %s" {*}$sink]
}
close $out
puts "revision: [dict size $used] spares taken, [llength $log] pins connected"

# ------------------------------------------------------------------------------
# Routing of the changed nets
# ------------------------------------------------------------------------------

# Only nets whose pins changed lose their wires. Cells neither move nor
# change size, and the fillers stay, so no placement step runs.
set rerouted {}
foreach net [$block getNets] {
  set name [$net getName]
  set pins [lsort [lmap iterm [$net getITerms] {$iterm getId}]]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    lappend rerouted $name
  }
}
puts "revision: [llength $rerouted] nets to route: [lsort $rerouted]"
global_route -end_incremental
detailed_route -bottom_routing_layer [lindex $flow(signal_layers) 0] \
               -top_routing_layer [lindex $flow(signal_layers) 1] \
               -output_drc $build_dir/reports/revision_drc.rpt
check_antennas -report_file $build_dir/reports/revision_antenna.rpt

save_stage 9_revision 1
write_verilog $build_dir/9_revision.v

# ------------------------------------------------------------------------------
# Timing of the revision
# ------------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/9_revision.spef
read_spef $build_dir/9_revision.spef
load_modes {func shift capture}

# The test modes' scenes stand only once their constraints are read, so the
# parasitics are read again for them.
read_spef $build_dir/9_revision.spef
puts "After the revision"
report_scenes

# Worst setup and hold through the output of each new cell, and the clock
# arrival at each new register
set out [open $build_dir/reports/revision_paths.rpt w]
puts $out [format "%-18s %-14s %-10s %10s %10s" instance function type "setup ps" "hold ps"]
foreach function [dict keys $cell_of] {
  set inst [dict get $cell_of $function]
  set output [expr {[$inst findITerm QN] ne "NULL" ? "QN" : "Y"}]
  set pin [get_pins [$inst getName]/$output]
  set slacks {}
  foreach check {max min} {
    set found [find_timing_paths -through $pin -path_delay $check -group_path_count 1]
    lappend slacks [expr {[llength $found] ? [format %.1f [get_property [lindex $found 0] slack]] : "-"}]
  }
  puts $out [format "%-18s %-14s %-10s %10s %10s" [$inst getName] $function \
    [string map {_ASAP7_75t_L ""} [[$inst getMaster] getName]] {*}$slacks]
}
puts $out ""
puts $out [format "%-18s %-14s %-22s %12s %12s" register function "clock leaf" "late (SS)" "early (FF)"]
foreach sink $clock_sinks {
  lassign $sink name function leaf
  set pin [get_pins $name/CLK]
  puts $out [format "%-18s %-14s %-22s %12.1f %12.1f" $name $function $leaf \
    [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
}
close $out
