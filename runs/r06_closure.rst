=====================================================
Run r06: closure at the locked outline
=====================================================

``make signoff`` rebuilt the block from a fresh clone of commit 3e4d3a2, with the locked limits beside it, and ran the sign-off command with ``--record`` and every own check. The die-area goal of 29,200 um2 joined the limits before this run. The whole run took 47.3 minutes: synthesis and the flow to GDS about 13 minutes on eight threads, the command 29.2 minutes and the own checks 5.0 minutes. The command's last line was::

  SIGNOFF PASS cpf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``make signoff`` ended with ``signoff: every step passed`` after its nine steps: the command, the scan shift, the four-state reset check, the withdrawn macro, the SLVT share, the clock insertion at SS and at FF, the cell count and the floorplan check. The lock check compared the project with the locked limits and passed, and the goals check passed all three goals, the die area of 29,192.1 um2 among them. The command's figures are in runs/signoff.csv, written by this run.

The paths and slacks below come from the ECO stage's report of the routed layout (build/cpf/reports/8_eco_paths.rpt), timed by the flow on its own extraction with the constraints of each mode. The sign-off command extracts again and reads slightly different figures, which are given in the first table.

1. Results
==========

The main figures of the run are listed below.

============================== =================================================
Figure                         Value
============================== =================================================
Setup WNS, func SS             +84.8 ps (sign-off), +62.3 ps (flow)
Hold WNS, every mode at FF     +7.6 ps (sign-off, every mode), +7.3 ps (flow, shift)
Die area                       190.35 x 153.36 um = 29,192.1 um2, goal 29,200
Placed cells                   48,674 (39,845 synthesized, 7,911 registers)
Router markers                 0
SLVT share                     5.4% of cells (limit 25%)
Macro clock advance            42.8 to 57.1 ps at SS, plan 50 +/- 10 ps
clk insertion, every sink      229.5 ps at SS, 150.8 ps at FF (limit 350)
Power, IR drop                 52.2 mW, 1.35% (9.45 mV), both estimates
============================== =================================================

2. Worst paths by class
=======================

Each class of path is a path group of its own from the placement stage on. The worst setup path of each class at SS in ``func`` is listed below, with its largest stage delay and the places of its ends in um from the die's lower-left corner.

============= ======== ============================ ================================================== ===================================================
Class         Slack    Largest stage (ps)           Startpoint (x, y)                                  Endpoint (x, y)
============= ======== ============================ ================================================== ===================================================
core          +62.3    flop clock-to-output, 128.9  ``u_cgt.result_row[110]`` (48.9, 91.8)             ``u_record.g_row[1].records[46]`` (50.8, 113.9)
macro inputs  +80.4    flop clock-to-output, 113.7  ``u_queue.g_entry[6].data_q[99]`` (150.7, 118.3)   ``u_filter_btb.u_ram.u_macro/ren_in`` (155.8, 91.6)
CGT read      +513.9   macro clock-to-output, 239.8 ``u_cgt.u_bank3.u_macro/rd_out[222]`` (75.4, 31.1) ``u_cgt.result_hit[3]`` (53.8, 59.1)
other reads   +253.8   macro clock-to-output, 239.8 ``u_itt.u_slot0.u_macro/rd_out[35]`` (128.7, 8.2)  ``u_itt.u_slot1.u_macro/wd_in[5]`` (169.5, 8.2)
line inputs   +177.6   BUFx2 repair buffer, 76.2    ``line_valid`` (24.2, 153.3)                       ``u_scan.held_parcel[70]`` (54.8, 143.1)
line_ready    +353.4   flop clock-to-output, 145.9  ``line_ready_q`` (71.6, 129.3)                     ``line_ready`` (24.6, 153.3)
look inputs   +259.2   INVx1 repair inverter, 76.1  ``look_valid`` (190.3, 119.2)                      ``look_valid_q`` (74.6, 128.8)
redir inputs  +318.1   BUFx4 hold buffer, 40.7      ``redir_target[43]`` (173.2, 0.0)                  ``redir_q[49]`` (168.5, 2.7)
btb payload   +479.2   flop clock-to-output, 135.6  ``u_filter_btb.out_q[61]`` (171.9, 83.4)           ``btb_pc[8]`` (190.3, 111.6)
btb_ready     +209.9   AND2x2, 67.9                 ``btb_ready`` (190.3, 90.3)                        ``u_filter_btb.u_p_gate.u_icg/ENA`` (147.8, 58.0)
ind payload   +416.8   flop clock-to-output, 129.7  ``u_filter_ind.out_q[22]`` (165.7, 27.0)           ``ind_target[16]`` (190.3, 24.8)
ind_ready     +233.2   BUFx3 repair buffer, 93.4    ``ind_ready`` (190.3, 35.2)                        ``u_filter_ind.out_q[82]`` (168.2, 52.6)
APB inputs    +5,072.6 AND3x1, 77.4                 ``paddr[9]`` (0.0, 133.1)                          ``u_regs.enables_q[2]`` (3.4, 85.9)
APB outputs   +5,490.2 flop clock-to-output, 121.7  ``u_regs.prdata_q[17]`` (2.3, 84.0)                ``prdata[17]`` (0.0, 103.9)
crossing data +147.5   OA332x1, 89.0                ``u_cdc.transfer_q[1]`` (7.7, 93.4)                ``u_cdc.snapshot_q[31]`` (6.9, 89.1)
synchronizers +928.0   BUFx2 hold buffer, 68.7      ``u_sync_rst.stage2_q`` (71.2, 132.6)              ``u_cdc.u_sync_core_reset.stage1_q`` (5.8, 88.6)
============= ======== ============================ ================================================== ===================================================

The core's worst path runs from the CGT result row through 28 cells of the recorder's merge into a record row, 22 um north of the result register. Its largest stage is the result flop's clock-to-output (128.9 ps, fanout five), and no other stage takes more than 73 ps. The crossing paths are held to the maximum delay of 1,250 ps without clock latency, and the worst of them, the transfer word into the counter snapshot, passes the counter read multiplexer.

The worst hold path of each class at FF is listed below for each mode. ``shift`` and ``capture`` gave the same worst figures.

============== ========== ============= =========================================================================
Class          ``func``   ``shift``,    Worst path in ``func`` (``shift`` where it is lower)
                          ``capture``
============== ========== ============= =========================================================================
core           +7.8       +7.3          ``u_queue.entry_valid_q[1]`` to the SI pin of the next flop of its chain
APB side       +10.4      +10.4         ``u_regs.prefill_conf_q[1]`` to ``u_regs.prdata_q[29]/SI``
line inputs    +13.5      +13.4         ``line_data[479]`` to ``u_scan.held_parcel[479]``
redir inputs   +15.3      +14.0         ``redir_target[35]`` to ``redir_q[41]``
APB inputs     +16.3      +13.2         ``pwdata[0]`` to ``u_regs.enables_q[0]``
look inputs    +18.4      +14.1         ``look_target[17]`` to ``look_target_q[17]``
ind_ready      +18.8      +15.9         ``ind_ready`` to ``u_filter_ind.out_q[56]``
btb_ready      +25.4      +27.7         ``btb_ready`` to ``u_filter_btb.out_q[37]``
crossing data  +16.2      +11.9         scan steps between snapshot or transfer flops
macro inputs   +41.6      +15.8         ``u_record.g_row[1].records[171]`` to ``u_cgt.u_bank0.u_macro/wd_in[171]``
CGT read       +149.5     +174.6        ``u_cgt.u_bank1.u_macro/rd_out[2]`` to ``u_cgt.result_row[2]``
resets         none       +9.0          ``presetn`` to ``u_sync_preset.stage1_q``, a clocked input in the test modes
============== ========== ============= =========================================================================

In the test modes the worst chain step is the core's +7.3 ps above. The lockup latches are not the limit: the worst hold into a lockup latch is +20.5 ps (``u_cdc.snapshot_q[10]`` into ``scan_lockup_3_32``), and paths out of them have half a period to spare.

3. Call-graph table read
========================

The worst CGT read path starts at bank 3, which is clocked through ``macro_clock_buffer_3`` at 172.7 ps, and ends at ``u_cgt.result_hit[3]``. Its parts are set against the budget of the Design Specification (section 6.1) below, in ps.

==================================================== ========= =========
Item                                                 Budget    Measured
==================================================== ========= =========
Period less setup uncertainty                        1,210     1,210
Clock advance over the capturing register            50        14.0
Clock reconvergence pessimism removed                          17.6
**Available**                                        **1,260** **1,241.6**
Macro clock-to-output, derated by 10%                240       239.8
Wire, read pin to the capturing register             120       13.4
Bank mux (AO332, AO221), tag compare and hit logic   300       440.9
Result register setup                                30        33.9
**Used**                                             **690**   **728.0**
**Margin**                                           **570**   **513.9**
==================================================== ========= =========

The margin is within 60 ps of the budget's and the path has over 500 ps to spare, so the rebanking does not limit the cycle. Two items differ from the plan. The wires are short (13 ps in all), because the bank mux sits at the read pins, but the mux's second stage drives 11 fF and switches with a 127 ps slew, which moves wire delay into the logic's figure. The result registers are gated, and their clock gate hangs on an early branch of the tree, so they are clocked 30.5 ps before the register mean and the macro leads them by 14.0 ps, not by 50. The hold side of the same path has +149.5 ps at FF.

4. Macros
=========

The worst slack at each macro's pins is listed below, in ps, into its inputs (setup at SS, hold at FF) and out of its read pins.

=============================== ========= ========= ========= =========
Macro                           In setup  In hold   Out setup Out hold
=============================== ========= ========= ========= =========
``u_cgt.u_bank0.u_macro``       249.0     41.6      592.0     158.4
``u_cgt.u_bank1.u_macro``       190.2     50.3      588.5     149.5
``u_cgt.u_bank2.u_macro``       278.6     44.5      519.1     179.0
``u_cgt.u_bank3.u_macro``       271.9     42.2      513.9     173.1
``u_filter_btb.u_ram.u_macro``  80.4      49.4      381.3     174.8
``u_filter_ind.u_ram.u_macro``  114.0     56.7      365.6     141.5
``u_itt.u_slot0.u_macro``       265.2     71.3      253.8     149.1
``u_itt.u_slot1.u_macro``       253.8     59.4      265.2     141.3
=============================== ========= ========= ========= =========

The macros' 50 ps hold requirement is met at FF by 41.6 ps or more without delay cells. The worst setup into a macro is the filter read enable, which comes from a queue register behind a clock gate.

5. Clock tree
=============

In run r05 the macro clock advance was 40.3 to 58.2 ps at the tree stage and 36.6 to 56.7 ps routed, so ``u_itt.u_slot1`` lay 13.4 ps from the planned 50 ps. Its buffer was already the fastest of the list, and routing moved it further: its tap wire was 6.5 ps slower than the estimate, and the register mean 3.9 ps earlier. No later trim could move it.

The tap trials now use buffers from the middle of the trim list, 10 to 40 ps slower than the fastest, so that a later trim can move a pin either way. The last trim of the tree stage, and a new one in the ECO stage on the extracted wires, choose among seven sizes in three Vt flavours, which fill the steps of up to 18 ps between the sizes. An attempt that also tried taps far from each macro left six macros on the fastest buffer at the tree stage and every macro 40.7 to 45.3 ps ahead, all on the late side of the plan, and was dropped.

The macro clock pins of run r06 are listed below: the tap and buffer that the tree stage chose, and the advance on the register mean at the tree stage and routed, at SS.

=================================== ===================== ====================== ======== ========
Macro clock pin                     Tap                   Buffer                 Tree     Routed
=================================== ===================== ====================== ======== ========
``u_cgt.u_bank0.u_macro/clk``       ``clknet_leaf_1_clk`` BUFx6f_ASAP7_75t_SL    47.2     48.2
``u_cgt.u_bank1.u_macro/clk``       ``clknet_1_0__f_clk`` BUFx4_ASAP7_75t_R      44.9     43.4
``u_cgt.u_bank2.u_macro/clk``       ``clknet_leaf_0_clk`` BUFx6f_ASAP7_75t_SL    44.8     45.2
``u_cgt.u_bank3.u_macro/clk``       ``clknet_leaf_0_clk`` BUFx6f_ASAP7_75t_SL    44.1     44.5
``u_filter_btb.u_ram.u_macro/rclk`` ``clknet_leaf_4_clk`` BUFx6f_ASAP7_75t_SL    41.1     44.1
``u_filter_ind.u_ram.u_macro/rclk`` ``clknet_1_0__f_clk`` BUFx4f_ASAP7_75t_R     58.1     57.0
``u_itt.u_slot0.u_macro/clk``       ``clknet_1_0__f_clk`` BUFx4f_ASAP7_75t_R     51.3     50.1
``u_itt.u_slot1.u_macro/clk``       ``clknet_leaf_3_clk`` BUFx6f_ASAP7_75t_SL    43.4     42.8
=================================== ===================== ====================== ======== ========

Each filter's write clock is within 0.1 ps of its read clock. The ECO stage's trim kept every buffer, since no other cell came nearer the target on the extracted wires. Every macro is now within the 10 ps tolerance, the farthest being ``u_filter_ind`` (+7.0 ps) and ``u_itt.u_slot1`` (-7.2 ps). Six pins on five macros still sit on the fastest buffer, and ``u_itt.u_slot1`` has 2.8 ps left to the tolerance, so a later change that delays the register tree by more than that would push it out again.

The clock insertion check gave the figures below, in ps, over each group of sinks.

=========== ================ ======= ======= ======= ======= ======= ======= =======
Clock       Sinks            Count   Min SS  Mean SS Max SS  Skew SS Max FF  Skew FF
=========== ================ ======= ======= ======= ======= ======= ======= =======
clk         every sink       7,859   160.1   217.1   229.5   69.4    150.8   57.6
clk         registers        7,849   207.9   217.2   229.5   21.6    150.8   19.9
clk         port registers   1,266   207.9   214.8   224.9   17.0    146.2   15.3
clk         macros           10      160.1   169.5   174.4   14.3    113.3   20.1
pclk        every sink       62      209.5   210.1   210.5   1.0     133.6   0.7
=========== ================ ======= ======= ======= ======= ======= ======= =======

The mean of the ``pclk`` registers lies 7.0 ps before that of the ``clk`` registers at SS and 6.7 ps at FF, within the 30 ps allowed. The skew of every sink includes the macros' planned advance.

6. Cells by stage
=================

The cell count after each stage is given below, without taps, fillers and decaps. Hold buffers are counted as they stand after each stage.

==================== ======== ============ =========================================================
Stage                Cells    Hold buffers Added
==================== ======== ============ =========================================================
Synthesis            39,845   0            7,911 registers
Scan                 40,456   0            26 lockup latches, the scan-enable tree
Placement            44,877   0            port buffers and electrical repair
Clock tree           45,335   0            clock buffers, 10 macro clock buffers, pclk delays
Repair after tree    46,580   1,361        setup repair, then hold repair at FF in every mode
Global route repair  47,744   2,524        hold repair on the global routes
ECO                  48,674   3,454        hold repair on the extracted wires
==================== ======== ============ =========================================================

Hold buffers are 7.1% of the cells. Which paths each of them serves was not broken down.

7. Density by region
====================

Design review finding R7 is covered by the placed density of the strips beside the CGT block, which the floorplan check now bounds at 80%, and by the global-route congestion map. The strips run from the core's south edge to the top of the banks (123.1 um).

============ ============ =========================
Strip        Width        Placed density (5_place)
============ ============ =========================
west         10.0 um      14.0%
east         79.5 um      53.6%
============ ============ =========================

At the first global route 32 gcell edges exceeded the capacity derated by the 25% layer adjustment, none the real one. They peaked in the tile from x 95 to 127 um in the north band (13 edges), where the line data fans out from the north pins to the predecoders and lane multiplexers, and in the south-east near ``u_itt.u_slot0`` (10 edges). After repair 6 edges remained, spread over the core, and the detailed route ended with no marker. The map stands in build/cpf/reports/congestion_map.txt.

8. Not checked
==============

These points were not checked, or rest on estimates.

- The paths above are the flow's, on its own extraction, and its worst setup slack reads 22.5 ps below the sign-off's. The sign-off's own reports were not broken down by class.
- The hold buffers were not traced to the paths they serve.
- The congestion map counts only the gcell edges over the derated capacity. No map of every edge's usage was written.
- Slack through the macros rests on their typical-only views, so the CGT read and the macro rows above are estimates. Power and IR drop are estimates too, and pessimistic: the locked limits add the specification's full-activity macro powers (18.0 mW for the eight) to the 22.6 mW that the macros' Liberty views give on the workload.
