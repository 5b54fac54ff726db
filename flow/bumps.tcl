# ==============================================================================
# bumps.tcl: bump feed points on the M9 straps for the IR check
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]
read_db $build_dir/3_pdn.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set m9    [[ord::get_db_tech] findLayer M9]

# ------------------------------------------------------------------------------
# Straps
# ------------------------------------------------------------------------------

foreach rail {VDD VSS} {
  set straps($rail) {}
  foreach swire [[$block findNet $rail] getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] eq $m9 && ![$box isVia]} {
        lappend straps($rail) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}

# ------------------------------------------------------------------------------
# Bump sites
# ------------------------------------------------------------------------------

# Sites lie on a lattice of half the bump pitch across and the full pitch up,
# centred on the die. Rails alternate along a row and shift by one site from
# row to row, so that each rail has its bumps a full pitch apart.
set pitch [expr {$flow(bump_pitch) * $dbu}]
set pad   [expr {$flow(bump_pad) * $dbu}]
set step  [expr {$pitch / 2}]
set columns [expr {int(([$die dx] - $pad) / $step) + 1}]
set rows    [expr {int(([$die dy] - $pad) / $pitch) + 1}]
set x0 [expr {[$die xMin] + ([$die dx] - $step * ($columns - 1)) / 2}]
set y0 [expr {[$die yMin] + ([$die dy] - $pitch * ($rows - 1)) / 2}]

# A bump feeds the grid where its pad lies over straps of its own rail. Each
# such strap gets points every quarter of the pad, along its middle or, for a
# strap at the pad's edge, along that edge.
set points(VDD) {}
set points(VSS) {}
set bumps(VDD) 0
set bumps(VSS) 0
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set rail [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
    set x [expr {$x0 + $column * $step}]
    set y [expr {$y0 + $row * $pitch}]
    set found 0
    foreach strap $straps($rail) {
      lassign $strap sx0 sy0 sx1 sy1
      set middle [expr {min(max(($sx0 + $sx1) / 2, $x - $pad / 2), $x + $pad / 2)}]
      if {$middle < $sx0 || $middle > $sx1} {
        continue
      }
      for {set k -3} {$k <= 3} {incr k 2} {
        set point_y [expr {$y + $k * $pad / 8}]
        if {$point_y >= $sy0 && $point_y <= $sy1} {
          lappend points($rail) [format {["M9", %.3f, %.3f]} [expr {$middle / double($dbu)}] [expr {$point_y / double($dbu)}]]
          set found 1
        }
      }
    }
    if {!$found} {
      error [format "bump of %s at (%.1f, %.1f) um lies over none of its straps" $rail [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
    incr bumps($rail)
  }
}

# ------------------------------------------------------------------------------
# Sources for the sign-off configuration
# ------------------------------------------------------------------------------

set out [open $::env(BUMPS_OUT) w]
puts $out "# =============================================================================="
puts $out "# [file tail $::env(BUMPS_OUT)]: bump feed points, written by flow/bumps.tcl"
puts $out "# =============================================================================="
puts $out ""
puts $out "\[power\]"
foreach rail {VDD VSS} {
  puts $out "sources.$rail = \["
  puts $out "  [join $points($rail) ",\n  "],"
  puts $out "\]"
}
close $out
puts "Bumps: $bumps(VDD) VDD and $bumps(VSS) VSS, [llength $points(VDD)] and [llength $points(VSS)] feed points"
