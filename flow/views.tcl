# ==============================================================================
# views.tcl: LEF abstract, netlist and constraints for integration
# ==============================================================================

set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
load_stage 8_eco
load_modes {func}
file mkdir $build_dir/views

# Every layer in use is blocked over the die, so the top routes nothing
# through the block; its pins stay open from the edge.
write_abstract_lef -bloat_occupied_layers $build_dir/views/$design.lef
write_verilog $build_dir/views/$design.v
write_sdc -map_hpins $build_dir/views/$design.sdc
