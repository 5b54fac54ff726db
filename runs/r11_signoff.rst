=====================================================
Run r11: sign-off of release 1.2
=====================================================

``make signoff`` rebuilt the block from a fresh clone of commit f926c56, with the locked limits beside it, and ran the sign-off command with ``--record`` and every own check, on eight threads. Against run r10 the commit adds the clock work of the Design Specification, section 8.1 (macro clock buffers at their taps, the gate and leaf trims), the removal of spare hold buffers and a second ECO round (section 8.2), and the floorplan check's new bad input. The whole run took 22.7 minutes: synthesis, the flow to GDS and the hold buffer report about 8.8 minutes, the command 11.6 minutes and the own checks 2.3 minutes. The command's last line was::

  SIGNOFF PASS cpf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and ``make signoff`` ended with ``signoff: every step passed`` after its eleven steps. The command wrote runs/signoff.csv, which commit ca335db took in for the release run r12 to compare with. The layout of commit ca335db, whose flow shares code between the trims and stages without changing what they do, is the same: a rebuild of its flow gave the same floorplan-to-ECO DEF files as this run, byte for byte (equal checksums of 6_cts.def, 7_route.def and 8_eco.def).

The paths below come from the ECO stage's report (build/cpf/reports/8_eco_paths.rpt), the clock figures from the clock insertion check, and the hold buffers from the hold buffer report, all on this run's routed layout and extraction. The sign-off command extracts again and reads slightly different slacks, which the first table gives.

1. Results
==========

Every figure that release 1.2 set out to move is set against run r08, release 1.1, below.

========================================== ========================= =========================== ===================
Figure                                     Run r11                   Run r08                     Target
========================================== ========================= =========================== ===================
Starting utilization (floorplan check)     51.84%                    54.37%                      at most 53.0%
Cell area, scan-inserted netlist           6,117.9 um2               6,819.1 um2
Cell area, placed (sign-off)               6,759.2 um2               7,673 um2
Cells at synthesis                         43,492                    42,420
Placed cells (sign-off)                    50,682                    52,685                      about 50,000
Hold buffers                               839                       4,406                       at most 2,500
Hold buffers on scan steps                 105                       2,577                       at most 700
Skew over the clk registers, SS            21.4 ps                   40.9 ps                     at most 25 ps
Skew over the port registers, SS           13.8 ps                   26.4 ps
clk insertion, latest sink, SS             234.0 ps                  248.4 ps                    at most 350 ps
pclk register mean against clk, SS         -9.8 ps                   -10.5 ps                    within 30 ps
Setup WNS, SS (sign-off)                   +58.9 ps                  +60.5 ps                    at least +30 ps
Hold WNS, FF, every mode (sign-off)        +5.4 ps                   +7.3 ps                     at least 0
Setup WNS, SS (flow)                       +47.4 ps                  +49.9 ps
Power on the workload                      52.8 mW                   53.4 mW
IR drop                                    1.35% (9.46 mV)           1.36% (9.55 mV)             3%
SLVT share                                 9.1%                      9.6%                        at most 25%
Die area                                   29,192.1 um2              29,192.1 um2                at most 29,200 um2
Router markers, DRC                        0, 0                      0, 0
========================================== ========================= =========================== ===================

The sign-off command read the ``clk`` skew as 21.3 ps and the port registers within 7.5 ps of their mean (12.9 ps in run r08). The record rate stayed at 94.48% sustained and 61.54% dense, the line rate at 100% and the latency at 7 cycles, and the bench and the row check passed every run.

2. Area and power
=================

The scan-inserted netlist equals run r10's (Design Specification, section 7.1, gives it by unit and class). The placed layout's cells are given by class below, from ``scripts/cell_area.py`` on the routed DEF, in um2 without taps, fillers and macros.

================== ======= ========
Class              Cells   Area
================== ======= ========
scan flops         8,506   3,128.4
lockup latches     10      2.2
clock gates        33      9.6
hold delay cells   1,153   84.4
buffers            3,908   416.9
inverters          8,138   405.0
logic              28,917  2,711.8
tie                17      0.7
**Total**          50,682  6,759.2
================== ======= ========

The hold delay cells are 209 of the hold buffers and 944 other cells that carry the HB2xp67 cell, the smallest buffer of the kit: 757 port buffers, which took it in the setup repair after the tree, where the repair sizes every cell for slack and area, 179 buffers that the setup repair inserted at placement and after the tree, and 8 others.

The sign-off command gave the power below on the sustained workload at TT, in mW. Macro power is the locked macro powers added to the macros' Liberty power.

============ ======= ======= ======
Group        Run r11 Run r08 Change
============ ======= ======= ======
macros       40.63   40.6    0.0
registers    6.31    6.2     +0.1
logic        3.19    4.4     -1.2
clock tree   2.65    2.3     +0.3
**Total**    52.78   53.43   -0.65
============ ======= ======= ======

The logic takes 1.2 mW less with the smaller gates and 3,567 fewer hold buffers. The clock tree takes 0.3 mW more, because the trims size the leaf drivers up where their registers were late.

3. Clock
========

The clock insertion check gave the groups below, in ps at SS, the latest and earliest five of 34.

============================================ ===== ====== ====== ====== ====== =========
Group                                        Count Min    Mean   Max    Spread From mean
============================================ ===== ====== ====== ====== ====== =========
``u_walk.u_cand_gate.u_icg``                 100   225.6  227.3  229.8  4.3    +7.8
``u_walk.u_row_gate.u_icg``                  176   224.7  226.9  229.2  4.5    +7.4
``u_queue.g_entry[8].u_gate.u_icg``          100   216.8  226.3  234.0  17.2   +6.8
``u_queue.g_entry[2].u_gate.u_icg``          100   218.3  224.1  233.9  15.5   +4.6
``u_queue.g_entry[4].u_gate.u_icg``          100   217.0  223.8  227.8  10.8   +4.3
ungated ``clk``                              3,898 212.9  218.6  229.8  16.9   -0.9
``u_walk.u_head_gate.u_icg``                 47    216.3  217.6  218.4  2.1    -1.9
``u_queue.g_entry[6].u_gate.u_icg``          100   215.0  217.6  219.8  4.9    -1.9
``u_itt.u_head_gate.u_icg``                  70    216.8  217.6  218.2  1.4    -1.9
``u_record.g_entry[3].u_entry_gate.u_icg``   286   214.7  217.5  220.3  5.6    -2.0
``u_queue.g_entry[10].u_gate.u_icg``         100   215.6  217.4  219.7  4.1    -2.1
``u_walk.u_tail_gate.u_icg``                 47    216.4  217.0  217.5  1.0    -2.5
============================================ ===== ====== ====== ====== ====== =========

Every group mean lies within 7.8 ps of the register mean, against 29.5 ps in run r10 and 21.6 ps in run r08. The latest register, ``u_queue.g_entry[8].data_q[92]``, is clocked at 234.0 ps and the earliest, in queue entry 12, at 212.6 ps. At FF the registers spread over 22.7 ps (the check's limit holds at SS only), with the latest sink at 156.6 ps and ``pclk`` 5.2 ps ahead. The macros' clock pins lie 49.6 to 52.9 ps ahead of the register mean, within 3 ps of the planned 50 ps. The trims resized 2 gates and 143 leaf drivers after the tree, and 2 gates and 54 and then 73 leaf drivers in the two ECO rounds.

4. Hold buffers
===============

The hold buffer report of the routed layout (build/cpf/reports/hold_buffers.rpt) gives the classes below. The port buffers that carry a delay cell (section 2) are not hold buffers and not counted there. Counted with their ports as if they were, the line inputs would have 797, the redirect inputs 198 and the APB inputs 19, each still at or under its release 1.1 count.

============== ========= ========= ================ ==========
Class          Run r11   Run r08   Port buffers     Worst hold
                                   with delay cells slack (ps)
============== ========= ========= ================ ==========
line inputs    341       1,071     456              6.1
look inputs    26        137       0                7.2
redir inputs   105       224       93               7.0
btb_ready      1         3         0                16.8
ind_ready      2         2         0                10.2
APB inputs     0         19        19               none
scan inputs    6         26        2                9.6
resets         2         5         0                5.8
scan steps     105       2,577                      14.0
core           250       287                        16.9
crossings      1         53                         22.3
macro inputs   0         2                          none
**Total**      **839**   **4,406**
============== ========= ========= ================ ==========

The worst hold slack is that of the worst path through a class's buffers, at FF over the three modes. By stage, the repair after the tree inserted 405 buffers that stand, the repair on the global routes 63 and the ECO 371. The ECO first took out 871 of the 1,339 buffers that stood after global routing, each of whose paths kept at least 10 ps beyond the buffer's delay, and its two rounds then inserted 371. By cause, 257 serve a late capture clock, 99 a short path and 483 a port budget. Of the 105 scan-step buffers, 102 serve steps between registers of two clock groups. Of the core's 250 buffers, 245 sit on the recorder's shifts from one bundle entry into the next, 219 of them for a late capture clock. The four entries' gate groups lie within 2.0 ps of the register mean, but each spreads over 5.6 to 13.0 ps across its leaves. The 247 buffers that run r10 had between the CGT result register and the walker's row are gone, since the walker's gates now lie 7.4 to 7.8 ps after the mean, not 29.5 ps.

5. Worst paths by class
=======================

The worst setup path of each group at SS in ``func`` is listed below, with the places of its ends in um from the die's lower-left corner.

============= ======== ====================================================== ======================================================
Group         Slack    Startpoint (x, y)                                      Endpoint (x, y)
============= ======== ====================================================== ======================================================
recorder      +47.4    ``u_record.g_entry[0].data[0]`` (61.0, 34.8)           ``u_record.g_row[0].records[201]`` (53.5, 120.2)
clk           +52.7    ``u_counters.pending_q[9]`` (164.3, 40.2)              ``u_counters.count_q[127]`` (44.1, 27.8)
macro inputs  +82.8    ``u_record.g_entry[0].data[5]`` (64.2, 41.0)           ``u_cgt.u_bank1.u_macro/ce_in`` (75.4, 78.4)
crossing data +100.3   ``u_cdc.transfer_q[2]`` (8.6, 59.1)                    ``u_cdc.snapshot_q[30]`` (8.2, 37.0)
line inputs   +176.6   ``line_valid`` (24.2, 153.3)                           ``u_scan.held_parcel[477]`` (137.8, 136.9)
btb_ready     +200.8   ``btb_ready`` (190.3, 90.3)                            ``u_filter_btb.u_p_gate.u_icg/ENA`` (151.5, 69.1)
macro reads   +255.8   ``u_itt.u_slot0.u_macro/rd_out[62]`` (128.7, 8.2)      ``u_itt.u_slot1.u_macro/wd_in[27]`` (169.5, 8.2)
line_ready    +262.9   ``line_ready_q`` (65.8, 116.9)                         ``line_ready`` (24.6, 153.3)
ind_ready     +275.9   ``ind_ready`` (190.3, 35.2)                            ``u_filter_ind.u_p_gate.u_icg/ENA`` (150.6, 57.8)
redir inputs  +311.3   ``redir_target[22]`` (137.6, 0.0)                      ``redir_q[28]`` (119.9, 2.4)
look inputs   +311.9   ``look_valid`` (190.3, 119.2)                          ``look_valid_q`` (68.6, 119.9)
CGT read      +401.0   ``u_cgt.u_bank1.u_macro/rd_out[153]`` (75.4, 78.4)     ``u_cgt.result_hit[2]`` (53.1, 66.4)
============= ======== ====================================================== ======================================================

The recorder's worst path, from the first bundle entry into a record of row 0, has +47.4 ps, against +49.9 ps for the core's worst path in run r08, which lost 41.1 ps to skew. The CGT read path has 401.0 ps, against 507.7 ps in run r08, and remains far from limiting the cycle. The worst hold paths at FF are a scan step in the picker (+6.1 ps, ``u_pick.pick_low[16]`` to ``u_pick.pick_low[10]/SI``), a scan step from the reset synchronizer into the recorder's LRU bit (+7.4 ps), the APB write data (+11.3 ps), the line data (+13.2 ps), the look inputs (+14.8 ps), the redirect inputs (+15.3 ps), the macro inputs (+42.3 ps) and the CGT read (+153.1 ps), and in the test modes ``presetn`` into its synchronizer (+5.8 ps).

6. Cells by stage and congestion
================================

The cell count after each stage is given below, without taps, fillers and decaps, with the hold buffers as they stand after the stage.

==================== ======== ============ ======== ============
Stage                Run r11  Hold buffers Run r08  Hold buffers
==================== ======== ============ ======== ============
Scan                 44,087   0            43,019   0
Placement            49,375   0            47,982   0
Clock tree           49,846   0            48,450   0
Repair after tree    50,581   669          49,904   1,602
Global route repair  51,182   1,339        51,163   2,884
ECO                  50,682   839          52,685   4,406
==================== ======== ============ ======== ============

At the first global route 101 gcell edges exceeded the capacity derated by the 25% layer adjustment (44 in run r08), 33 of them in the tile at x 126.9 um, y 30.7 um, south of the filters, and 29 in the north band at x 95.2 um. After repair 33 remained, 15 and 12 of them in those tiles, and the detailed route and both ECO routes ended with no marker. The strips beside the CGT block were placed at 6.3% (west) and 50.9% (east), against 19.7% and 54.5% in run r08.

7. Own checks
=============

============ ====== ==============================================================
Step         Result Detail
============ ====== ==============================================================
scan         pass   8 chains of 1,063 and 1,064 flops, 4,464 shift cycles at 10 ns
reset_x      pass   synthesized and routed netlists, no output unknown after reset
rows         pass   every bench run with the recorder's rows compared with the model's
withdrawn    pass   synthesized, scan-inserted and final netlists and the GDS
macro_list   pass   the setup script's LEF and Liberty lists leave the shape out
vt           pass   SLVT 9.1% of 50,682 cells
clock_ss     pass   21.4 ps over the clk registers, 234.0 ps latest sink, pclk -9.8 ps
clock_ff     pass   156.6 ps latest sink, pclk -5.2 ps
cell_count   pass   50,682 placed cells, none unplaced
floorplan    pass   51.84% utilization, strips 6.3% and 50.9%, chains balanced
============ ====== ==============================================================

8. Not checked
==============

- The paths and classes above are the flow's, on its own extraction; the sign-off command's reports were not broken down by class.
- The hold buffer report counts inserted buffers. Port and repair buffers that carry a delay cell are given in section 2, and set against the classes in section 4 by their ports, not path by path.
- The ECO takes out hold buffers on the slack that the extracted wires leave beyond each buffer's delay, and the merged net is timed without its new wire until it is routed again; the second extraction and the sign-off timing judged the result.
- Power and IR drop rest on the macros' typical-only views and on the locked macro powers, and are estimates.
