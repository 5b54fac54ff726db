# ==============================================================================
# withdrawn_setup.tcl: kit macro lists that keep the withdrawn SRAM
# ==============================================================================

# Bad input for the macro list check: every macro view of the kit is listed,
# the withdrawn 256x256 shape included.
set platform_dir $::env(PLATFORM_DIR)
set macro_lefs [lsort [glob $platform_dir/lef/fake*.lef]]
set macro_libs [lsort [glob $platform_dir/lib/NLDM/fake*.lib]]
