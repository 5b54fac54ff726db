=====================================================
Run r08: sign-off of release 1.1
=====================================================

Release 1.1 changes the recorder (Design Specification, section 3.1). The recorder now holds four site bundles, runs a fill in each of its two region buffer rows, installs a row as read before merging into it, and writes back only rows that a merge changed. ``make signoff`` rebuilt the block from a fresh clone of commit ad693bd, with the locked limits beside it, and ran the sign-off command with ``--record`` and every own check. The whole run took 36.8 minutes: synthesis and the flow to GDS about 8 minutes on eight threads, the command 23.7 minutes and the own checks 4.8 minutes. The command's last line was::

  SIGNOFF FAIL cpf (not signed off): 27 passed; failed: gatesim; not applicable: frozen, antenna, rebuilt, levels, faults, record

``make signoff`` ended with ``signoff: FAIL`` after its ten steps, of which only the command failed. The netlist simulation failed for a fault of the reference model's own check at an all-ones start (section 8), so release 1.1 is not signed off. The lock check passed, and the goals check passed all three goals, the die area of 29,192.1 um2 among them. The command's figures are in runs/signoff.csv, written by this run. Before this run, the same RTL and flow were taken through the ECO stage in a work tree at commit 1605c81, where the sign-off timing read +60.5 ps setup and +7.3 ps hold and the physical checks passed except power and IR, which stopped because the reference model at that commit was still release 1.0's.

The paths and slacks below come from the ECO stage's report of the routed layout (build/cpf/reports/8_eco_paths.rpt), timed by the flow on its own extraction with the constraints of each mode. The recorder's own figures, the split of the CGT read path and the macro pins come from a timing session on the routed database and its SPEF, with the flow's setup and constraints. The sign-off command extracts again and reads slightly different figures, which are given in the first table.

1. Results
==========

The main figures of the run are set against those of run r06 below.

============================= ============================================== ================================
Figure                        Run r08                                        Run r06
============================= ============================================== ================================
Setup WNS, func SS            +60.5 ps (sign-off), +49.9 ps (flow)           +84.8 ps, +62.3 ps (flow)
Hold WNS, every mode at FF    +7.3 ps (sign-off), +6.4 ps (flow, shift)      +7.6 ps, +7.3 ps (flow, shift)
Die area                      190.35 x 153.36 um = 29,192.1 um2, goal 29,200 the same
Placed cells                  52,685 (42,420 synthesized, 8,506 registers)   48,674 (39,845, 7,911 registers)
Router markers                0                                              0
SLVT share                    9.6% of cells (limit 25%)                      5.4%
Macro clock advance           47.4 to 52.3 ps at SS, plan 50 +/- 10 ps       42.8 to 57.1 ps
clk insertion, every sink     248.4 ps at SS, 156.3 ps at FF (limit 350)     229.5 ps, 150.8 ps
Power, IR drop                53.4 mW, 1.36% (9.55 mV), both estimates       52.2 mW, 1.35% (9.45 mV)
Record rate, sustained, dense 94.48%, 61.54%                                 53.75%, no dense run
============================= ============================================== ================================

2. Worst paths by class
=======================

The stage report has no path group of the recorder's own. Paths between registers of ``clk`` stay in the ``clk`` group, listed as core, and the recorder's worst path is also the core's. The worst setup path of each class at SS in ``func`` is listed below, with its largest stage delay and the places of its ends in um from the die's lower-left corner. A stage delay includes the wire into the stage.

============= ======== ============================== ====================================================== ======================================================
Class         Slack    Largest stage (ps)             Startpoint (x, y)                                      Endpoint (x, y)
============= ======== ============================== ====================================================== ======================================================
core          +49.9    OR4x2, 52.3                    ``u_record.g_row[1].set[2]`` (63.3, 30.5)              ``u_record.row_dirty[0]`` (62.3, 29.4)
macro inputs  +115.5   flop clock-to-output, 92.4     ``u_queue.entry_valid_q[15]`` (102.7, 12.4)            ``u_filter_btb.u_ram.u_macro/ren_in`` (155.8, 91.6)
CGT read      +507.7   macro clock-to-output, 239.8   ``u_cgt.u_bank3.u_macro/rd_out[151]`` (75.4, 31.1)     ``u_cgt.result_hit[2]`` (68.5, 53.7)
other reads   +201.3   macro clock-to-output, 239.8   ``u_itt.u_slot0.u_macro/rd_out[37]`` (128.7, 8.2)      ``u_itt.u_slot1.u_macro/wd_in[49]`` (169.5, 8.2)
line inputs   +203.0   BUFx5 repair buffer, 87.5      ``line_valid`` (24.2, 153.3)                           ``u_scan.held_parcel[492]`` (159.1, 140.7)
line_ready    +339.7   flop clock-to-output, 149.1    ``line_ready_q`` (59.5, 140.1)                         ``line_ready`` (24.6, 153.3)
look inputs   +212.5   INVx1 repair inverter, 95.4    ``look_valid`` (190.3, 119.2)                          ``look_valid_q`` (71.3, 111.5)
redir inputs  +304.6   BUFx3 repair buffer, 60.7      ``redir_valid`` (180.0, 0.0)                           ``redir_valid_q`` (71.1, 23.5)
btb payload   +475.8   flop clock-to-output, 137.7    ``u_filter_btb.out_valid_q`` (171.3, 84.0)             ``btb_valid`` (190.3, 64.1)
btb_ready     +197.6   BUFx3 repair buffer, 94.5      ``btb_ready`` (190.3, 90.3)                            ``u_filter_btb.out_q[2]`` (175.6, 109.3)
ind payload   +372.6   flop clock-to-output, 99.6     ``u_filter_ind.out_q[22]`` (181.1, 52.9)               ``ind_target[16]`` (190.3, 24.8)
ind_ready     +137.1   INVx1 repair inverter, 76.7    ``ind_ready`` (190.3, 35.2)                            ``u_filter_ind.forward_row_q[21]`` (172.4, 65.9)
APB inputs    +5,003.2 OR5x1, 77.0                    ``paddr[2]`` (0.0, 142.3)                              ``u_regs.enables_q[0]`` (2.3, 76.1)
APB outputs   +5,479.7 flop clock-to-output, 89.9     ``u_regs.prdata_q[3]`` (2.3, 95.3)                     ``prdata[3]`` (0.0, 122.4)
crossing data +97.0    OR4x1, 63.3                    ``u_cdc.transfer_q[0]`` (4.5, 81.0)                    ``u_cdc.snapshot_q[31]`` (4.9, 84.2)
synchronizers +944.2   INVx1 repair inverter, 76.6    ``u_sync_rst.stage2_q`` (72.5, 135.5)                  ``u_cdc.u_sync_core_reset.stage1_q`` (4.5, 81.3)
============= ======== ============================== ====================================================== ======================================================

The core's worst path runs through 40 gates of the recorder, from the set register of row 1 through the set compare and the merge's change detection into the dirty bit of row 0. No stage takes more than 52.3 ps. The launch clock passes the row's clock gate and arrives at 232.4 ps, while the dirty bit is clocked at 181.2 ps, so the path loses 41.1 ps to skew after 10.1 ps of reconvergence pessimism is removed. Of the paths into the recorder's registers the worst ten all start at a row's set register or at the first bundle entry and end in a row's records or dirty bits. The install path from the CGT result register into a row, which held the core's worst path in run r06 (+62.3 ps), now has +829.3 ps. The worst crossing path, the transfer word into the counter snapshot, passes the counter read multiplexer and has 97.0 ps left of its 1,250 ps bound.

The worst hold path of each class at FF is listed below for each mode. ``shift`` and ``capture`` gave the same figures.

============== ========== ============= =========================================================================
Class          ``func``   ``shift``,    Worst path in ``func`` (``shift`` where it is lower)
                          ``capture``
============== ========== ============= =========================================================================
core           +7.3       +6.4          ``u_pick.pick_kind[0]`` to ``u_pick.site_kind[0]`` in ``shift``
recorder       +7.3       +8.5          ``u_record.fill_wait[1]`` to ``u_record.row_dirty[1]/SI``
APB side       +12.0      +11.3         ``u_cdc.u_sync_ack.stage1_q`` to ``u_cdc.transfer_q[1]/SI`` in ``shift``
line inputs    +11.8      +11.4         ``line_offset[3]`` to ``u_scan.held_offset[3]`` in ``shift``
redir inputs   +11.1      +8.5          ``redir_kind[1]`` to ``redir_q[4]`` in ``shift``
APB inputs     +9.0       +7.6          ``pwdata[9]`` to ``u_regs.prefill_conf_q[1]``
look inputs    +18.8      +15.2         ``look_target[7]`` to ``look_target_q[7]`` in ``shift``
ind_ready      +31.0      +18.9         ``ind_ready`` to ``u_filter_ind.u_ram.u_macro/wen_in`` in ``shift``
btb_ready      +37.5      +15.4         ``btb_ready`` to ``u_filter_btb.u_ram.u_macro/wen_in`` in ``shift``
crossing data  +12.0      +10.9         ``u_cdc.snapshot_q[30]`` to ``u_cdc.snapshot_q[31]/SI``, a scan step
macro inputs   +44.5      +6.9          ``init_count_q[1]`` to ``u_filter_btb.u_ram.u_macro/waddr_in[1]`` in ``shift``
CGT read       +150.5     +162.8        ``u_cgt.u_bank0.u_macro/rd_out[244]`` to ``u_cgt.result_row[244]``
resets         none       +11.2         ``presetn`` to ``u_sync_preset.stage1_q``, a clocked input in the test modes
============== ========== ============= =========================================================================

The recorder row comes from the timing session, which finds the worst hold path into a ``u_record`` register. In ``func`` it is the core's worst path, which ends at a scan input that is timed in that mode too, and in the test modes it is the scan step from ``u_record.g_row[1].records[47]`` into ``records[111]``. That session reads the ``shift`` hold of the core as +7.6 ps, 1.2 ps above the stage report. In the test modes the worst path of the block is the core's +6.4 ps, and the macro inputs come next with +6.9 ps, on a path from the initialization counter to the BTB filter's write address.

3. Recorder and call-graph table read
=====================================

3.1 At placement
----------------

The recorder's change is judged here at placement, before routing, by the recorder's slack and by the CGT read path against its budget. The placement stage times with ideal clocks, so the macros have no advance yet and the budget's available time is 1,210 ps. The figures below are set against run r06, in ps. The two lines that the placement report does not give come from a timing session on each placed database, which gives the report's other figures again.

========================================================= ======= =======
Path at placement, SS, ``func``                           Run r08 Run r06
========================================================= ======= =======
Worst path of the core                                    +26.6   -24.0
Worst path into the recorder                              +26.6   +33.5
Worst path from the CGT result register into the recorder +870.5  +33.5
CGT read                                                  +479.6  +503.8
========================================================= ======= =======

In run r06 the recorder's worst placed path was the merge from the result register's fill flag (``u_cgt.result_valid_fill``) into a record. In run r08 it runs from the first bundle entry (``u_record.g_entry[0].data[3]``) into a record of row 0, through 41 gates, and it is the worst path of the core, 6.9 ps below release 1.0's recorder. The merge no longer starts at the result register, whose paths into the recorder now keep more than 870 ps. The CGT read path is the path of section 2 and reaches the result register through 8 gates at placement. Without the 50 ps advance the budget leaves 520 ps of margin, and the placed path has 479.6 ps, 40.4 ps less. Of that, 33.5 ps lies in the bank mux, tag compare and hit logic with their wires (453.5 ps against the 420 ps budgeted for wire and logic), and 7.0 ps in the setup of the result register. The routed figures follow.

3.2 Routed
----------

The worst CGT read path starts at bank 3, which is clocked through ``macro_clock_buffer_3`` at 173.0 ps, and ends at ``u_cgt.result_hit[2]``. Its parts are set against the budget of the Design Specification (section 6.1) below, in ps. The wire is the sum of the net delays along the path, from the timing session.

==================================================== ========= =========== ===========
Item                                                 Budget    Run r08     Run r06
==================================================== ========= =========== ===========
Period less setup uncertainty                        1,210     1,210       1,210
Clock advance over the capturing register            50        22.2        14.0
Clock reconvergence pessimism removed                          15.7        17.6
**Available**                                        **1,260** **1,247.9** **1,241.6**
Macro clock-to-output, derated by 10%                240       239.8       239.8
Wire, read pin to the capturing register             120       10.7        13.4
Bank mux (AO332, AO221), tag compare and hit logic   300       448.4       440.9
Result register setup                                30        41.2        33.9
**Used**                                             **690**   **740.2**   **728.0**
**Margin**                                           **570**   **507.7**   **513.9**
==================================================== ========= =========== ===========

The margin is 62.3 ps below the budget's and 6.2 ps below run r06's, and the path has over 500 ps to spare, so the rebanking still does not limit the cycle. The logic is 148 ps over its budget, for the reasons that run r06 gave: the bank mux sits at the read pins, so the wire is short, but its second stage drives 8.9 fF with a 106 ps slew, which moves wire delay into the logic. The result registers are gated, and their clock arrives at 195.2 ps, 27.0 ps before the register mean, so bank 3 leads them by 22.2 ps, not by 50. The hold side of the CGT read has +150.5 ps at FF.

4. Macros
=========

The worst slack at each macro's pins is listed below, in ps, into its inputs (setup at SS, hold at FF) and out of its read pins, in ``func``.

=============================== ========= ========= ========= =========
Macro                           In setup  In hold   Out setup Out hold
=============================== ========= ========= ========= =========
``u_cgt.u_bank0.u_macro``       134.8     46.9      602.1     150.5
``u_cgt.u_bank1.u_macro``       134.6     49.9      594.4     151.0
``u_cgt.u_bank2.u_macro``       122.4     44.5      515.3     155.8
``u_cgt.u_bank3.u_macro``       120.1     49.1      507.7     166.1
``u_filter_btb.u_ram.u_macro``  115.5     48.9      322.8     165.7
``u_filter_ind.u_ram.u_macro``  117.4     71.1      236.9     159.3
``u_itt.u_slot0.u_macro``       211.5     55.7      201.3     136.1
``u_itt.u_slot1.u_macro``       201.3     63.3      257.2     135.1
=============================== ========= ========= ========= =========

The macros' 50 ps hold requirement is met in ``func`` at FF by 44.5 ps or more, and the hold buffer report counts two buffers on paths into macro pins (section 6). The worst setup into a macro is the BTB filter's read enable, which comes through 19 gates from a valid bit of the queue 132 um away (x plus y). In the test modes the BTB filter's write address has the least hold slack of any macro pin, +6.9 ps.

5. Clock tree
=============

The tree stage chose the taps and buffers below, and the ECO stage's trim on the extracted wires changed four of them. Each line gives the macro clock pin's advance on the register mean at SS, after the tree stage's repair and routed.

=================================== ===================== ====================== ====================== ======== ========
Macro clock pin                     Tap                   Buffer, tree stage     Buffer, routed         Tree     Routed
=================================== ===================== ====================== ====================== ======== ========
``u_cgt.u_bank0.u_macro/clk``       ``clknet_leaf_0_clk`` BUFx12_ASAP7_75t_L     BUFx8_ASAP7_75t_L      52.4     47.5
``u_cgt.u_bank1.u_macro/clk``       ``clknet_leaf_0_clk`` BUFx8_ASAP7_75t_L      BUFx8_ASAP7_75t_L      47.9     47.7
``u_cgt.u_bank2.u_macro/clk``       ``clknet_leaf_0_clk`` BUFx8_ASAP7_75t_SL     BUFx8_ASAP7_75t_SL     50.7     52.1
``u_cgt.u_bank3.u_macro/clk``       ``clknet_leaf_0_clk`` BUFx4f_ASAP7_75t_SL    BUFx4f_ASAP7_75t_SL    48.0     49.2
``u_filter_btb.u_ram.u_macro/rclk`` ``clknet_2_2__f_clk`` BUFx4f_ASAP7_75t_SL    BUFx6f_ASAP7_75t_L     49.9     48.6
``u_filter_ind.u_ram.u_macro/rclk`` ``clknet_2_1__f_clk`` BUFx2_ASAP7_75t_SL     BUFx4f_ASAP7_75t_R     49.3     52.0
``u_itt.u_slot0.u_macro/clk``       ``clknet_2_0__f_clk`` BUFx6f_ASAP7_75t_R     BUFx6f_ASAP7_75t_R     51.6     50.6
``u_itt.u_slot1.u_macro/clk``       ``clknet_2_3__f_clk`` BUFx8_ASAP7_75t_R      BUFx6f_ASAP7_75t_R     49.1     52.2
=================================== ===================== ====================== ====================== ======== ========

Every macro is within 2.5 ps of the planned 50 ps at both stages, against 7.2 ps in run r06, and each filter's write clock is within 0.3 ps of its read clock. The register mean is 227.6 ps after the tree stage and 222.2 ps routed, 5.0 ps later than in run r06. The tree has 117 trunk nets with the non-default rule (91 in run r06), and the ``pclk`` tree reaches its registers through seven delay buffers at its root.

The clock insertion check gave the figures below, in ps, over each group of sinks.

===== ============== ===== ====== ======= ====== ======= ====== =======
Clock Sinks          Count Min SS Mean SS Max SS Skew SS Max FF Skew FF
===== ============== ===== ====== ======= ====== ======= ====== =======
clk   every sink     8,454 170.0  222.2   248.4  78.3    156.3  57.5
clk   registers      8,444 207.4  222.3   248.4  40.9    156.3  28.8
clk   port registers 1,266 210.6  215.1   237.0  26.4    148.5  19.4
clk   macros         10    170.0  172.2   174.9  4.9     109.1  10.2
pclk  every sink     62    211.0  211.8   212.5  1.5     135.2  1.5
===== ============== ===== ====== ======= ====== ======= ====== =======

The mean of the ``pclk`` registers lies 10.5 ps before that of the ``clk`` registers at SS and 4.8 ps at FF, within the 30 ps allowed. The latest sink, ``u_queue.g_entry[15].data_q[37]``, leaves 101.6 ps below the 350 ps limit. The skew over the ``clk`` registers is 40.9 ps at SS, against 21.6 ps in run r06, and over the port registers 26.4 ps against 17.0 ps. The sign-off command found the port registers within 12.9 ps of their mean, against 8.9 ps in run r06. The skew of every sink includes the macros' planned advance.

6. Cells by stage
=================

The cell count after each stage is given below, without taps, fillers and decaps. Hold buffers are counted as they stand after each stage.

==================== ======== ============ ======== ============ =========================================================
Stage                Run r08  Hold buffers Run r06  Hold buffers Added
==================== ======== ============ ======== ============ =========================================================
Synthesis            42,420   0            39,845   0            8,506 registers (7,911 in run r06)
Scan                 43,019   0            40,456   0            14 lockup latches, the scan-enable tree of 585 buffers
Placement            47,982   0            44,877   0            port buffers and electrical repair
Clock tree           48,450   0            45,335   0            clock buffers, 10 macro clock buffers, pclk delays
Repair after tree    49,904   1,602        46,580   1,361        setup repair, then hold repair at FF in every mode
Global route repair  51,163   2,884        47,744   2,524        hold repair on the global routes
ECO                  52,685   4,406        48,674   3,454        hold repair on the extracted wires
==================== ======== ============ ======== ============ =========================================================

The synthesized cells by unit are set against release 1.0 (run r07) below.

================ ========== ========== ==========
Unit             Run r08    Run r07    Change
================ ========== ========== ==========
``u_scan``       4,354      4,323      +31
``u_pick``       8,453      8,495      -42
``u_record``     8,734      6,150      +2,584
``u_cgt``        2,456      2,517      -61
``u_walk``       1,409      1,521      -112
``u_itt``        677        673        +4
``u_queue``      8,211      8,475      -264
``u_filter_btb`` 1,822      1,764      +58
``u_filter_ind`` 1,807      1,802      +5
``u_regs``       158        154        +4
``u_cdc``        426        427        -1
rest             3,913      3,544      +369
**Total**        **42,420** **39,845** **+2,575**
================ ========== ========== ==========

The recorder grew by 42%, from 1,110 to 1,706 registers, most of it in the four bundle entries (1,144 register bits against the 574 of release 1.0's head and tail bundles). It is now 8,734 cells against the 5,000 that the Design Specification estimates (section 2), and the placed count of 52,685 is 5.4% above the 50,000 planned. Synthesis estimated 56 ps to spare, with its latest path from ``u_record/g_entry[0].data[3]`` to ``u_record/row_dirty[1]``.

The hold buffers of the routed layout are counted by the class of path that they serve in build/cpf/reports/hold_buffers.rpt. Each buffer is counted once, under the class of the worst hold path through it. The classes are set against a rebuild of release 1.0 below.

============== ========= ========= ========== ========= =========
Class          Run r08   Share     Area (um2) Rel. 1.0  Change
============== ========= ========= ========== ========= =========
line inputs    1,071     24.3%     82.62      1,098     -27
look inputs    137       3.1%      11.85      131       +6
redir inputs   224       5.1%      19.48      343       -119
btb_ready      3         0.1%      0.25       3         0
ind_ready      2         0.0%      0.17       1         +1
APB inputs     19        0.4%      1.39       26        -7
scan inputs    26        0.6%      2.22       30        -4
resets         5         0.1%      0.36       4         +1
scan steps     2,577     58.5%     203.26     1,671     +906
core           287       6.5%      22.53      91        +196
pclk registers 0         0.0%      0.00       4         -4
crossings      53        1.2%      4.56       51        +2
macro inputs   2         0.0%      0.15       1         +1
**Total**      **4,406** **100%**  **348.84** **3,454** **+952**
============== ========= ========= ========== ========= =========

Every hold buffer is a BUFx2 or a BUFx4 of the RVT flavour, and they make up 8.4% of the placed cells (7.1% in run r06).

The scan steps grew by 906 buffers. The report lists every buffer with the worst path through it, and set against the same listing of the release 1.0 rebuild it shows where they were added. Steps that end in a recorder register rose from 450 to 1,074 buffers. Of these, 767 end in the four bundle entries, against 298 in the head and tail bundles of release 1.0, and 283 in the rows, against 135. Steps into the CGT rose from 109 to 308, 151 of them into the result register (18 before), steps into the queue from 704 to 859 and steps into the walker from 40 to 122, while those into the other units fell from 368 to 214. The buffers sit on 1,920 scan steps, against 1,480, with 1.34 buffers a step against 1.13. The worst hold slack through a scan-step buffer is 15.1 ps and the median 29.0 ps, against 15.8 ps and 27.9 ps. The core class grew from 91 to 287 buffers, 169 of them on the picker's paths into the recorder's bundle entries (43 before) and 72 inside the walker.

7. Density and congestion
=========================

Design review finding R7 is covered by the placed density of the strips beside the CGT block, which the floorplan check bounds at 80%, and by the global-route congestion map. The strips run from the core's south edge to the top of the banks (123.1 um).

===== ======= =================== ===================
Strip Width   Placed density, r08 Placed density, r06
===== ======= =================== ===================
west  10.0 um 19.7%               14.0%
east  79.5 um 54.5%               53.6%
===== ======= =================== ===================

The floorplan stage placed the fixed outline of 186.03 x 149.04 um at 54.37% utilization, against 52.91% in run r06. The outline has been held at its size of RTL freeze since release 1.1, so the starting utilization is no longer derived from the netlist, and the recorder's cells raised it above the 53% of the Design Specification (section 7.1). The scan-inserted netlist has 6,756.3 um2 of cells, 402.9 um2 more than in run r06.

At the first global route 44 gcell edges exceeded the capacity derated by the 25% layer adjustment, none the real one (32 in run r06). The map below gives them by tile of 31.7 x 30.7 um, named by its lower-left corner in um.

================ ===== ====== ====== ====== ======= =======
Tile row, y (um) x 0.0 x 31.7 x 63.4 x 95.2 x 126.9 x 158.6
================ ===== ====== ====== ====== ======= =======
122.7            0     0      0      11     0       0
92.0             0     7      0      0      0       0
61.3             0     16     7      0      0       0
30.7             0     0      0      0      3       0
0.0              0     0      0      0      0       0
================ ===== ====== ====== ====== ======= =======

The peak is now in the channel between the bank columns, around x 61 to 70 um and y 70 to 86 um, where the congestion report names nets of the CGT, the recorder and the walker. The north band from x 95 to 127 um still carries 11 edges where the line data fans out. After repair 31 edges remained (6 in run r06), 16 of them in the same channel tile and 6 in the north band, and the detailed route and the ECO's route ended with no marker. The maps stand in build/cpf/reports/congestion_map_first.txt and congestion_map.txt.

8. Checks
=========

8.1 Sign-off command
--------------------

The command passed 27 checks: lock, placement, size, structure, grid, design, crossings, parasitics, electrical, slack, corners, lvs, equiv, coverage, bench, macros, routing, rtl, power, mutants, drc, ir, exceptions, clocks, constrained, sdc and goals. It failed gatesim, with 0 of its 24 items passed. The items for the workload read::

  fail synth/test=workload fails from ones: BENCH FAIL, after: MODEL ERROR: both rows hold set ff; see build/signoff/cpf/gatesim/synth/run.test=workload.ones.log
  fail final/test=workload fails from ones: BENCH FAIL, after: MODEL ERROR: both rows hold set ff; see build/signoff/cpf/gatesim/final/run.test=workload.ones.log

and the other 22 items are the same for the other eleven bench runs on both netlists. The command simulates the synthesized and the final netlist on each of the twelve bench runs, from three random starts and from all ones. All 72 runs from a random start passed. Each of the 24 runs from all ones printed the reference model's message ``MODEL ERROR: both rows hold set ff  BENCH FAIL`` twice, then compared the whole run with the model without a mismatch and ended with ``BENCH PASS``. The workload from all ones compared 14,989 core cycles, 707 BTB and 352 indirect inserts on the final netlist, as the RTL run did. The command fails a run whose log holds ``BENCH FAIL`` anywhere.

The message comes from a check that the release 1.1 model makes in every engine cycle (model/cpf_model.sv), that two valid rows never hold one set. The model has its own two-flop synchronizer on ``rst_n``, which also starts at 1 in a run from all ones. For the first two edges the model therefore runs its engine cycle on its start state, in which both rows are valid with set ff, and the check fires before the model's reset clears the rows. Runs from a random start do not meet that state, and the bench runs on the RTL pass. The fault lies in the model's check and not in either netlist. Run r07 passed the same simulations from all ones, before the check was added with the release 1.1 model.

The fix makes both of the model's recorder checks only once the model has been through its reset (commit 8e160b2). The same commit adds the two items that commit ad693bd had left out: the ``recorder`` path group of the stage reports and the goal of at least 85% on the record rate in the block's configuration. With it, ``signoff run --only bench,gatesim,goals`` on this run's layout (``-D layout=`` this build) gave::

  PASS  bench        16 of 16 items passed, 142 s
  PASS  gatesim      24 of 24 items passed, 314 s
  ERROR goals        3 of 4 items passed, 0 s

The goals check passed the record-rate goal (94.48%, at least 85) with the line rate and the latency. Its error is the die-area goal, whose figure that subset of checks does not measure, so the die area stands on the whole run above. The release run r09 rebuilds the block at a commit after the fix and runs every check.

8.2 Own checks
--------------

The own checks gave the results below, in the order that ``make signoff`` ran them.

========== ====== ==============================================================
Step       Result Detail
========== ====== ==============================================================
scan       pass   8 chains of 1,063 and 1,064 flops, 4,476 shift cycles at 10 ns
reset_x    pass   synthesized and routed netlists, no output unknown after reset
withdrawn  pass   synthesized, scan-inserted and final netlists and the GDS
macro_list pass   the setup script's LEF and Liberty lists leave the shape out
vt         pass   SLVT 9.6% of 52,685 cells
clock_ss   pass   248.4 ps latest sink, pclk -10.5 ps from clk
clock_ff   pass   156.3 ps latest sink, pclk -4.8 ps from clk
cell_count pass   52,685 placed cells, none unplaced
floorplan  pass   54.37% at 1.248:1, strips 19.7% and 54.5%, chains balanced
========== ====== ==============================================================

9. Not checked
==============

These points were not checked, or rest on estimates.

- This run did not sign release 1.1 off, because the netlist simulation failed at the all-ones start for the reason of section 8.1. The simulations passed on this layout after the fix.
- The sign-off configuration at commit ad693bd sets no goal on the record rate, so this run's command did not judge the 85% floor of the Design Specification (section 10.2). The bench measured 94.48% on the RTL and on every netlist run of the workload, and the goal passed in the check after the fix.
- ``make signoff`` builds no hand-off views, so the views and their check were not run for release 1.1.
- The stage report has no path group for the recorder. Its figures come from the timing session, which reads the ``shift`` hold of the core 1.2 ps above the stage report.
- The paths above are the flow's, on its own extraction, and its worst setup slack reads 10.6 ps below the sign-off's. The sign-off's own reports were not broken down by class.
- The hold buffers were set against a rebuild of release 1.0 that matches run r06's cell and hold buffer counts, because run r07 wrote no hold buffer report.
- The congestion map counts only the gcell edges over the derated capacity. No map of every edge's usage was written.
- Slack through the macros rests on their typical-only views, so the CGT read and the macro rows above are estimates. Power and IR drop are estimates too, and pessimistic: the locked limits add the specification's full-activity macro powers (18.0 mW for the eight) to the 22.6 mW that the macros' Liberty views give on the workload.
