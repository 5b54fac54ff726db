# ==============================================================================
# floorplan.tcl: outline, macros, pins and taps
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]
load_netlist

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set tech  [ord::get_db_tech]

proc um {value} {
  return [expr {round($value * $::dbu)}]
}

# ------------------------------------------------------------------------------
# Cell and macro area
# ------------------------------------------------------------------------------

# Every flip-flop becomes its scan twin after the floorplan, so the outline is
# sized with the twin's area.
proc scan_twin {master_name} {
  if {[regexp {^DFFHQNx([0-9]+)_ASAP7_75t_(L|R|SL)$} $master_name -> drive vt]} {
    return SDFHx${drive}_ASAP7_75t_$vt
  }
  return ""
}

set cell_area  0.0
set macro_area 0.0
set macros     {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
    continue
  }
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set twin_master [[ord::get_db] findMaster $twin]
    set area [expr {[$twin_master getWidth] * [$twin_master getHeight] / double($dbu * $dbu)}]
  }
  set cell_area [expr {$cell_area + $area}]
}

# ------------------------------------------------------------------------------
# Macro placement
# ------------------------------------------------------------------------------

proc macros_of {master_name} {
  set found {}
  foreach inst $::macros {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc master_size {inst} {
  set master [$inst getMaster]
  return [list [expr {[$master getWidth] / double($::dbu)}] [expr {[$master getHeight] / double($::dbu)}]]
}

# The macros' signal pins are M4 stubs at one edge, three tracks apart. Each
# macro is moved by less than a track so that its pins sit on M4 tracks and
# under M5 tracks; off the grid, the router's vias at the pins reach the
# macro's M4 supply bars next to them.
proc nearest_track {tracks value} {
  set best [lindex $tracks 0]
  foreach track $tracks {
    if {abs($track - $value) < abs($best - $value)} {
      set best $track
    }
  }
  return $best
}

proc align_pins {inst} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      set box [$iterm getBBox]
      break
    }
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set dx [expr {[nearest_track [[$block findTrackGrid [$tech findLayer M5]] getGridX] $x] - $x}]
  set dy [expr {[nearest_track [[$block findTrackGrid [$tech findLayer M4]] getGridY] $y] - $y}]
  lassign [$inst getLocation] lx ly
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$lx + $dx}] [expr {$ly + $dy}]
}

# The banks' pins lie on the left edge when unturned. West banks are mirrored
# (FN, S) and east banks are not (N, FS), so that all four pin edges face the
# channel between the columns, where the bank mux sits.
proc place_macros {core_lx core_ly core_ux core_uy} {
  global flow

  foreach inst $::macros {
    $inst setPlacementStatus NONE
  }

  set banks [macros_of fakeram7_64x256]
  set slots [macros_of fakeram_256x64]
  set filters [macros_of fakeregfile_128x64]
  if {[llength $banks] != 4 || [llength $slots] != 2 || [llength $filters] != 2} {
    error "expected 4 CGT banks, 2 ITT slots and 2 filters, found [llength $banks], [llength $slots], [llength $filters]"
  }

  # CGT block below the scanner band
  lassign [master_size [lindex $banks 0]] bank_w bank_h
  set west_x [expr {$core_lx + $flow(cgt_west_offset)}]
  set east_x [expr {$west_x + $bank_w + $flow(cgt_channel)}]
  set upper_y [expr {$core_uy - $flow(north_band) - $bank_h}]
  set lower_y [expr {$upper_y - $flow(bank_gap) - $bank_h}]
  set places [list \
    [list $west_x $upper_y MY] \
    [list $east_x $upper_y R0] \
    [list $west_x $lower_y R180] \
    [list $east_x $lower_y MX]]
  foreach inst $banks place $places {
    lassign $place x y orient
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  }
  set cgt_ux [expr {$east_x + $bank_w}]

  # Filters east of the CGT, pins facing west, stacked under the band
  lassign [master_size [lindex $filters 0]] filter_w filter_h
  set filter_x [expr {$core_ux - $flow(filter_east_gap) - $filter_w}]
  set filter_y [expr {$core_uy - $flow(north_band) - $filter_h}]
  foreach inst $filters {
    place_macro -macro_name [$inst getName] -location [list $filter_x $filter_y] -orientation R0
    set filter_y [expr {$filter_y - $filter_h - 2 * $flow(macro_halo)}]
  }

  # ITT slots in the south-east, apart to spread their power
  lassign [master_size [lindex $slots 0]] slot_w slot_h
  set slot_x [expr {$core_ux - $flow(macro_halo) - $slot_w}]
  set slot_y [expr {$core_ly + $flow(itt_south_offset)}]
  foreach inst [lreverse $slots] {
    place_macro -macro_name [$inst getName] -location [list $slot_x $slot_y] -orientation R0
    set slot_x [expr {$slot_x - $flow(itt_spacing) - $slot_w}]
  }

  foreach inst $::macros {
    align_pins $inst
    $inst setPlacementStatus FIRM
  }
  return $cgt_ux
}

# ------------------------------------------------------------------------------
# Core outline
# ------------------------------------------------------------------------------

proc make_outline {width height} {
  global flow
  set margin $flow(core_margin)
  set core [list $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
  set die  [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]]
  initialize_floorplan -die_area $die -core_area $core -site asap7sc7p5t
  source $::platform_dir/openRoad/make_tracks.tcl
  return $core
}

proc insert_taps {} {
  global flow
  lassign $flow(row_halo) halo_x halo_y
  tapcell -distance $flow(tap_distance) \
          -tapcell_master TAPCELL_ASAP7_75t_L \
          -endcap_master TAPCELL_ASAP7_75t_L \
          -halo_width_x $halo_x -halo_width_y $halo_y
}

proc tap_area {} {
  set area 0.0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_WELLTAP"} {
      set area [expr {$area + [$master getWidth] * [$master getHeight] / double($::dbu * $::dbu)}]
    }
  }
  return $area
}

# The outline was sized at RTL freeze for 53% starting utilization and is kept,
# so the utilization follows the netlist.
set core [make_outline {*}$flow(core_size)]
lassign $core core_lx core_ly core_ux core_uy
set cgt_ux [place_macros {*}$core]
insert_taps

set taps [tap_area]
set core_w [expr {$core_ux - $core_lx}]
set core_h [expr {$core_uy - $core_ly}]
set core_area [expr {$core_w * $core_h}]
set utilization [expr {($cell_area + $taps + $macro_area) / $core_area}]

puts "Floorplan"
puts [format "  standard cells, scan twins  %10.1f um2" $cell_area]
puts [format "  macros                      %10.1f um2" $macro_area]
puts [format "  core                        %10.2f x %.2f um, aspect %.3f" $core_w $core_h [expr {$core_w / $core_h}]]
puts [format "  taps                        %10.1f um2" $taps]
puts [format "  utilization                 %10.2f %%" [expr {100.0 * $utilization}]]

# ------------------------------------------------------------------------------
# Macro halos
# ------------------------------------------------------------------------------

set halo [um $flow(macro_halo)]
foreach inst $macros {
  odb::dbBox_create $inst $halo $halo $halo $halo
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

proc port_key {name} {
  if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base bit]} {
    return [list $base $bit]
  }
  return [list $name -1]
}

proc ports_matching {pattern} {
  set names {}
  foreach bterm [$::block getBTerms] {
    if {[string match $pattern [$bterm getName]] && [$bterm getSigType] eq "SIGNAL"} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -command {apply {{a b} {
    lassign [port_key $a] base_a bit_a
    lassign [port_key $b] base_b bit_b
    if {$base_a ne $base_b} { return [string compare $base_a $base_b] }
    return [expr {$bit_a - $bit_b}]
  }}} $names]
}

# Pins sit on tracks of their layer, evenly spread over the middle of the edge.
proc place_edge {names edge layer_name} {
  global dbu block
  set die [$block getDieArea]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {$edge in {top bottom}} {
    set lo [$die xMin]; set hi [$die xMax]
    set tracks [$grid getGridX]
  } else {
    set lo [$die yMin]; set hi [$die yMax]
    set tracks [$grid getGridY]
  }
  set margin [expr {($hi - $lo) / 20}]
  set free {}
  foreach t $tracks {
    if {$t > $lo + $margin && $t < $hi - $margin} { lappend free $t }
  }
  set count [llength $names]
  set step [expr {double([llength $free]) / $count}]
  if {$step < 2} {
    error "$count pins do not fit on the $edge edge on $layer_name"
  }
  # Top and west edges list their pins from the north-west corner.
  if {$edge in {left right}} {
    set free [lreverse $free]
  }
  set i 0
  foreach name $names {
    set t [lindex $free [expr {int(($i + 0.5) * $step)}]]
    switch $edge {
      top    { set loc [list [expr {$t / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] }
      bottom { set loc [list [expr {$t / double($dbu)}] [expr {[$die yMin] / double($dbu)}]] }
      left   { set loc [list [expr {[$die xMin] / double($dbu)}] [expr {$t / double($dbu)}]] }
      right  { set loc [list [expr {[$die xMax] / double($dbu)}] [expr {$t / double($dbu)}]] }
    }
    place_pin -pin_name $name -layer $layer_name -location $loc -force_to_die_boundary
    incr i
  }
}

# North: line input in bit order, with the core clock and reset at the middle
set north {}
foreach pattern {line_addr* line_offset* line_carry line_valid line_ready line_data*} {
  lappend north {*}[ports_matching $pattern]
}
set middle [expr {[llength $north] / 2}]
set north [linsert $north $middle {*}[ports_matching clk] {*}[ports_matching rst_n]]

# East: lookahead, then the BTB and indirect insert ports
set east {}
foreach pattern {look_* btb_* ind_*} {
  lappend east {*}[ports_matching $pattern]
}

# South: redirect
set south [ports_matching redir_*]

# West: APB, then scan
set west {}
foreach pattern {p* scan_*} {
  lappend west {*}[ports_matching $pattern]
}

set placed [concat $north $east $south $west]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL" && [$bterm getName] ni $placed} {
    error "port [$bterm getName] has no edge"
  }
}

place_edge $north top    M5
place_edge $east  right  M4
place_edge $south bottom M5
place_edge $west  left   M4

# ------------------------------------------------------------------------------
# Blockages
# ------------------------------------------------------------------------------

# The pins are three M4 tracks apart, but only one M5 track passes over each
# pin column, so vias from every pin onto it break the M5 end-of-line rules.
# M5 is blocked over the column, and the router comes in on M4 from the
# channel.
#
# The clock pins are typed CLOCK and must be in the column too. A via from M5
# onto a clock pin needs an M4 patch for the minimum area, which the router
# runs into the macro, within 72 nm of its wide supply bar and obstruction.
set m5 [$tech findLayer M5]
set reach [um $flow(pin_column_reach)]
foreach inst $macros {
  set x0 ""
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set box [$iterm getBBox]
    if {$x0 eq ""} {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    }
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  set macro_box [$inst getBBox]
  if {$x0 - [$macro_box xMin] < [$macro_box xMax] - $x1} {
    odb::dbObstruction_create $block $m5 [expr {$x0 - $reach}] $y0 [expr {$x1 + [um 0.05]}] $y1
  } else {
    odb::dbObstruction_create $block $m5 [expr {$x0 - [um 0.05]}] $y0 [expr {$x1 + $reach}] $y1
  }
}

save_stage 2_floorplan 1
