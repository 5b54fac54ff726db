# ==============================================================================
# settings.tcl: layout settings by stage of the flow
# ==============================================================================

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

set flow(vt_flavours)      {L R SL}

# The 0.33 diffusion sizes drive too weakly to use. The other fractional
# cells are free. The hold delay cells serve hold repair alone, and the
# shortest is barred there too, because with it hold repair took two or three
# cells for a line input where one of the longer ones serves.
set flow(dont_use)         {*x1p*_ASAP7* *xp33*_ASAP7* HB1xp67* DFFHQx4* DFFLQ* DFFASR* SDFL* ICGx*DC*}
set flow(delay_cells)      {HB2xp67* HB3xp67* HB4xp67*}
set flow(signal_layers)    {M2 M7}
set flow(clock_layers)     {M5 M7}

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# Core fixed at RTL freeze: 53% starting utilization at 1.25:1 on that netlist
set flow(core_size)        {186.03 149.04}
set flow(core_margin)      2.16
set flow(tap_distance)     25
set flow(row_halo)         {2.0 2.16}
set flow(macro_halo)       2.0
set flow(pin_column_reach) 0.3
set flow(north_band)       26.0
set flow(cgt_west_offset)  10.0
set flow(cgt_channel)      30.0
set flow(bank_gap)         0.54
set flow(filter_east_gap)  24.0
set flow(itt_spacing)      24.0
set flow(itt_south_offset) 6.0

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

# layer: width, pitch of each VDD and VSS pair, offset
set flow(strap,M5)         {0.12  5.4   0.3}
set flow(strap,M6)         {0.288 5.4   0.513}
set flow(strap,M7)         {0.544 12.0  3.0}
set flow(strap,M8)         {1.6   12.0  3.0}
set flow(strap,M9)         {1.6   12.0  3.0}
set flow(macro_strap,M5)   {0.12  2.16  1.0}
set flow(cut_pitch,M6)     0.078
set flow(cut_pitch,M8)     0.114
set flow(bump_pitch)       50.0
set flow(bump_pad)         16.0

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

set flow(scan_chains)      8
set flow(scan_balance)     0.02
set flow(lockup_cell)      DLLx1_ASAP7_75t_L
set flow(scan_buffer)      BUFx4_ASAP7_75t_L
set flow(scan_leaf_fanout) 24
set flow(scan_tree_fanout) 8
set flow(scan_root_fanout) 4

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

set flow(place_density)    0.62
set flow(port_buffer)      BUFx4_ASAP7_75t_L

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

# The kit has no 2:1 mux cell. AO22x1 with one of the inverters on its select
# serves as one.
set flow(spare_prefix)     spare_
set flow(spare_tie)        TIELOx1_ASAP7_75t_L
set flow(spare_cells)      {INVx2_ASAP7_75t_L INVx2_ASAP7_75t_L NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L
                            AND2x2_ASAP7_75t_L OR2x2_ASAP7_75t_L AO22x1_ASAP7_75t_L XOR2x1_ASAP7_75t_L
                            BUFx4_ASAP7_75t_L DFFHQNx1_ASAP7_75t_L}
set flow(spare_pitch)      {18.6 16.6}
set flow(spare_reach)      19.5

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

set flow(clock_buffers)       {BUFx12_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx4_ASAP7_75t_SL}
set flow(clock_root)          BUFx16f_ASAP7_75t_SL
set flow(trunk_reach)         50
set flow(clock_max_skew)      15
set flow(clock_ndr_layers)    {M5 M6 M7}
set flow(macro_advance)       50
set flow(macro_clock_buffer)  BUFx4_ASAP7_75t_SL
set flow(macro_clock_cells)   {BUFx4f_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4f_ASAP7_75t_L BUFx12_ASAP7_75t_R
                              BUFx3_ASAP7_75t_L BUFx2_ASAP7_75t_SL}
set flow(macro_trim_cells)    {BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL
                              BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL
                              BUFx2_ASAP7_75t_L  BUFx3_ASAP7_75t_L  BUFx4_ASAP7_75t_L  BUFx4f_ASAP7_75t_L
                              BUFx6f_ASAP7_75t_L  BUFx8_ASAP7_75t_L  BUFx12_ASAP7_75t_L
                              BUFx2_ASAP7_75t_R  BUFx3_ASAP7_75t_R  BUFx4_ASAP7_75t_R  BUFx4f_ASAP7_75t_R
                              BUFx6f_ASAP7_75t_R  BUFx8_ASAP7_75t_R  BUFx12_ASAP7_75t_R}
set flow(macro_buffer_delay)  60
set flow(macro_tap_trials)    6
set flow(macro_tap_reach)     30
set flow(macro_tolerance)     10
set flow(pclk_match)          15
set flow(pclk_delay_cell)     BUFx4_ASAP7_75t_SL
set flow(leaf_tolerance)      3
set flow(leaf_gate_cells)     {ICGx2_ASAP7_75t_SL ICGx3_ASAP7_75t_SL ICGx4_ASAP7_75t_SL ICGx5_ASAP7_75t_SL
                              ICGx2_ASAP7_75t_L  ICGx3_ASAP7_75t_L  ICGx4_ASAP7_75t_L  ICGx5_ASAP7_75t_L}
set flow(leaf_buffer_cells)   {BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL
                              BUFx16f_ASAP7_75t_SL BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L
                              BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}

# ------------------------------------------------------------------------------
# Hold repair
# ------------------------------------------------------------------------------

# Hold margins by stage. Each covers the tenth percentile of the extracted
# hold slack less the stage's estimate at the register inputs, 2.6 ps from
# placement and 2.7 ps from global routes. The ECO stage times the extracted
# wires and keeps 1 ps for the difference from the sign-off extraction.
set flow(hold_margin,cts)     3
set flow(hold_margin,route)   3
set flow(hold_margin,eco)     1

# A hold buffer is taken out in the ECO where the extracted wires leave at
# least this much hold slack through it beyond its own delay. The figure
# covers the wire between the buffer and its loads, which the driver's
# extracted net does not hold until the net is routed again.
set flow(hold_surplus)        10

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

set flow(layer_adjustment) 0.25
set flow(filler_cells)     {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5}
