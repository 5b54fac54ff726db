# ==============================================================================
# synth.tcl: gatesyn synthesis of cpf at the slow corner
# ==============================================================================

# gatesyn tools/synth.tcl OUT_DIR RTL_FILE..
set out_dir   [lindex $argv 0]
set rtl_files [lrange $argv 1 end]
set platform  $::env(FLOW_HOME)/platforms/asap7
set lib_dir   $platform/lib/NLDM

if {[info exists ::env(THREADS)]} {
    set_thread_count $::env(THREADS)
} else {
    set_thread_count 8
}

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# LVT is read first, so it sets the units and gives the flops and buffers
foreach vt {LVT RVT SLVT} {
    read_liberty [list \
        $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz]
}

# The withdrawn fakeram7_256x256 is never read, so an instance of it cannot link
set macros {fakeram7_64x256 fakeram_256x64 fakeregfile_128x64}
foreach macro $macros {
    read_liberty $lib_dir/$macro.lib
}

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
    read_lef $platform/lef/$macro.lef
}

# Flops are rising-edge LVT DFFHQN only, whose scan twin is SDFH. Scan flops and
# lockup latches come with scan insertion. Of the fractional sizes, the 0.33
# diffusion cells are barred for their weak drive, and the hold delay cells
# are left to the layout's hold repair. The other fractional cells hold the
# kit's inverting gates (NAND2xp5, AOI21xp5, OAI22xp5 and so on), which took
# the scan netlist from 6,819 to about 6,060 um2 of cells.
set_dont_use {
    DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL
    DFFHQx4_* DFFLQ* DFFASRHQN* SDF* DHL* DLL*
    *x1p*_ASAP7* *xp33*_ASAP7* HB*_ASAP7*
}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

# Registers keep their names and stored values, so that the sign-off proofs and
# the scan swap pair them with the RTL
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Choices after the unreset synchronizers are built so that a four-state
# simulation of the gates knows what the RTL knows
set_design_rules -needed_arms

# Every module keeps its name and its cells their unit's prefix, while logic is
# still optimized across the borders
set_keep_hierarchy -all -across

read_rtl -top cpf {*}$rtl_files

# A timing study synthesizes at another period from a changed copy of the
# constraints, named in SYNTH_SDC
if {[info exists ::env(SYNTH_SDC)] && $::env(SYNTH_SDC) ne ""} {
    set sdc_file $::env(SYNTH_SDC)
} else {
    set sdc_file constraints/func.sdc
}
read_sdc -read_dir /opt/signoff $sdc_file

# Aim 8% under the period, so that the slack that placement and the clock tree
# take is left on the recorder's merge path; at LANES = 6 this cost no area
set_layout_estimate -figures {aim 0.92}

# High effort builds at high and at medium and keeps the better, which took
# about 1.3% off the cell area at 10/9 ns for four times the processor time
synthesize -effort high -stages $out_dir/stages

# ------------------------------------------------------------------------------
# Flops and scan twins
# ------------------------------------------------------------------------------

# Every flop must have a scan twin
set flops {}
foreach cell [all_registers -cells] {
    if {[get_property $cell is_macro]} {
        continue
    }
    set master [get_property $cell ref_name]
    if {[string match ICG* $master]} {
        continue
    }
    if {![regexp {^DFFHQNx[123]_ASAP7_75t_L$} $master]} {
        error "synth.tcl: [get_full_name $cell] is a $master, which is not an LVT flop with a scan twin"
    }
    dict incr flops $master
}
set twins [open $out_dir/flops.txt w]
dict for {master count} $flops {
    puts $twins [format "%-24s %7d" $master $count]
}
close $twins

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

report_results > $out_dir/results.txt
report_estimate > $out_dir/estimate.txt
report_cell_usage -flat > $out_dir/cell_usage.txt
report_self_check > $out_dir/self_check.txt
write_register_record -flat $out_dir/registers.tsv
write_netlist -flat -paths $out_dir/cpf.v
