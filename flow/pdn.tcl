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
# Checks
# ------------------------------------------------------------------------------

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

save_stage 3_pdn 1
