# ==============================================================================
# check_floorplan.tcl: floorplan, pin, scan and layer targets
# ==============================================================================

# Targets of the specification and the plan
set target(core)          {186.03 149.04}
set target(utilization)   0.53
set target(aspect)        1.25
set target(aspect_slack)  0.01
set target(chains)        8
set target(chain_balance) 0.02
set target(itt_gap)       20.0
set target(top_layer)     M7
set target(strip_density) 0.80
set target(spare_reach)   20.0

source [file join [file dirname [info script]] .. flow setup.tcl]

set failures {}
proc verdict {item ok detail} {
  global failures
  puts [format "%-4s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
  if {!$ok} {
    lappend failures $item
  }
}

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc area {master} {
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

read_def $::env(CHECK_FLOORPLAN_DEF)
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_w [um [$core dx]]
set core_h [um [$core dy]]

# Flip-flops count at the area of their scan twins, as the outline was sized
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx([0-9]+)_ASAP7_75t_(L|R|SL)$} [$master getName] -> drive vt]} {
    set master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
  }
  set used [expr {$used + [area $master]}]
}
set utilization [expr {$used / ($core_w * $core_h)}]
lassign $target(core) frozen_w frozen_h
verdict outline [expr {abs($core_w - $frozen_w) < 0.001 && abs($core_h - $frozen_h) < 0.001}] \
  [format "%.2f x %.2f um core, fixed at RTL freeze at %.2f x %.2f um" $core_w $core_h $frozen_w $frozen_h]

set aspect [expr {$core_w / $core_h}]
verdict aspect [expr {abs($aspect - $target(aspect)) <= $target(aspect_slack)}] \
  [format "%.3f, target %.2f" $aspect $target(aspect)]

odb::dbChip_destroy [[ord::get_db] getChip]

# ------------------------------------------------------------------------------
# Placed design
# ------------------------------------------------------------------------------

read_def $::env(CHECK_PLACED_DEF)
set block [ord::get_db_block]
set die  [$block getDieArea]
set core [$block getCoreArea]

# The spare cells join the placement after the floorplan and count into the
# starting utilization
set spare_area 0.0
foreach inst [$block getInsts] {
  if {[string match $flow(spare_prefix)* [$inst getName]]} {
    set spare_area [expr {$spare_area + [area [$inst getMaster]]}]
  }
}
set utilization [expr {($used + $spare_area) / ($core_w * $core_h)}]
verdict utilization [expr {$utilization <= $target(utilization)}] \
  [format "%.2f %% of the core with %.1f um2 of spare cells, at most %.1f %%" [expr {100 * $utilization}] \
    $spare_area [expr {100 * $target(utilization)}]]

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc macros_of {master_name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return $found
}

# The side of a macro that its signal pins lie on
proc pin_side {inst} {
  set box [$inst getBBox]
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      lassign [centre [$iterm getBBox]] x y
      lappend xs $x
      lappend ys $y
    }
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
  set y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]
  set distances [list \
    west  [expr {$x - [$box xMin]}] \
    east  [expr {[$box xMax] - $x}] \
    south [expr {$y - [$box yMin]}] \
    north [expr {[$box yMax] - $y}]]
  set side ""
  set best 1e30
  foreach {name distance} $distances {
    if {$distance < $best} {
      set side $name
      set best $distance
    }
  }
  return $side
}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# CGT banks: a 2 x 2 block, west column FN over S, east column N over FS
set banks [macros_of fakeram7_64x256]
verdict cgt_banks [expr {[llength $banks] == 4}] "[llength $banks] banks"
if {[llength $banks] == 4} {
  set xs [lsort -integer [lmap inst $banks {lindex [centre [$inst getBBox]] 0}]]
  set ys [lsort -integer [lmap inst $banks {lindex [centre [$inst getBBox]] 1}]]
  set x_split [expr {([lindex $xs 1] + [lindex $xs 2]) / 2}]
  set y_split [expr {([lindex $ys 1] + [lindex $ys 2]) / 2}]
  foreach inst $banks {
    lassign [centre [$inst getBBox]] x y
    set column [expr {$x < $x_split ? "west" : "east"}]
    set row [expr {$y > $y_split ? "upper" : "lower"}]
    set want [dict get {west,upper MY west,lower R180 east,upper R0 east,lower MX} $column,$row]
    set facing [expr {$column eq "west" ? "east" : "west"}]
    verdict cgt_orientation [expr {[$inst getOrient] eq $want}] \
      "[$inst getName] $column $row: [$inst getOrient], target $want"
    verdict cgt_pins [expr {[pin_side $inst] eq $facing}] \
      "[$inst getName]: pins face [pin_side $inst], target $facing (channel)"
  }
  set cgt_east [tcl::mathfunc::max {*}[lmap inst $banks {[$inst getBBox] xMax}]]
}

# Filters east of the CGT with pins facing west
foreach inst [macros_of fakeregfile_128x64] {
  set east_of_cgt [expr {[info exists cgt_east] && [[$inst getBBox] xMin] > $cgt_east}]
  verdict filter_place [expr {$east_of_cgt && [pin_side $inst] eq "west"}] \
    "[$inst getName]: [expr {$east_of_cgt ? "east of the CGT" : "not east of the CGT"}], pins face [pin_side $inst]"
}

# ITT slots in the south-east, apart
set slots [macros_of fakeram_256x64]
lassign [centre $core] core_x core_y
foreach inst $slots {
  lassign [centre [$inst getBBox]] x y
  verdict itt_place [expr {$x > $core_x && $y < $core_y}] \
    [format "%s at (%.1f, %.1f) um" [$inst getName] [um $x] [um $y]]
}
if {[llength $slots] == 2} {
  lassign [lmap inst $slots {$inst getBBox}] a b
  set gap_x [expr {max([$a xMin] - [$b xMax], [$b xMin] - [$a xMax])}]
  set gap_y [expr {max([$a yMin] - [$b yMax], [$b yMin] - [$a yMax])}]
  set gap [um [expr {max($gap_x, $gap_y)}]]
  verdict itt_spacing [expr {$gap >= $target(itt_gap)}] [format "%.1f um, target %.0f um or more" $gap $target(itt_gap)]
}

# Halos on every macro, clear of standard cells
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set halo [$inst getHalo]
  if {$halo eq "NULL"} {
    verdict halo 0 "[$inst getName] has no halo"
    continue
  }
  set box [$inst getBBox]
  set outer [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
                  [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
  lassign $outer x0 y0 x1 y1
  set intruders 0
  foreach cell [$block getInsts] {
    if {[[$cell getMaster] isBlock]} {
      continue
    }
    set cbox [$cell getBBox]
    if {[$cbox xMin] < $x1 && [$cbox xMax] > $x0 && [$cbox yMin] < $y1 && [$cbox yMax] > $y0} {
      incr intruders
    }
  }
  verdict halo [expr {[$halo xMin] > 0 && $intruders == 0}] \
    [format "%s: %.2f um, %d cells inside" [$inst getName] [um [$halo xMin]] $intruders]
}

# ------------------------------------------------------------------------------
# Placed density beside the CGT block
# ------------------------------------------------------------------------------

# The strips west and east of the CGT banks, from the core's south edge to the
# banks' north edge, hold their standard cells and macros at this density
# after placement. The plan (Design Specification, section 7.2) has a block in
# the middle of the core filling the east strip to over 90%, so 80% is taken
# as the bound.
proc strip_density {x_min x_max y_min y_max} {
  set block [ord::get_db_block]
  set used 0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set width  [expr {min([$box xMax], $x_max) - max([$box xMin], $x_min)}]
    set height [expr {min([$box yMax], $y_max) - max([$box yMin], $y_min)}]
    if {$width > 0 && $height > 0 && ![regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]]} {
      set used [expr {$used + double($width) * $height}]
    }
  }
  return [expr {$used / (double($x_max - $x_min) * ($y_max - $y_min))}]
}

if {[llength $banks] == 4} {
  set cgt_west  [tcl::mathfunc::min {*}[lmap inst $banks {[$inst getBBox] xMin}]]
  set cgt_north [tcl::mathfunc::max {*}[lmap inst $banks {[$inst getBBox] yMax}]]
  foreach {strip x_min x_max} [list west [$core xMin] $cgt_west east $cgt_east [$core xMax]] {
    set density [strip_density $x_min $x_max [$core yMin] $cgt_north]
    verdict strip_density [expr {$density <= $target(strip_density)}] \
      [format "%s strip %.1f x %.1f um: %.1f %% placed, bound %.0f %%" $strip [um [expr {$x_max - $x_min}]] \
        [um [expr {$cgt_north - [$core yMin]}]] [expr {100 * $density}] [expr {100 * $target(strip_density)}]]
  }
}

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

# A cluster is whole when it holds every spare cell of the settings, each
# fixed, with every input on the cluster's tie cell and no output connected
set clusters {}
foreach inst [$block getInsts] {
  if {[regexp "^($flow(spare_prefix)(?:c\\d+_r\\d+|a\\d+))_" [$inst getName] -> cluster]} {
    dict lappend clusters $cluster $inst
  }
}
set whole {}
set broken {}
set missing {}
foreach {cluster insts} $clusters {
  set masters {}
  set ok 1
  set fixed 1
  foreach inst $insts {
    set master [[$inst getMaster] getName]
    if {[string match TIE* $master]} {
      set tie $inst
      continue
    }
    lappend masters $master
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      set ok 0
      set fixed 0
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {[$iterm isInputSignal] && ($net eq "NULL" || [$net getName] ne "${cluster}_low")} {
        set ok 0
      }
      if {[$iterm isOutputSignal] && $net ne "NULL"} {
        set ok 0
      }
    }
  }
  if {$ok && [lsort $masters] eq [lsort $flow(spare_cells)]} {
    set xs [lmap inst $insts {lindex [centre [$inst getBBox]] 0}]
    set ys [lmap inst $insts {lindex [centre [$inst getBBox]] 1}]
    set sums [lmap x $xs y $ys {expr {$x + $y}}]
    set differences [lmap x $xs y $ys {expr {$x - $y}}]
    lappend whole [list [tcl::mathfunc::min {*}$sums] [tcl::mathfunc::max {*}$sums] \
                        [tcl::mathfunc::min {*}$differences] [tcl::mathfunc::max {*}$differences]]
  } else {
    lappend broken $cluster
  }
  if {!$fixed || [lsort $masters] ne [lsort $flow(spare_cells)]} {
    lappend missing $cluster
  }
}

# A revised layout (CHECK_REVISED=1) has taken some spares, so there every
# cluster must still hold its cells in place, and the reach of the untouched
# clusters is given without a bound.
set revised [expr {[info exists ::env(CHECK_REVISED)] && $::env(CHECK_REVISED) eq "1"}]
if {$revised} {
  verdict spare_clusters [expr {[dict size $clusters] > 0 && [llength $missing] == 0}] \
    [format "%d clusters hold their %d cells in place, %d untouched%s" [expr {[dict size $clusters] - [llength $missing]}] \
      [llength $flow(spare_cells)] [llength $whole] [expr {[llength $missing] ? ", not: [lrange $missing 0 4]" : ""}]]
} else {
  verdict spare_clusters [expr {[llength $whole] > 0 && [llength $broken] == 0}] \
    [format "%d whole clusters of %d cells%s" [llength $whole] [llength $flow(spare_cells)] \
      [expr {[llength $broken] ? ", not whole: [lrange $broken 0 4]" : ""}]]
}

# Manhattan distance from points along every second row to the farthest cell
# of the nearest whole cluster
set step [expr {[$block getDbUnitsPerMicron]}]
set reach 0
set farthest ""
set index 0
foreach row [$block getRows] {
  if {[incr index] % 2} {
    continue
  }
  set box [$row getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  for {set x [$box xMin]} {$x <= [$box xMax]} {incr x $step} {
    set nearest 1e30
    foreach cluster $whole {
      lassign $cluster sum_min sum_max difference_min difference_max
      set sum [expr {$x + $y}]
      set difference [expr {$x - $y}]
      set distance [expr {max($sum_max - $sum, $sum - $sum_min, $difference_max - $difference, $difference - $difference_min)}]
      if {$distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest > $reach} {
      set reach $nearest
      set farthest [format "(%.1f, %.1f)" [um $x] [um $y]]
    }
  }
}
if {$revised} {
  puts [format "NOTE spare_reach            every row point within %.1f um of an untouched cluster, farthest at %s" \
    [um $reach] $farthest]
} else {
  verdict spare_reach [expr {[llength $whole] > 0 && [um $reach] <= $target(spare_reach)}] \
    [format "every row point within %.1f um of a whole cluster, farthest at %s, bound %.0f um" [um $reach] \
      $farthest $target(spare_reach)]
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

proc port_edge {bterm} {
  set box [$bterm getBBox]
  set die [$::block getDieArea]
  if {[$box yMax] >= [$die yMax]} { return north }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box xMin] <= [$die xMin]} { return west }
  return inside
}

set sides {
  line_*   north
  clk      north
  rst_n    north
  look_*   east
  btb_*    east
  ind_*    east
  redir_*  south
  scan_*   west
  p*       west
}
set wrong {}
set layer_faults {}
set top_level [[[ord::get_db_tech] findLayer $target(top_layer)] getRoutingLevel]
array set order {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set want ""
  foreach {pattern side} $sides {
    if {[string match $pattern $name]} {
      set want $side
      break
    }
  }
  set edge [port_edge $bterm]
  if {$edge ne $want} {
    lappend wrong "$name on $edge, target [expr {$want eq "" ? "none" : $want}]"
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend layer_faults "$name on [[$box getTechLayer] getName]"
      }
    }
  }
  if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base bit]} {
    lassign [centre [$bterm getBBox]] x y
    lappend order($base) [list $bit [expr {$edge in {north south} ? $x : $y}]]
  }
}
verdict pin_sides [expr {[llength $wrong] == 0}] \
  [expr {[llength $wrong] ? [join [lrange $wrong 0 4] "; "] : "every port on its edge"}]

# Bits of a bus run one way along their edge
set unordered {}
foreach base [array names order] {
  set bits [lsort -integer -index 0 $order($base)]
  set positions [lmap bit $bits {lindex $bit 1}]
  if {$positions ne [lsort -integer -increasing $positions] && $positions ne [lsort -integer -decreasing $positions]} {
    lappend unordered $base
  }
}
verdict pin_order [expr {[llength $unordered] == 0}] \
  [expr {[llength $unordered] ? "out of bit order: [join $unordered {, }]" : "every bus in bit order"}]

# Core clock and reset at the middle of the north edge
foreach name {clk rst_n} {
  lassign [centre [[$block findBTerm $name] getBBox]] x y
  set share [expr {double($x - [$die xMin]) / [$die dx]}]
  verdict pin_middle [expr {abs($share - 0.5) <= 0.1}] [format "%s at %.0f %% of the north edge" $name [expr {100 * $share}]]
}

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

# A chain is traced from its scan input through buffers, inverters and lockup
# latches to the next SI pin, and ends at its scan output. A flop's output
# also feeds its logic, so only SI pins and scan outputs are taken.
proc next_pins {net} {
  set found {}
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master] || ([regexp {^DLL} $master] && $pin eq "D")} {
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

set lengths {}
set chain_faults {}
for {set k 0} {$k < $target(chains)} {incr k} {
  set bterm [$block findBTerm "scan_in\[$k\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    lappend chain_faults "scan_in\[$k\] missing"
    continue
  }
  set net [$bterm getNet]
  set length 0
  set ended ""
  while {1} {
    set next [next_pins $net]
    set flops [lsearch -all -inline -index 0 $next flop]
    set ports [lsearch -all -inline -index 0 $next port]
    if {[llength $flops] == 1} {
      set inst [lindex $flops 0 1]
      incr length
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL" || $length > 100000} {
        break
      }
    } elseif {[llength $flops] == 0 && [llength $ports] == 1} {
      set ended [lindex $ports 0 1]
      break
    } else {
      lappend chain_faults "chain $k forks or stops after $length flops"
      break
    }
  }
  if {$ended ne "scan_out\[$k\]"} {
    lappend chain_faults "chain $k ends at [expr {$ended eq "" ? "no port" : $ended}]"
  }
  lappend lengths $length
}
if {[llength $lengths] == $target(chains)} {
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  set balanced [expr {$shortest > 0 && $longest <= $shortest * (1 + $target(chain_balance))}]
} else {
  set balanced 0
}
verdict scan_chains [expr {[llength $chain_faults] == 0 && $balanced}] \
  "lengths [join $lengths { }][expr {[llength $chain_faults] ? "; [join $chain_faults {; }]" : ""}]"

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------

set signal_top [lindex $flow(signal_layers) 1]
set clock_top [lindex $flow(clock_layers) 1]
set settings_ok [expr {[[[ord::get_db_tech] findLayer $signal_top] getRoutingLevel] <= $top_level &&
                       [[[ord::get_db_tech] findLayer $clock_top] getRoutingLevel] <= $top_level}]
verdict layer_settings $settings_ok "signals $flow(signal_layers), clocks $flow(clock_layers), target up to $target(top_layer)"

# Routed wires, where the layout has them
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $decoder begin $wire
  while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
      lappend layer_faults "[$net getName] on [$layer getName]"
      break
    }
  }
}
verdict signal_layers [expr {[llength $layer_faults] == 0}] \
  [expr {[llength $layer_faults] ? [join [lrange $layer_faults 0 4] "; "] : "no signal pin or wire above $target(top_layer)"}]

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

if {[llength $failures]} {
  error "floorplan check failed: [join [lsort -unique $failures] {, }]"
}
puts "floorplan check passed"
