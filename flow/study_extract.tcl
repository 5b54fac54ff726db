# ==============================================================================
# study_extract.tcl: parasitics of a saved DEF as sign-off extracts them
# ==============================================================================

set corners {ss}
source [file join [file dirname [info script]] setup.tcl]
read_corners
read_def $::env(STUDY_DEF)
design_settings

# The extractor takes each cut's resistance from the technology, where the LEF
# leaves it at 0. The platform's estimates give the kit's figures in kohm, so
# they are read from there and set in ohms.
set in [open $platform_dir/setRC.tcl]
foreach line [split [read $in] \n] {
  if {[regexp {set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kohms]} {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kohms * 1000.0}]
  }
}
close $in

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(STUDY_SPEF)
