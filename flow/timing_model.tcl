# ==============================================================================
# timing_model.tcl: Liberty abstract of the block for one corner
# ==============================================================================

# One corner is loaded per session, because with several the fast view takes
# the slow clock-to-output. The constraints leave out the input driver, which
# would else be counted into every arc of the model.
set corners [list $::env(VIEW_CORNER)]
set ::clock_tree_built 1
set ::cpf_views 1
source [file join [file dirname [info script]] setup.tcl]
load_stage [expr {[info exists ::env(VIEW_STAGE)] ? $::env(VIEW_STAGE) : "8_eco"}]
load_modes {func}

set corner [lindex $corners 0]
read_spef $build_dir/views/${design}_$corner.spef

# Timer settings of the router beyond OpenROAD's come from the tool folder's
# hook, named in VIEWS_HOOK, so that the abstract's delays are those of the
# sign-off timer
if {[info exists ::env(VIEWS_HOOK)] && $::env(VIEWS_HOOK) ne ""} {
  source $::env(VIEWS_HOOK)
}

write_timing_model -library_name ${design}_$corner -cell_name $design $build_dir/views/${design}_$corner.lib
