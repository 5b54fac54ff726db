# ==============================================================================
# picture.tcl: layout picture for the README
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]
read_def $::env(PICTURE_DEF)

# A map of one class of cells keeps only the macros and the cells named
# with PICTURE_PREFIX
if {[info exists ::env(PICTURE_PREFIX)] && $::env(PICTURE_PREFIX) ne ""} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock] && ![string match $::env(PICTURE_PREFIX)* [$inst getName]]} {
      odb::dbInst_destroy $inst
    }
  }
}

# Supply nets are left out, so that the macros, the cells and
# the signal layers named show.
set options {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getRoutingLevel] > 0 || [$layer getType] eq "CUT"} {
    set shown [expr {[$layer getName] in $::env(PICTURE_LAYERS) ? "true" : "false"}]
    lappend options -display_option [list "Layers/[$layer getName]" $shown]
  }
}
lappend options -display_option {Nets/Power false} -display_option {Nets/Ground false}
save_image -width $::env(PICTURE_WIDTH) {*}$options $::env(PICTURE_PNG)
