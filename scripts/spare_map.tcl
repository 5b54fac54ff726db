# ==============================================================================
# spare_map.tcl: spare clusters by region and nearest spares
# ==============================================================================

source [file join [file dirname [info script]] .. flow setup.tcl]

set units_list {u_scan u_pick u_record u_cgt u_walk u_itt u_queue u_filter_btb u_filter_ind u_regs u_cdc}
set radius 10.0

foreach lib [concat [corner_libraries TT] $macro_libs] {
  read_liberty $lib
}
read_def $::env(SPARE_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc unit_of {name} {
  set head [lindex [split $name ./] 0]
  return [expr {$head in $::units_list ? $head : "rest"}]
}

# ------------------------------------------------------------------------------
# Spares and the logic around them
# ------------------------------------------------------------------------------

set spares {}
set logic {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    continue
  }
  lassign [centre [$inst getBBox]] x y
  set name [$inst getName]
  if {[regexp "^($flow(spare_prefix)\[^_\]+(?:_r\\d+)?)_(\\S+)$" $name -> cluster index]} {
    if {$index ne "tie"} {
      lappend spares [list $cluster $name $master $x $y]
    }
  } else {
    lappend logic [list [unit_of $name] $x $y]
  }
}
if {![llength $spares]} {
  error "spare_map: no spare cells in $::env(SPARE_DEF)"
}

# ------------------------------------------------------------------------------
# Clusters by region
# ------------------------------------------------------------------------------

# A cluster's region is the unit that owns most of the cells within the
# radius. Repair buffers and the top level's own registers count only where
# no unit has a cell there.
set clusters {}
foreach spare $spares {
  lassign $spare cluster name master x y
  dict lappend clusters $cluster [list $x $y]
}
set reach [expr {$radius * $dbu}]
set regions {}
dict for {cluster points} $clusters {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set cx [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set cy [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set owners {}
  foreach cell $logic {
    lassign $cell unit x y
    if {abs($x - $cx) + abs($y - $cy) <= $reach} {
      dict incr owners $unit
    }
  }
  set region [expr {[dict exists $owners rest] ? "rest" : "none"}]
  set most 0
  dict for {unit count} $owners {
    if {$unit ne "rest" && $count > $most} {
      set region $unit
      set most $count
    }
  }
  dict lappend regions $region [format "%s (%.0f, %.0f)" $cluster [expr {$cx / $dbu}] [expr {$cy / $dbu}]]
}

puts "Spare clusters by region: the unit with most cells within $radius um, rest for the top level alone,"
puts "none for no cell"
puts [format "%-14s %8s %8s" region clusters cells]
foreach region [concat $units_list rest none] {
  if {[dict exists $regions $region]} {
    set count [llength [dict get $regions $region]]
    puts [format "%-14s %8d %8d" $region $count [expr {$count * [llength $flow(spare_cells)]}]]
  }
}
puts [format "%-14s %8d %8d" total [dict size $clusters] [llength $spares]]

# ------------------------------------------------------------------------------
# Leakage
# ------------------------------------------------------------------------------

# The spares' inputs are tied, so leakage is all they draw
suppress_message STA 1212
set leakage 0.0
foreach inst [get_cells $flow(spare_prefix)*] {
  set leakage [expr {$leakage + [lindex [sta::instance_power $inst [sta::cmd_scene]] 2]}]
}
puts [format "Leakage of the %d spare and tie cells at TT: %.2f uW" [llength [get_cells $flow(spare_prefix)*]] \
  [expr {$leakage * 1e6}]]

# ------------------------------------------------------------------------------
# Spares taken
# ------------------------------------------------------------------------------

# A spare is taken once an input has left its cluster's tie net or an output
# drives a net
proc is_taken {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      return 1
    }
    if {[$iterm isInputSignal] && ($net eq "NULL" || ![string match *_low [$net getName]])} {
      return 1
    }
  }
  return 0
}

set taken {}
set by_type [dict create]
foreach spare $spares {
  lassign $spare cluster name master
  set type [regsub {_ASAP7_75t_\w+$} $master ""]
  dict incr by_type "$type total"
  if {[is_taken [$block findInst $name]]} {
    dict incr by_type "$type taken"
    lappend taken [list $cluster $name $type]
  }
}
puts ""
puts "Spares taken and free by type"
puts [format "%-12s %6s %6s %6s" type total taken free]
foreach type [lsort -unique [lmap key [dict keys $by_type] {lindex $key 0}]] {
  set total [dict get $by_type "$type total"]
  set used [expr {[dict exists $by_type "$type taken"] ? [dict get $by_type "$type taken"] : 0}]
  puts [format "%-12s %6d %6d %6d" $type $total $used [expr {$total - $used}]]
}
puts [format "%-12s %6d %6d %6d" total [llength $spares] [llength $taken] [expr {[llength $spares] - [llength $taken]}]]
if {[llength $taken]} {
  puts ""
  puts "Spares taken by cluster"
  foreach cluster [lsort -unique [lmap entry $taken {lindex $entry 0}]] {
    puts [format "%-16s %s" $cluster [join [lmap entry $taken {
      expr {[lindex $entry 0] eq $cluster ? "[lindex $entry 2] ([lindex $entry 1])" : [continue]}
    }] ", "]]
  }
}
set taken_names [lmap entry $taken {lindex $entry 1}]

# ------------------------------------------------------------------------------
# Map
# ------------------------------------------------------------------------------

# Core, macros and each cluster's cells as boxes, 4 pixels to the micron
if {[info exists ::env(SPARE_SVG)]} {
  set scale [expr {4.0 / $dbu}]
  set die [$block getDieArea]
  set height [$die yMax]
  proc box {out box fill} {
    global scale height
    puts $out [format {<rect x="%.1f" y="%.1f" width="%.1f" height="%.1f" fill="%s" stroke="%s"/>} \
      [expr {[$box xMin] * $scale}] [expr {($height - [$box yMax]) * $scale}] \
      [expr {([$box xMax] - [$box xMin]) * $scale}] [expr {max(([$box yMax] - [$box yMin]) * $scale, 2.0)}] \
      $fill $fill]
  }
  set out [open $::env(SPARE_SVG) w]
  puts $out [format {<svg xmlns="http://www.w3.org/2000/svg" width="%.0f" height="%.0f">} \
    [expr {[$die xMax] * $scale}] [expr {$height * $scale}]]
  box $out $die "#ffffff"
  box $out [$block getCoreArea] "#f0f0f0"
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      box $out [$inst getBBox] "#a0a0a0"
    } elseif {[$inst getName] in $taken_names} {
      box $out [$inst getBBox] "#1030d0"
    } elseif {[string match $flow(spare_prefix)* [$inst getName]]} {
      box $out [$inst getBBox] "#d01010"
    }
  }
  puts $out "</svg>"
  close $out
}

# ------------------------------------------------------------------------------
# Nearest spare of each type
# ------------------------------------------------------------------------------

# Distances are Manhattan, from the net's driver pin to the spare's centre
if {[info exists ::env(SPARE_NETS)]} {
  foreach net_name $::env(SPARE_NETS) {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      error "spare_map: no net $net_name"
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      error "spare_map: net $net_name has no driving cell"
    }
    lassign [centre [[$driver getInst] getBBox]] dx dy
    puts ""
    puts [format "Net %s, driven by %s/%s at (%.1f, %.1f) um" $net_name [[$driver getInst] getName] \
      [[$driver getMTerm] getName] [expr {$dx / $dbu}] [expr {$dy / $dbu}]]
    puts [format "%-22s %-24s %10s" type "nearest spare" "distance"]
    foreach master [lsort -unique $flow(spare_cells)] {
      set best ""
      set best_distance 1e30
      foreach spare $spares {
        lassign $spare cluster name spare_master x y
        if {$spare_master ne $master} {
          continue
        }
        set distance [expr {abs($x - $dx) + abs($y - $dy)}]
        if {$distance < $best_distance} {
          set best $name
          set best_distance $distance
        }
      }
      puts [format "%-22s %-24s %7.1f um" $master $best [expr {$best_distance / $dbu}]]
    }
  }
}
