# ==============================================================================
# spares.tcl: spare cell clusters for metal-only fixes
# ==============================================================================

# Sourced by the placement stage after global placement. Each cluster stands
# on one row near the centre of its cell of a grid over the core, its inputs
# on a tie cell of its own and its outputs open. Grid cells that the macros
# and their halos cover get no cluster.

set spare_block [ord::get_db_block]
set spare_db [ord::get_db]
set spare_units [$spare_block getDbUnitsPerMicron]
set spare_core [$spare_block getCoreArea]
lassign $flow(spare_pitch) pitch_x pitch_y
set columns [expr {int(round([$spare_core dx] / double($spare_units) / $pitch_x))}]
set rows_y [expr {int(round([$spare_core dy] / double($spare_units) / $pitch_y))}]
set cell_w [expr {[$spare_core dx] / double($columns)}]
set cell_h [expr {[$spare_core dy] / double($rows_y)}]

# Row segments
set segments {}
foreach row [$spare_block getRows] {
  set box [$row getBBox]
  lappend segments [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient] [$row getSite]]
}

# Cluster width, with the tie cell first
set masters [concat [list $flow(spare_tie)] $flow(spare_cells)]
set width 0
foreach name $masters {
  set master [$spare_db findMaster $name]
  if {$master eq "NULL"} {
    error "spares: no cell $name"
  }
  incr width [$master getWidth]
}

# Grid sites
set sites {}
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows_y} {incr row} {
    set x0 [expr {[$spare_core xMin] + $column * $cell_w}]
    set y0 [expr {[$spare_core yMin] + $row * $cell_h}]
    set cx [expr {$x0 + $cell_w / 2}]
    set cy [expr {$y0 + $cell_h / 2}]
    set best ""
    set best_distance 1e30
    foreach segment $segments {
      lassign $segment sx0 sy0 sx1 sy1 orient site
      set site_w [$site getWidth]
      if {$sy0 < $y0 || $sy1 > $y0 + $cell_h || $sx1 - $sx0 < $width} {
        continue
      }
      set x [expr {min(max($cx - $width / 2, $sx0), $sx1 - $width)}]
      set x [expr {$sx0 + int(($x - $sx0) / $site_w) * $site_w}]
      if {$x < $x0 || $x + $width > $x0 + $cell_w} {
        continue
      }
      set distance [expr {abs($x + $width / 2 - $cx) + abs(($sy0 + $sy1) / 2 - $cy)}]
      if {$distance < $best_distance} {
        set best [list $x $sy0 $orient [expr {($sy0 + $sy1) / 2}]]
        set best_distance $distance
      }
    }
    if {$best ne ""} {
      lappend sites [list [format "c%02d_r%02d" $column $row] {*}$best]
    }
  }
}

# Sample points along every second row, with the Manhattan distance from each
# to the farthest cell of its nearest cluster
proc cluster_distance {x y site} {
  global width
  lassign $site name sx sy orient sc
  return [expr {max($x - $sx, $sx + $width - $x) + abs($y - $sc)}]
}
set points {}
set index 0
foreach segment $segments {
  lassign $segment sx0 sy0 sx1 sy1
  if {[incr index] % 2} {
    continue
  }
  set y [expr {($sy0 + $sy1) / 2}]
  for {set x $sx0} {$x <= $sx1} {incr x $spare_units} {
    lappend points [list $x $y]
  }
}
set nearest [lmap point $points {
  lassign $point x y
  tcl::mathfunc::min {*}[lmap site $sites {cluster_distance $x $y $site}]
}]

# Added sites where the grid leaves a point beyond the reach, the farthest
# point first. The reach in the settings keeps room for the legalizer's moves.
set reach [expr {$flow(spare_reach) * $spare_units}]
set added 0
while {1} {
  set worst [tcl::mathfunc::max {*}$nearest]
  if {$worst <= $reach} {
    break
  }
  lassign [lindex $points [lsearch -exact -real $nearest $worst]] px py
  set best ""
  set best_distance 1e30
  foreach segment $segments {
    lassign $segment sx0 sy0 sx1 sy1 orient site
    set site_w [$site getWidth]
    if {$sx1 - $sx0 < $width} {
      continue
    }
    set x [expr {min(max($px - $width / 2, $sx0), $sx1 - $width)}]
    set x [expr {$sx0 + int(($x - $sx0) / $site_w) * $site_w}]
    set candidate [list new $x $sy0 $orient [expr {($sy0 + $sy1) / 2}]]
    set clear 1
    foreach site $sites {
      lassign $site name other_x other_y
      if {$other_y == $sy0 && $x < $other_x + $width && $x + $width > $other_x} {
        set clear 0
        break
      }
    }
    set distance [cluster_distance $px $py $candidate]
    if {$clear && $distance < $best_distance} {
      set best $candidate
      set best_distance $distance
    }
  }
  if {$best eq "" || $best_distance > $reach} {
    error "spares: no room for a cluster within reach of ([expr {$px / $spare_units}], [expr {$py / $spare_units}])"
  }
  incr added
  set best [lreplace $best 0 0 [format "a%02d" $added]]
  lappend sites $best
  set nearest [lmap point $points distance $nearest {
    lassign $point x y
    expr {min($distance, [cluster_distance $x $y $best])}
  }]
}

# Clusters
set spare_count 0
foreach site $sites {
  lassign $site name x y orient
  set prefix $flow(spare_prefix)$name
  set low [odb::dbNet_create $spare_block ${prefix}_low]
  set index 0
  foreach name $masters {
    set master [$spare_db findMaster $name]
    if {$index == 0} {
      set inst [odb::dbInst_create $spare_block $master ${prefix}_tie]
    } else {
      set inst [odb::dbInst_create $spare_block $master ${prefix}_[format %02d $index]]
      incr spare_count
    }
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      set iterm [$inst findITerm [$mterm getName]]
      if {$index == 0 && [$mterm getIoType] eq "OUTPUT"} {
        $iterm connect $low
      } elseif {$index > 0 && [$mterm getIoType] eq "INPUT"} {
        $iterm connect $low
      }
    }
    $inst setDoNotTouch 1
    incr x [$master getWidth]
    incr index
  }
  $low setDoNotTouch 1
}
puts [format "Spares: %d clusters of %d cells, %d on a %d x %d grid and %d added, %d cells and %d tie cells" \
  [llength $sites] [llength $flow(spare_cells)] [expr {[llength $sites] - $added}] $columns $rows_y $added \
  $spare_count [llength $sites]]
