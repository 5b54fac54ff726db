=====================================================
Run r14: sign-off of release 1.3
=====================================================

``make signoff`` rebuilt the block from a fresh clone of commit 20d0c19, with the locked limits beside it, and ran the sign-off command with ``--record`` and every own check, on eight threads. The commit is run r13's with the ECO's 10 ps surplus rule of release 1.2 again (run r13 gives the cause). Release 1.3 adds 85 clusters of spare cells (Design Specification, section 7.5), frees the hold delay cells in hold repair alone (section 8.2), and holds the input port nets during timing-driven placement so that every input port gets its buffer at the pin. The whole run took 24.9 minutes, the command 12.4 minutes of it. The command's last line was::

  SIGNOFF PASS cpf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and ``make signoff`` ended with ``signoff: every step passed`` after its eleven steps. The command wrote runs/signoff.csv, which commit a834592 took in for the release run r15 to compare with. The routed DEF equals that of the trial built from the same flow before run r13 (equal checksums), whose hold buffer and clock figures the record of run r13 quotes.

The paths below come from the ECO stage's report (build/cpf/reports/8_eco_paths.rpt), the clock figures from the clock insertion check, the hold buffers from the hold buffer report and the spares from ``make spare-report``, all on this run's routed layout and extraction. The sign-off command extracts again and reads slightly different slacks, which the first table gives.

1. Results
==========

Every figure that release 1.3 set out to move or to keep is set against run r11, release 1.2, below.

========================================== ========================= =========================== ===================
Figure                                     Run r14                   Run r11                     Target
========================================== ========================= =========================== ===================
Spare cells                                850 in 85 clusters        none                        1 to 2% of cells
Spare reach, farthest row point            19.3 um                                               at most 20 um
Starting utilization (floorplan check)     52.21%, spares included   51.84%                      at most 53.0%
Delay cells outside hold repair            0                         944
Delay cells, all hold buffers              641                       209
Hold buffers                               1,023                     839                         at most 2,500
Hold buffers on scan steps                 109                       105                         at most 700
Skew over the clk registers, SS            19.9 ps                   21.4 ps                     at most 25 ps
clk insertion, latest sink, SS             228.0 ps                  234.0 ps                    at most 350 ps
pclk register mean against clk, SS         -18.0 ps                  -9.8 ps                     within 30 ps
Setup WNS, SS (sign-off)                   +49.7 ps                  +58.9 ps                    at least +30 ps
Hold WNS, FF, every mode (sign-off)        +5.4 ps                   +5.4 ps                     at least 0
Setup WNS, SS (flow)                       +36.1 ps                  +47.4 ps
Cells at synthesis                         43,492                    43,492
Placed cells (sign-off)                    51,838 (50,903 without)   50,682                      about 50,000
Cell area, placed (sign-off)               6,852.9 um2 (6,750.0)     6,759.2 um2
Power on the workload                      52.74 mW                  52.78 mW
IR drop                                    1.35% (9.46 mV)           1.35% (9.46 mV)             3%
SLVT share                                 10.8%                     9.1%                        at most 25%
Scan chains                                1,063 to 1,064            1,063 to 1,064              8, within 2%
Die area                                   29,192.1 um2              29,192.1 um2                at most 29,200 um2
========================================== ========================= =========================== ===================

The sign-off command read the ``clk`` skew as 21.7 ps and the port registers within 7.5 ps of their mean at SS. The record rate stayed at 94.48% sustained and 61.54% dense, the line rate at 100% and the latency at 7 cycles, and the bench and the row check passed every run.

2. Spare cells
==============

``make spare-report`` gave the clusters by region below. A cluster belongs to the unit with most cells within 10 um of it, to the top level (rest) where only repair buffers and the top's registers stand there, and to none in a channel without cells. The map is runs/r14_spares.png, with the core in light grey, the macros in dark grey and every spare cell in red.

================ ======== =======
Region           Clusters Cells
================ ======== =======
``u_scan``       4        40
``u_pick``       13       130
``u_record``     12       120
``u_cgt``        3        30
``u_itt``        2        20
``u_queue``      18       180
``u_filter_btb`` 5        50
``u_filter_ind`` 3        30
``u_regs``       2        20
``u_cdc``        5        50
rest             17       170
none             1        10
**Total**        **85**   **850**
================ ======== =======

The spares stand in every unit's region. The nearest spare of each type to three nets, as Manhattan distance from the net's driver, is listed below. ``_02880_`` is driven by the scanner's ``scan_kind[0]``, ``_03592_`` by the recorder's ``g_entry[0].data[1]``, which starts the worst setup path, and ``_00195_`` by the queue's ``g_entry[1].data_q[0]``.

============ ======================= ======================= =======================
Type         ``_02880_``, scanner    ``_03592_``, recorder   ``_00195_``, queue
============ ======================= ======================= =======================
INVx2        9.6 um                  12.9 um                 13.8 um
NAND2x1      10.1 um                 13.4 um                 13.7 um
NOR2x1       10.4 um                 13.7 um                 13.4 um
AND2x2       10.6 um                 14.1 um                 13.0 um
OR2x2        11.1 um                 14.2 um                 12.7 um
AO22x1       11.5 um                 14.8 um                 12.3 um
XOR2x1       12.0 um                 14.7 um                 11.7 um
BUFx4        11.4 um                 15.7 um                 11.7 um
DFFHQNx1     10.7 um                 16.2 um                 11.5 um
============ ======================= ======================= =======================

The spares take 935 cells with their tie cells, 1.8% of the placed cells, and 102.9 um2, which the floorplan check counts into the starting utilization. The sign-off command's structure check did not count them: an open output is no constant output, so the configuration lists nothing for them. Its size, equivalence, RTL, gate simulation, electrical and clock checks passed with them in, and so did the project's scan shift, reset simulation and proof of the placed netlist against the RTL. The constraint check of the placement stage lets the 85 spare flip-flops' clock pins go unclocked and nothing else. It was seen to reject an unclocked register pin that is not a spare's, and an unconstrained endpoint, in a test with canned reports that is not part of the project.

3. Area and power
=================

The placed layout's cells are given by class below, from ``scripts/cell_area.py`` on the routed DEF, in um2 without taps, fillers and macros.

================== ======= ======== ======= ========
Class              Cells   Area     Cells   Area
                   r14     r14      r11     r11
================== ======= ======== ======= ========
scan flops         8,506   3,122.2  8,506   3,128.4
lockup latches     10      2.2      10      2.2
clock gates        33      9.5      33      9.6
hold delay cells   641     49.0     1,153   84.4
buffers            4,536   466.4    3,908   416.9
inverters          8,276   406.2    8,138   405.0
logic              28,884  2,693.9  28,917  2,711.8
tie                17      0.7      17      0.7
spare and tie      935     102.9
**Total**          51,838  6,853.0  50,682  6,759.2
================== ======= ======== ======= ========

Every one of the 641 delay cells is a hold buffer. In run r11, 944 of the 1,153 were port and repair buffers that the setup repair after the tree had given the HB2xp67 cell. Such cells now stay buffers, and the buffers rose by 628, with 38 more input ports buffered at their pins.

The sign-off command gave the power below on the sustained workload at TT, in mW.

============ ======= ======= ======
Group        Run r14 Run r11 Change
============ ======= ======= ======
macros       40.63   40.63   0.00
registers    6.29    6.31    -0.02
logic        3.27    3.19    +0.08
clock tree   2.55    2.65    -0.10
**Total**    52.74   52.78   -0.04
============ ======= ======= ======

The spares' inputs are tied, so they only leak: 1.16 uW at TT for the 935 spare and tie cells, which ``make spare-report`` reads from the TT Liberty views on this run's layout and which the sign-off command counts in its logic and register groups.

4. Hold buffers
===============

The hold buffer report gives the classes below. For run r11 the port buffers that carried a delay cell are counted with their class, as the target of release 1.3 counts them.

============== ========= ================== ==========
Class          Run r14   Run r11, with its  Worst hold
                         port delay cells   slack (ps)
============== ========= ================== ==========
line inputs    673       797                2.3
look inputs    39        26                 2.0
redir inputs   102       198                -1.3
btb_ready      2         1                  8.2
ind_ready      2         2                  1.8
APB inputs     7         19                 11.9
scan inputs    8         8                  6.7
resets         1         2                  10.4
scan steps     109       105                8.4
core           78        250                18.4
crossings      2         1                  27.4
macro inputs   0         0                  none
**Total**      **1,023** **1,409**
============== ========= ================== ==========

Four classes lie over their release 1.2 counts: the lookahead inputs by 13, the scan steps by 4, and ``btb_ready`` and the crossings by one each. The scan inputs stand at their count of 8 (6 hold buffers and 2 port delay cells in run r11). The lookahead inputs are the cost of the view check's fix: their port nets had carried up to 11 ps of wire delay ahead of a buffer placed away from the pin, and that delay now lies behind a buffer at the pin, where hold at FF does not see it. Two other rules were tried. Slow input buffers (BUFx2 of RVT at the pins) gave 1,366 hold buffers, 982 of them on the line inputs and 47 on the lookahead inputs. Taking out hold buffers at 5 ps of surplus, in run r13, gave 35 on the lookahead inputs, 97 on the scan steps and one crossing, but 27.0 ps of clock skew. The report's worst slack through the redirect inputs' buffers reads -1.3 ps on its own timing of the constraints, while the flow's ECO report reads +10.6 ps for that group and the sign-off command +5.4 ps over every path at FF. This difference was not traced.

The report fails where a delay cell is not a hold buffer. It failed so on the layout of the first trial of release 1.3, where hold repair had sized 491 input port buffers to HB2xp67 (``hold_buffers: 491 delay cells outside hold repair``), before the port buffers were held during hold repair. By stage, the repair after the tree inserted 548 buffers that stand, 484 of them delay cells, the repair on the global routes 230, 157 of them delay cells, and the ECO 245, all buffers. The ECO first took out 773 of the 949 candidates that kept 10 ps beyond their delay. By cause, 108 serve a late capture clock, 81 a short path and 834 a port budget.

5. Worst paths by class
=======================

The worst setup path of each group at SS in ``func``, from the ECO stage's report, is listed below with the places of its ends in um from the die's lower-left corner.

============= ======== ====================================================== ======================================================
Group         Slack    Startpoint (x, y)                                      Endpoint (x, y)
============= ======== ====================================================== ======================================================
recorder      +36.1    ``u_record.g_entry[0].data[1]`` (59.3, 35.9)           ``u_record.g_row[1].records[46]`` (50.8, 100.2)
clk           +79.5    ``u_pick.pick_kind[2]`` (118.9, 111.5)                 ``u_pick.site_btb_pc[93]`` (110.5, 20.5)
macro inputs  +107.4   ``u_queue.g_entry[9].data_q[99]`` (154.1, 141.2)       ``u_filter_ind.u_ram.u_macro/ren_in`` (155.8, 54.0)
crossing data +128.6   ``u_cdc.transfer_q[3]`` (8.3, 59.4)                    ``u_cdc.snapshot_q[31]`` (5.9, 38.9)
line inputs   +186.6   ``line_valid`` (24.2, 153.3)                           ``u_scan.held_parcel[104]`` (59.1, 150.4)
lookahead     +302.0   ``look_target[9]`` (190.3, 140.5)                      ``look_target_q[9]`` (112.9, 45.1)
============= ======== ====================================================== ======================================================

The sign-off command's worst setup path is the recorder's, at +49.7 ps. It is 9.2 ps worse than in run r11, where it was +58.9 ps on a path of the same shape between the bundle entries and the rows, whose ends lie 64 um apart here. The placement changed with the held port nets and the spares, 13 clusters of which stand in the recorder's region. The cause of the loss was not traced further, and the path meets the +30 ps floor.

The worst hold paths at FF in every mode are the sign-off command's +5.4 ps, on a scan step in the queue (``u_queue.g_entry[14].data_q[19]`` to ``u_queue.g_entry[0].data_q[19]/SI``), and in the flow's report the recorder's scan step at +7.4 ps and the redirect input ``redir_target[28]`` at +10.6 ps.

6. Unchecked
============

The spares are not simulated: their outputs are open, and no check reaches them beyond the floorplan check's structure and the equivalence proofs, which find nothing observable. A metal-only fix with them has not been tried on this layout.
