# ==============================================================================
# picture.tcl: layout picture for the README
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]
read_def $::env(PICTURE_DEF)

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
