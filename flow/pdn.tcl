# ==============================================================================
# pdn.tcl: power grid from M1 rails to M9 pins
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]
load_stage 2_floorplan

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------

connect_supplies
set_voltage_domain -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------

proc straps {grid key layer} {
  lassign $::flow($key,$layer) width pitch offset
  add_pdn_stripe -grid $grid -layer $layer -width $width -pitch $pitch \
                 -spacing [expr {$pitch / 2.0 - $width}] -offset $offset
}

define_pdn_grid -name core -pins {M9} -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
foreach layer {M5 M6 M7 M8 M9} {
  straps core strap $layer
}

# pdngen puts V6 and V8 cuts closer than the deck's spacing, so their pitch
# is set here.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $flow(cut_pitch,M6)
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $flow(cut_pitch,M8)

# ------------------------------------------------------------------------------
# Macro grids
# ------------------------------------------------------------------------------

# The macros' supply pins are M4 bars across their width. Dense M5 straps
# cross each macro to reach them.
define_pdn_grid -name macros -macro -default -halo $flow(macro_halo) -starts_with POWER
straps macros macro_strap M5
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# ------------------------------------------------------------------------------
# Denser top straps over the macros
# ------------------------------------------------------------------------------

# A macro grid on M8 and M9 would cut the core straps over each macro. Instead
# every core strap that crosses a macro gets a twin of its own net, a quarter
# pitch beside it and bounded to the macro and its halo. The twins are drawn as
# existing wires, and a second pass joins them to the straps they cross.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set halo  [expr {round($flow(macro_halo) * $dbu)}]

set areas {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend areas [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}

# Spans along a strap are joined where they come closer than a strap pitch.
# The filters' halos stop 32 nm apart, which breaks the M9 spacing rule.
proc merge_spans {spans gap} {
  set merged {}
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span lo hi
    if {[llength $merged] && $lo <= [lindex $merged end 1] + $gap} {
      lset merged end 1 [expr {max($hi, [lindex $merged end 1])}]
    } else {
      lappend merged $span
    }
  }
  return $merged
}

set twins 0
foreach layer_name {M8 M9} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set pitch [expr {round([lindex $flow(strap,$layer_name) 1] * $dbu)}]
  set shift [expr {$pitch / 4}]
  set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set spans {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $layer} {
          continue
        }
        if {$vertical} {
          set across [list [expr {[$box xMin] + $shift}] [expr {[$box xMax] + $shift}]]
        } else {
          set across [list [expr {[$box yMin] + $shift}] [expr {[$box yMax] + $shift}]]
        }
        foreach area $areas {
          lassign $area x0 y0 x1 y1
          if {$vertical && [lindex $across 0] >= $x0 && [lindex $across 1] <= $x1} {
            dict lappend spans $across [list $y0 $y1]
          } elseif {!$vertical && [lindex $across 0] >= $y0 && [lindex $across 1] <= $y1} {
            dict lappend spans $across [list $x0 $x1]
          }
        }
      }
    }
    set wire [odb::dbSWire_create $net ROUTED]
    dict for {across along} $spans {
      lassign $across a0 a1
      foreach span [merge_spans $along $pitch] {
        lassign $span b0 b1
        if {$vertical} {
          odb::dbSBox_create $wire $layer $a0 $b0 $a1 $b1 STRIPE
        } else {
          odb::dbSBox_create $wire $layer $b0 $a0 $b1 $a1 STRIPE
        }
        incr twins
      }
    }
  }
}
puts "Twin straps over the macros: $twins"

pdngen -reset
set_voltage_domain -power VDD -ground VSS
define_pdn_grid -name twins -existing
add_pdn_connect -grid twins -layers {M7 M8}
add_pdn_connect -grid twins -layers {M8 M9} -cut_pitch $flow(cut_pitch,M8)
pdngen

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

save_stage 3_pdn 1
