# ==============================================================================
# walk_ind.txt: revision 2 connections on the release 1.3 layout
# ==============================================================================

# Each cell line names a function, the spare type that takes it and its pins.
# A spare of that type is taken by the ECO script, the nearest free one to the
# cells that its nets join, leaving out the clock and nets marked with ~. Nets named walk_ind_* are new. A pin line moves a
# pin of the release 1.3 netlist to another net, and @tie_low is the tie-low
# net of the cluster nearest to that pin.

# ------------------------------------------------------------------------------
# APB copy of WALK_IND, CTRL bit 5, reset 1 (pclk)
# ------------------------------------------------------------------------------

# u_regs._001_ is the CTRL byte 0 load or the APB reset, _05501_ the APB reset
cell  apb_copy        DFFHQNx1  CLK=clknet_leaf_4_pclk  D=walk_ind_apb_next  QN=walk_ind_apb_n
cell  apb_copy_out    INVx2     A=walk_ind_apb_n  Y=walk_ind_apb
cell  apb_load_n      INVx2     A=u_regs._001_  Y=walk_ind_apb_load_n
# pwdata[5] has no input buffer of its own, and its hold at FF is made up
# by a spare buffer
cell  apb_data_delay  BUFx4     A=pwdata[5]  Y=walk_ind_pwdata_5
cell  apb_data        OR2x2     A=walk_ind_pwdata_5  B=_05501_  Y=walk_ind_apb_data
cell  apb_next        AO22x1    A1=u_regs._001_  A2=walk_ind_apb_data  B1=walk_ind_apb_load_n  B2=walk_ind_apb  Y=walk_ind_apb_next

# ------------------------------------------------------------------------------
# Transfer data bit (pclk), loaded while the handshake is idle
# ------------------------------------------------------------------------------

# u_cdc._0041_ is an idle handshake with the core out of reset, _0040_ its inverse
cell  transfer        DFFHQNx1  CLK=clknet_leaf_6_pclk  D=walk_ind_transfer_next  QN=walk_ind_transfer_n
cell  transfer_out    INVx2     A=walk_ind_transfer_n  Y=walk_ind_transfer
cell  transfer_next   AO22x1    A1=u_cdc._0041_  A2=walk_ind_apb  B1=u_cdc._0040_  B2=walk_ind_transfer  Y=walk_ind_transfer_next

# ------------------------------------------------------------------------------
# Walker hit bits, gated ahead of every use
# ------------------------------------------------------------------------------

# Record r is skipped when kind bit 1 is set and the core copy is 0. The hit
# bits leave the result register inverted (_05218_ for record 0), and kind
# bit 1 is taken inverted from the register's QN (_02523_ for record 0),
# which comes earlier than the walker's own inverters. Only four clusters lie
# within 20 um of the walker gates, and the AO32 that takes record 2's hit
# is 13 um from the inverter ahead of it, so the records are gated in three
# ways:
#   records 3 and 0: an AO22 gives the gated hit inverted, with kind bit 1
#   from a spare inverter by the register (~), which also drives it over
#   the wire to the AO22 in place of the register's weak QN
#   record 1: a NOR2 and an OR2 give the gated hit inverted
#   record 2: an OR2 and an AND2 gate the walker's own inverted hit by the AO32
# The core copy changes only with a configuration word, so it does not draw
# the gates towards itself (~).
cell  hit_3           AO22x1    A1=walk_ind_kind_3  A2=walk_ind_core_n~  B1=_05221_  B2=_05221_  Y=walk_ind_hit_n_3
cell  kind_3          INVx2     A=_02715_  Y=walk_ind_kind_3~
pin   u_walk._1400_/A  walk_ind_hit_n_3
cell  hit_0           AO22x1    A1=walk_ind_kind_0  A2=walk_ind_core_n~  B1=_05218_  B2=_05218_  Y=walk_ind_hit_n_0
cell  kind_0          INVx2     A=_02523_  Y=walk_ind_kind_0~
pin   u_walk._1356_/A  walk_ind_hit_n_0
cell  hit_2           AND2x2    A=u_walk._0326_  B=walk_ind_keep_2  Y=walk_ind_hit_2
cell  keep_2          OR2x2     A=_02651_  B=walk_ind_core~  Y=walk_ind_keep_2
pin   u_walk._1375_/A1  walk_ind_hit_2
cell  hit_1           OR2x2     A=_05219_  B=walk_ind_skip_1  Y=walk_ind_hit_n_1
cell  skip_1          NOR2x1    A=_02587_  B=walk_ind_core~  Y=walk_ind_skip_1
pin   u_walk._1389_/A  walk_ind_hit_n_1

# ------------------------------------------------------------------------------
# Core copy (clk), reset 0, loaded with a configuration word
# ------------------------------------------------------------------------------

# net1596 is a configuration load, net1594 its inverse, _05771_ the core out of
# reset. The copy sits by the walker gates that it feeds, because the timer
# times its output into the walker's candidate in one cycle, and its load
# path has most of a cycle to spare (~). The load gates sit by the weak
# driver of net1596, and a spare buffer takes the copy's value back to them,
# so that the walker gates see a short net.
cell  core_copy       DFFHQNx1  CLK=clknet_leaf_119_clk  D=walk_ind_core_next~  QN=walk_ind_core_n
cell  core_copy_out   INVx2     A=walk_ind_core_n  Y=walk_ind_core
cell  core_return     BUFx4     A=walk_ind_core  Y=walk_ind_core_return~
cell  core_hold       AO22x1    A1=net1596  A2=walk_ind_transfer~  B1=net1594  B2=walk_ind_core_return~  Y=walk_ind_core_load
cell  core_next       AND2x2    A=walk_ind_core_load  B=_05771_~  Y=walk_ind_core_next

# ------------------------------------------------------------------------------
# Read data bits 5, 8 and 9
# ------------------------------------------------------------------------------

# A CTRL read loads prdata where u_regs._066_ and _017_, or u_regs._027_ and
# the new select, are 1, and bit 5 takes WALK_IND in such a read. An ID read
# is the same with u_regs._085_ and u_regs._087_, the ID terms of bit 8,
# which are taken off there and given to bit 9.
cell  read_select     AND2x2    A=u_regs._017_  B=_07645_  Y=walk_ind_read_select
cell  ctrl_read       AO22x1    A1=u_regs._066_  A2=u_regs._017_  B1=u_regs._027_  B2=walk_ind_read_select  Y=walk_ind_ctrl_read
cell  read_walk_ind   AND2x2    A=walk_ind_ctrl_read  B=walk_ind_apb  Y=walk_ind_read_5
cell  read_bit_5      OR2x2     A=u_regs._080_  B=walk_ind_read_5  Y=walk_ind_prdata_5
pin   u_regs.prdata_q[5]$_DFF_P_/D  walk_ind_prdata_5
cell  id_read         AO22x1    A1=u_regs._085_  A2=u_regs._017_  B1=u_regs._087_  B2=walk_ind_read_select  Y=walk_ind_id_read
cell  read_bit_9      OR2x2     A=u_regs._093_  B=walk_ind_id_read  Y=walk_ind_prdata_9
pin   u_regs.prdata_q[9]$_DFF_P_/D  walk_ind_prdata_9
pin   u_regs._234_/C  @tie_low
pin   u_regs._236_/C  @tie_low
