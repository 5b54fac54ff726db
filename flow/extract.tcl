# ==============================================================================
# extract.tcl: parasitics of the final database for one corner
# ==============================================================================

set corners [list $::env(VIEW_CORNER)]
source [file join [file dirname [info script]] setup.tcl]
load_stage [expr {[info exists ::env(VIEW_STAGE)] ? $::env(VIEW_STAGE) : "8_eco"}]
file mkdir $build_dir/views

# The kit has one set of extraction rules, so both corners get the same
# figures; each corner still has its own file for the views that read them.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/views/${design}_[lindex $corners 0].spef
