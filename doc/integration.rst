==================================================
Call-Target Prefill Engine: Integration Notes
==================================================

1. Block
========

``cpf`` is one flat hardened block with eight SRAM macros, placed in each core between the fetch unit and the branch predictor. Its ports and registers are specified in the Interface Specification, and its implementation in the Design Specification. These notes cover release 2.2, the 900 MHz grade of revision 2 of the block with the control bit ``CTRL.WALK_IND`` (section 10). It keeps the outline, floorplan, pins and power grid of release 1.5, which builds revision 2 from the design's own sources as a new layout at full layers, and runs the core clock at 10/9 ns. Release 2.2 holds ``line_ready`` and the APB response at 0 in their domain's reset, starts no transfer in an APB reset and answers an access whose setup phase ends in that reset (Interface Specification, sections 3.4, 3.5, 7.1 and 7.3), on a new layout. Its sign-off run is r27 and its release run r28. Releases 2.1 and 2.1.1 (runs r24 to r26) and 2.0 (runs r22 and r23) have the same pins and timing budgets with another netlist. Release 1.5 (runs r20 and r21) is the same block at 1.25 ns.

The RTL was frozen at commit 2f06064, and release 1.1 changed its recorder (Design Specification, section 3.1). Release 1.2 kept that function, testbench and outline and recovered cell area, hold buffers and clock skew (Design Specification, sections 7.1, 8.1, 8.2 and 9.1). Release 1.3 kept them too, added spare cells for metal-only fixes (section 9), kept the hold delay cells to hold repair and buffered every input port at its pin. It was signed off in run r14 and released in run r15. Releases 1.4 and 1.4.1 made revision 2 as a metal-only change of the release 1.3 layout (runs r16 to r18). Every measured figure in these notes names the run that gave it. Until runs r20 and r21 are recorded, the figures of the layout are those of release 1.3, whose cells, placement and clock tree releases 1.4 and 1.4.1 kept.

The size of the release 1.3 layout is given below (run r14). Release 1.5 keeps its die, core, pins and power grid. The outline was fixed at RTL freeze (Design Specification, section 7.1), and the die area is held to at most 29,200 um2 from then on.

===================== ======================================================
Figure                Release 1.3 (r14)
===================== ======================================================
Die                   190.35 x 153.36 um, 29,192 um2
Core                  186.03 x 149.04 um, 27,726 um2, 2.16 um inside the die
Placed standard cells 51,838, of them 935 spare and tie cells (43,492 at synthesis)
SRAM macros           8, 8,190.7 um2
Utilization           52.2% at the floorplan with the spares, 54.7% placed
Signal routing        M2 to M7, none on M8 and M9
Power grid            M1 and M2 rails, M5 to M9 straps, pins on M9
===================== ======================================================

The block has one build parameter, given below. The ID register reports its value.

=========== ========= ============ ==========================================
Parameter   Planned   Legal range  Set by the first synthesis
=========== ========= ============ ==========================================
``LANES``   4         3 to 6       6
=========== ========= ============ ==========================================

The first synthesis at ``LANES`` = 4 gave 32,608 cells, and its layout held 41,608 placed cells, 1.28 times the synthesized count (run r01). At that ratio 5 lanes (36,084 cells at synthesis) would place about 46,000 cells and 6 lanes (39,967) about 51,000, so ``LANES`` is set to 6, the value nearest the planned 50,000 cells. Run r14 placed 51,838 cells at 6 lanes, with the recorder of release 1.1, the smaller gates of release 1.2 and the 935 spare and tie cells of release 1.3.

2. Pins
=======

Signal pins are placed in bit order on the edges below, bit 0 at the west end of the north and south edges and at the north end of the east and west edges. Pins on the north and south edges are on M5 (0.024 x 0.084 um), and pins on the east and west edges on M4 (0.084 x 0.024 um). On the east, south and west edges the ports of an interface follow in the order of their names, so ``btb_ready`` and ``ind_ready`` lie among the payload bits of their ports. Each edge keeps a twentieth of its length free at both ends.

The pin groups are listed below as placed in run r14, as in release 1.0 and in every release since, each edge in the order in which its pins are placed. The span runs along the edge from the die's lower-left corner and gives the centres of the first and last pins. The LEF abstract gives every pin's shape and place.

======= ===== ================================================================ ===== ===== =======================
Edge    Layer Pins                                                             Count Dir   Span (um)
======= ===== ================================================================ ===== ===== =======================
north   M5    ``line_addr[41:0]``                                              42    in    9.708 to 22.140
north   M5    ``line_offset[4:0]``, ``line_carry``, ``line_valid``             7     in    22.428 to 24.252
north   M5    ``line_ready``                                                   1     out   24.588
north   M5    ``line_data[230:0]``                                             231   in    24.876 to 94.764
north   M5    ``clk``, ``rst_n``                                               2     in    95.052, 95.340
north   M5    ``line_data[511:231]``                                           281   in    95.628 to 180.684
east    M4    ``look_target[47:0]``, ``look_valid``                            49    in    145.404 to 119.196
east    M4    ``btb_conf``, ``btb_far``, ``btb_link``, ``btb_parity``,         52    out   118.668 to 90.828
              ``btb_pc``
east    M4    ``btb_ready``                                                    1     in    90.300
east    M4    ``btb_target``, ``btb_valid``, ``btb_walk``                      49    out   89.772 to 63.564
east    M4    ``ind_call``, ``ind_conf``, ``ind_parity``, ``ind_pc``           51    out   63.036 to 35.772
east    M4    ``ind_ready``                                                    1     in    35.196
east    M4    ``ind_rvc``, ``ind_slot``, ``ind_target``, ``ind_valid``         50    out   34.668 to 7.932
south   M5    ``redir_kind``, ``redir_mispredict``, ``redir_parity``,          101   in    10.380 to 180.012
              ``redir_pc``, ``redir_rvc``, ``redir_target``, ``redir_valid``
west    M4    ``paddr[11:0]``                                                  12    in    145.020 to 130.428
west    M4    ``pclk``, ``penable``                                            2     in    129.084, 127.740
west    M4    ``prdata[31:0]``, ``pready``                                     33    out   126.444 to 83.964
west    M4    ``presetn``, ``psel``                                            2     in    82.620, 81.324
west    M4    ``pslverr``                                                      1     out   79.980
west    M4    ``pstrb[3:0]``, ``pwdata[31:0]``, ``pwrite``                     37    in    78.636 to 30.876
west    M4    ``scan_en``, ``scan_in[7:0]``                                    9     in    29.580 to 18.924
west    M4    ``scan_out[7:0]``                                                8     out   17.628 to 8.316
======= ===== ================================================================ ===== ===== =======================

The block has 1,022 signal pins: 564 on the north edge, 253 on the east, 101 on the south and 104 on the west. The pin pitch is 0.288 to 0.336 um on the north edge, 0.528 to 0.576 um on the east, 1.680 to 1.728 um on the south and 1.296 to 1.344 um on the west. The supply pins are described in section 6.2.

3. Clocks
=========

The block expects the clocks below.

=========== ============ ============================ =====================================================================
Clock       ``func``     ``shift``, ``capture``       Relation
=========== ============ ============================ =====================================================================
``clk``     10/9 ns      10 ns                        core clock of the fetch unit and predictor
``pclk``    10 ns        10 ns                        asynchronous to ``clk`` in ``func``, in phase with it in the test modes
=========== ============ ============================ =====================================================================

The ``clk`` insertion delay inside the block must stay within 350 ps at SS, so that the clock tree of the chip can balance the block against the fetch unit and the predictor. The ``pclk`` tree is built to the ``clk`` insertion delay within 30 ps, because the test modes time the two clocks against each other. The insertion delays of the release 2.2 layout (run r27) are given below, as late arrivals with the 5% derate, from the clock pin of the block to the clock pins of its registers and macros, at SS and at FF, on the flow's extraction.

================================== ================= ================= ============
Quantity                           SS (r27)          FF (r27)          Limit
================================== ================= ================= ============
``clk``, latest sink               244.6 ps          163.7 ps          350 ps at SS
``clk``, mean over 8,487 registers 233.9 ps          151.2 ps
``clk``, registers                 226.0 to 244.6 ps 144.8 to 163.7 ps
``clk``, 1,299 port registers      229.4 to 243.4 ps 145.4 to 157.2 ps
``clk``, the ten macro clock pins  182.6 to 209.2 ps 112.5 to 138.5 ps
``pclk``, mean over 65 registers   230.3 ps          148.9 ps
``pclk`` mean less ``clk`` mean    -3.7 ps           -2.2 ps           within 30 ps
================================== ================= ================= ============

The registers spread over 18.7 ps at SS, within the block's own limit of 25 ps, and the port registers over 14.0 ps. To balance the block, the tree above should deliver ``clk`` to the pin 233.9 ps earlier than to the registers of the fetch unit and the predictor at SS, and 151.2 ps earlier at FF. The macro clock pins are clocked 24.7 to 51.3 ps ahead of the register mean at SS, and the sign-off timing meets the macros' setup and hold at every corner (Design Specification, section 8).

The port budgets of section 5 count from the mean clock arrival at the registers inside the block, taken by the sign-off timing as the midpoint of the early and late arrivals. The sign-off command found the port registers within 8.2 ps of that mean at SS and 5.4 ps at FF in run r27 (7.9 and 6.6 ps in run r24).

4. Resets
=========

``rst_n`` and ``presetn`` are asynchronous and active low, and either may be asserted alone. Each passes through a two-flop synchronizer in its own domain, and both clocks must run while either is low. The minimum lengths below are those of the Interface Specification, section 3.2. A shorter pulse has no specified outcome.

=========== ============================================ ======================
Reset       Minimum low time                             At the nominal clocks
=========== ============================================ ======================
``rst_n``   4 ``pclk`` periods and 4 ``clk`` periods     45 ns
``presetn`` 4 ``pclk`` periods and 4 ``clk`` periods     45 ns
=========== ============================================ ======================

At power-up both resets are asserted with both clocks running and are released in any order after their minimum length. After a core reset the core clears its eight macros in 256 cycles and takes the configuration from the APB domain, and ``line_ready`` rises no earlier than 257 ``clk`` cycles after the synchronized core reset ends (edge R of the Interface Specification, section 3.5). The lookahead and redirect inputs have no ready signal, and the engine ignores them until ``line_ready`` is high. What a reset of one domain does alone is specified in sections 3.3, 3.4 and 7.4 of the Interface Specification.

In ``func`` each reset pin is bounded to its synchronizer by a maximum delay of one core period (10/9 ns), and hold is not checked because the synchronizer resolves an arrival at any time. In run r14, on the release 1.3 layout, the flow's timing met that bound with 1,094.8 ps to spare at SS. In the test modes the tester drives both resets as timed inputs (section 5.1).

5. Port Timing
==============

5.1 Budgets assumed of the neighbours
-------------------------------------

Port delays are budgets outside the block, counted from the mean clock arrival at the registers inside the block (section 3). The maximum delays in ``func`` mode are listed below. The minimum delay is 0 on every port, and the block meets hold against it.

=================== ======================================================= ======= ======== ========== ==========
Interface           Ports                                                   Edge    Clock    Input      Output
=================== ======================================================= ======= ======== ========== ==========
line input          ``line_valid``, ``line_data``, ``line_addr``,           north   ``clk``  560 ps     560 ps
                    ``line_offset``, ``line_carry``, ``line_ready``
lookahead           ``look_valid``, ``look_target``                         east    ``clk``  625 ps
redirect            ``redir_*``                                             south   ``clk``  675 ps
BTB insert          ``btb_*``                                               east    ``clk``  500 ps     500 ps
indirect insert     ``ind_*``                                               east    ``clk``  500 ps     500 ps
APB                 ``paddr``, ``psel``, ``penable``, ``pwrite``,           west    ``pclk`` 4 ns       4 ns
                    ``pwdata``, ``pstrb``, ``prdata``, ``pready``,
                    ``pslverr``
scan                ``scan_en``, ``scan_out``, ``scan_in`` into ``clk``     west    ``clk``  444 ps     444 ps
                    registers
scan                ``scan_in`` into ``pclk`` registers                     west    ``pclk`` 4 ns
=================== ======================================================= ======= ======== ========== ==========

In ``func`` each scan input is timed against the clock of the register that it feeds, at 40% of that clock's period, and ``scan_en`` and ``scan_out`` take 40% of the ``clk`` period. The clocks have no common period in ``func``, so the chain steps between them are bounded inside the block as crossings (Design Specification, section 5), and no scan budget depends on their ratio. In the ``shift`` and ``capture`` modes every port, ``rst_n`` and ``presetn`` included, takes 40% of the 10 ns period each way. ``rst_n`` and ``presetn`` are asynchronous in ``func`` (section 4).

Every input, the clocks included, is assumed to be driven by ``BUFx2_ASAP7_75t_R``, and every output is assumed to drive 5 fF. A neighbour that drives more weakly or loads an output more heavily must have the timing of the block checked again with its own figures.

5.2 What the block guarantees
-----------------------------

The side of each budget inside the block is given below for the layout of release 2.2 at a core period of 10/9 ns, as ``make check-views`` timed it in run r28 on the extracted routed layout in ``func`` mode. Setup is at SS and hold at FF, the worst corners for each. The latest input is the budget plus the setup slack, the latest time after the mean clock arrival at which an input can still change. The latest output is the time after the mean clock arrival by which an output is valid at its pin, which is the period less the setup uncertainty, the budget and the slack.

=================== ========== ================ =============== ================ ===============
Interface           Budget     Setup slack, SS  Latest input    Latest output    Hold slack, FF
=================== ========== ================ =============== ================ ===============
line inputs         560 ps     96.8 ps          656.8 ps                         18.4 ps
``line_ready``      560 ps     100.7 ps                         410.4 ps         146.1 ps
lookahead           625 ps     162.8 ps         787.8 ps                         20.0 ps
redirect            675 ps     167.6 ps         842.6 ps                         20.5 ps
``btb_ready``       500 ps     116.9 ps         616.9 ps                         24.6 ps
``ind_ready``       500 ps     103.7 ps         603.7 ps                         24.6 ps
BTB outputs         500 ps     317.6 ps                         253.5 ps         58.5 ps
indirect outputs    500 ps     294.3 ps                         276.8 ps         58.6 ps
APB inputs          4 ns       4,893.9 ps       8,893.9 ps                       3.2 ps
APB outputs         4 ns       5,262.5 ps                       437.5 ps         66.9 ps
scan inputs         444 ps     402.5 ps         847.0 ps                         19.7 ps
scan outputs        444 ps     239.3 ps                         387.4 ps         78.0 ps
=================== ========== ================ =============== ================ ===============

An input may change as early as its hold slack before the mean clock arrival, and an output keeps its value for at least its hold slack after it. The APB inputs have the least hold margin, 3.2 ps at FF, and the ``clk`` inputs have 18.4 ps (line inputs) to 24.6 ps, so a neighbour whose launching registers are clocked more than its interface's margin ahead of the mean arrival in the block must delay its outputs by the difference. ``line_ready`` is the register of section 3.5 of the Interface Specification gated with the synchronized core reset, and its latest path starts at that reset's synchronizer. ``btb_ready`` and ``ind_ready`` are not registered at the pins. They reach the skid buffer, the filter stage and the queue's dequeue in the same cycle (Interface Specification, section 6.6).

Apart from the ready inputs and ``scan_en``, every input that the logic reads passes an input buffer at its pin and ends in a register on its own edge, and the input bits listed in section 2.2 of the Interface Specification are read by nothing (27 bits). Every output is driven through an output buffer from a register, or from a register and one gate where a payload is held at 0 while its valid is 0 or where ``line_ready`` and the APB response are held at 0 in their domain's reset. No output depends on an input in the same cycle.

6. Power and IR Drop
====================

6.1 Power
---------

The sign-off power of the release 2.2 layout at 10/9 ns is 57.22 mW on the sustained workload (run r27), against 57.65 mW for release 2.1 (run r24), 57.24 mW for release 2.0 (run r22) and 52.84 mW for release 1.5 at 1.25 ns (run r20). The breakdown of the release 1.3 layout (run r14) below comes from the sustained workload on the routed netlist at TT and 0.7 V, with ``clk`` at 1.25 ns and ``pclk`` at 10 ns over 15,045 core cycles. It is broken down below.

=================== ===========
Part                Power (r14)
=================== ===========
SRAM macros         40.6 mW
Sequential cells    6.3 mW
Combinational cells 3.3 mW
Clock tree          2.6 mW
**Total**           **52.7 mW**
=================== ===========

The total is 75.3 mA on each rail, and leakage is 1.1 mW of it. The spare and tie cells only leak, since their inputs are tied, 1.16 uW at TT in run r14. The figure is an estimate, and a pessimistic one. The macros have typical views only, and the sign-off adds their full-activity powers of the Design Specification, section 7.4 (18.0 mW for the eight), to the 22.6 mW that their Liberty views give on the workload. The activity comes from a simulation without cell delays, so glitch power is left out.

6.2 Supply pins and bumps
-------------------------

The supply pins are M9 straps, 1.6 um wide, that run north to south from y = 2.151 um to y = 151.209 um. VDD has 16 straps at x = 5.16 to 185.16 um and VSS has 15 at x = 11.16 to 179.16 um, each rail on a 12 um pitch. The chip's grid or bumps connect to these straps.

The IR drop of section 6.3 assumes the bump pattern below (``flow/bumps.tcl``, with the source points in ``signoff/cpf_sources.toml``). The bumps lie on a 50 um pitch for each rail, with 16 um pads, on a lattice centred on the die. The rails alternate along a row and shift by one place from row to row, so that each rail's bumps are a full pitch apart along a row and the two rails interleave.

========== ===================================== =====================================
Row, y     VDD bumps, x                          VSS bumps, x
========== ===================================== =====================================
26.68 um   20.175, 70.175, 120.175, 170.175 um   45.175, 95.175, 145.175 um
76.68 um   45.175, 95.175, 145.175 um            20.175, 70.175, 120.175, 170.175 um
126.68 um  20.175, 70.175, 120.175, 170.175 um   45.175, 95.175, 145.175 um
========== ===================================== =====================================

This gives 11 VDD and 10 VSS bumps on the die. Each bump is modelled as ideal supply points where its pad lies over M9 straps of its own rail, up to four points along each such strap a quarter pad apart, and not as whole straps. That makes 93 points on VDD and 58 on VSS. A level above that feeds the block otherwise, or with other bumps, must compute the block's drop again with its own sources.

6.3 Static IR drop
------------------

The chip allows a static drop of 3% on each rail, and the drops of the levels add. The block's own drop, from the bump pads to its cells, is planned within 2% of the supply, which leaves 1% to the levels above, and sign-off holds the block to 3%. The static drop of the release 1.3 layout (run r14), with the bumps of section 6.2 and the currents of section 6.1, is given below.

==== ================ =================================================== ==============
Rail Worst drop (r14) Where                                               Share of 0.7 V
==== ================ =================================================== ==============
VDD  7.77 mV          indirect filter macro (160.0, 70.9 um)              1.11%
VSS  9.46 mV          BTB filter macro (160.0, 108.2 um)                  1.35%
==== ================ =================================================== ==============

In run r27, on the release 2.2 layout at 10/9 ns, the drops are 1.26% on VDD and 1.51% on VSS, against 1.24% and 1.50% for release 2.1 in run r24. In run r14 the worse rail used 1.35% of the 3%, within the 2% planned for the block, and leaves 1.65% to the levels above. The levels above should still plan with their 1%, because the figure of the block rests on estimated macro powers.

7. Test
=======

The block has full scan on eight chains, with the test ports below.

=============== ===== ======= ===============================================================
Port            Dir   Width   Use
=============== ===== ======= ===============================================================
``scan_en``     in    1       1 in ``shift``, 0 in ``func`` and ``capture``
``scan_in``     in    8       chain inputs
``scan_out``    out   8       chain outputs
=============== ===== ======= ===============================================================

The test modes are listed below. In both, the tester drives the two clocks in phase (section 3), and it holds ``rst_n`` and ``presetn`` high while it shifts.

=========== ============= ====================================================================
Mode        ``scan_en``   Use
=========== ============= ====================================================================
shift       1             data shifted through the chains at 100 MHz
capture     0             functional capture on both clocks
=========== ============= ====================================================================

The chains of the release 1.3 layout (run r14) are listed below, as traced in the routed netlist. Chain k runs from ``scan_in[k]`` to ``scan_out[k]``.

======= ===== ============== ====================
Chains  Flops Lockup latches Data at ``scan_out``
======= ===== ============== ====================
0, 1    1,064 0              as shifted in
2, 3    1,063 0              inverted
4, 5    1,063 5              inverted
6, 7    1,063 0              inverted
======= ===== ============== ====================

The scan flops, 8,506 in run r14, are stitched by location after placement and again by clock leaf after the clock tree (Design Specification, section 9.1). The kit's scan flip-flop has an inverted output only, so data inverts at every flop, and a chain with an odd number of flops inverts its data. Each chain step between a ``pclk`` register and a ``clk`` register passes through a lockup latch on the launching register's clock, 10 in all in run r14. Every chain ends on a ``clk`` register that is no synchronizer's first stage, because ``scan_out`` is timed against ``clk``. Every clock gate passes the clock while ``scan_en`` is 1. In the RTL ``scan_out`` is tied to 0, and the chains exist only in the netlist after scan insertion.

In run r14 ``scan_en`` reached its 8,539 pins through a buffer tree of four levels. Each mode fixes ``scan_en`` by case analysis, so its change between shift and capture is not part of the sign-off timing. Timed as a 40% input at 10 ns, it reached the last pin about 450 ps after the port at SS in run r05, and the tester must let it settle before the next clock edge. The shift simulation of run r14 passed 4,464 cycles at 10 ns through every chain of the routed netlist.

8. Views
========

Release 2.2 is handed over as the views below, built from its own layout with the core clock at 10/9 ns. ``make views`` builds them from the final database into ``build/cpf/views``, and the GDS into ``build/cpf``. ``make release`` builds them in the release run, with the view check of section 8.2, which is run r28 for release 2.2, run r26 for release 2.1.1, run r23 for release 2.0 and run r21 for release 1.5. The SDC views carry the scan constraints of section 5.1, and the transfer word's exceptions cover WALK_IND, so they name no register of its own.

================ ================================================ ====================== ==============================================
View             File                                             Corner or mode         Content
================ ================================================ ====================== ==============================================
GDS              ``cpf.gds``                                                             layout with the cell layouts merged
LEF abstract     ``cpf.lef``                                                             outline, pins, supply straps and blockages
Liberty          ``cpf_ss.lib``, ``cpf_ff.lib``                   SS, FF                 port timing of the block in ``func``
Netlist          ``cpf.v``                                                               routed netlist with scan
Parasitics       ``cpf_ss.spef``, ``cpf_ff.spef``                 SS, FF                 extracted wires of the routed database
Constraints      ``cpf_func.sdc``, ``cpf_shift.sdc``,             ``func``, ``shift``,   clocks, port budgets and exceptions
                 ``cpf_capture.sdc``                              ``capture``
================ ================================================ ====================== ==============================================

The LEF abstract has the signal pins of section 2 on M5 (north and south) and M4 (east and west), and the VDD and VSS straps of section 6.2 as pins on M9. It blocks M1 to M8 over the whole outline, so the level above routes nothing over the block, reaches its signal pins from the edge and joins its supplies on M9. Each Liberty abstract is written by the router's timer in a session of its own, with only its corner loaded, from the routed database, that corner's SPEF and the ``func`` constraints without the input driver of section 5.1, which the level above supplies with its own cells. The timer is set to time each input of a gate alone, as the sign-off timer does (tools/README.rst, section 7). By default it times two inputs of one gate that carry one signal as switching together, and in release 2.1 that made the SS abstract ask 12.7 ps more hold of the line inputs than the layout needs. The arcs through the SRAM macros rest on their typical-only views and are estimates. Both SPEF files hold the same figures, because the kit has one set of extraction rules. The SRAM macros are empty cells in the GDS, as black boxes whose pins the LEF gives, because the kit ships no layout for them. The chip's GDS merge must supply their layouts.

The abstracts are written in ``func`` mode. The table below gives what they time at each port.

==================================== ================================================== ====================================
Ports                                Arcs in the abstract                               Timed at chip level by
==================================== ================================================== ====================================
line, lookahead, redirect, ready     setup and hold to ``clk``                          the abstract
and APB inputs                       (APB inputs to ``pclk``)
``line_ready``, BTB, indirect and    clock-to-output from ``clk``                       the abstract
APB outputs                          (APB outputs from ``pclk``)
``scan_in``                          setup and hold to the clock of the register that   the abstract in ``func``
                                     each feeds
``scan_out``                         clock-to-output from ``clk``                       the abstract in ``func``
``rst_n``, ``presetn``               setup to ``clk`` and ``pclk`` at the               the abstract, or the block's bound
                                     synchronizer's first stage, no hold                of one core period (section 4)
``scan_en``                          none, held at 0 by case analysis                   the netlist and SPEF views with
                                                                                        ``cpf_shift.sdc`` and ``cpf_capture.sdc``
==================================== ================================================== ====================================

The abstracts leave ``scan_en`` untimed, and they hold no shift or capture timing, since the clocks run at the scan rate in those modes and each mode fixes ``scan_en``. A chip team times the scan ports in ``shift`` and ``capture`` flat, with the block's netlist and SPEF and the SDC view of each mode, as the block itself is timed (section 7). The abstract's setup arc of each reset counts from the block's clock pin, so it asks the reset to meet the synchronizer like any clocked input. The block's own constraint bounds each reset from its pin to one core period with no hold check, which a chip team can apply instead on the netlist.

8.1 Timing at chip level
------------------------

A chip-level team times the block with its Liberty abstracts and its LEF, one abstract for each corner. Each arc of an abstract counts from the block's ``clk`` or ``pclk`` pin, so the chip's own constraints and clock tree time every path that crosses the block's pins, and the tree's latency into the block is already inside the arcs. The SDC views are not read at chip level. They carry the port budgets of section 5.1 as input and output delays referred to a register inside the block (``-reference_pin``), as the block was timed, and that register exists only in the block's netlist. They serve the block's own timing: a retiming of the netlist and SPEF views at the block level, an ECO of the block, and the check of the views below. A flat timing run of the chip with the block's netlist and SPEF uses the chip's constraints alone.

8.2 View check
--------------

``make check-views`` reads the LEF and the Liberty abstract of each corner into the timer, with the block as one cell in a small wrapper, the same input drivers, output loads and port budgets, and the same 5% derate, since the abstract's clock-to-output arcs do not hold it. The wrapper's clock runs from its port through the same driver to the block's ``clk`` pin, and each budget is moved by the clock arrival of the register that the flat timing refers it to. The check then compares each port group's worst setup and hold slack with that of the flat routed layout, which the sign-off timer times on the same SPEF. The groups are the line inputs, ``line_ready``, the lookahead and redirect inputs, the BTB and indirect outputs, each ready input, the APB inputs and outputs, each reset, the scan inputs and the scan outputs. Every group must agree within 2 ps at each corner, which covers the table interpolation of the abstract. A check that neither side times, such as a reset's hold, is shown as untimed, and a check that one side alone times fails. The flat timing lifts the resets' crossing bound for setup, because the abstract times them as clocked inputs. The check also holds the netlist, the GDS, the LEF and both Liberty abstracts to the withdrawn macro.

The table below gives run r28's check of the release 2.2 views, as the abstract's slack less the layout's for each group.

=========== ================ ================ ================ ================
Group       Setup diff, SS   Hold diff, SS    Setup diff, FF   Hold diff, FF
=========== ================ ================ ================ ================
line_in     +0.08 ps         +0.03 ps         +0.08 ps         -0.06 ps
line_ready  -0.35 ps         -0.39 ps         -0.36 ps         -0.20 ps
look        -0.07 ps         +0.09 ps         +0.03 ps         +0.03 ps
redir       -0.06 ps         -0.03 ps         -0.01 ps         -0.05 ps
btb_out     -0.22 ps         +0.03 ps         -0.19 ps         -0.01 ps
btb_ready   -0.08 ps         +0.00 ps         -0.04 ps         -0.02 ps
ind_out     -0.25 ps         +0.05 ps         -0.24 ps         -0.03 ps
ind_ready   -0.26 ps         +0.17 ps         -0.08 ps         +0.17 ps
apb_in      -0.20 ps         -0.03 ps         -0.26 ps         +0.01 ps
apb_out     -0.69 ps         -0.20 ps         -0.20 ps         -0.15 ps
rst_n       -0.04 ps         untimed          +0.04 ps         untimed
presetn     -0.05 ps         untimed          -0.05 ps         untimed
scan_in     -0.09 ps         -0.11 ps         -0.04 ps         -0.06 ps
scan_out    -0.37 ps         -0.12 ps         -0.26 ps         -0.03 ps
=========== ================ ================ ================ ================

``make test-check-views`` shows the check failing on three bad inputs: the SS abstract without the arc from ``clk`` to ``line_ready``, the SS abstract with the hold of ``btb_ready`` raised by 3 ps, each on that group alone, and a LEF with VSS on M8 and M3 open.

Up to release 2.1 the ready inputs could read up to 20 ps worse in the abstract, because the router's timer had timed some gates on their wide fanouts apart from the sign-off timer (the hold of ``btb_ready`` 17.6 ps worse at SS in run r07). In run r25 the line inputs' hold at SS read 12.7 ps worse, where the input buffer of ``line_addr[38]`` drives two pins of one AO32x1 and the router's timer took them as switching together. With each gate input timed alone every group agreed within 0.68 ps on the same layout (run r26), and the allowance was taken out. On the release 2.2 layout every group agrees within 0.69 ps (run r28). In run r12 the abstract read the setup of the lookahead inputs 2.20 ps worse than the layout at FF. Timing repair had buffered ``look_valid`` about 60 um from its pin, and a Liberty pin cannot model the resistive port net that was left (1.18 kOhm and 9.41 fF). Since release 1.3 every input port is buffered at its pin.

9. Spare Cells
==============

The block carries spare cells in its base layers, so that a functional fix after tape-out can be made in the metal layers alone. They stand in 85 clusters spread over the whole core, each of ten spare cells on one tie-low cell, and every point of the standard-cell rows lies within 20 um of a whole cluster (Design Specification, section 7.5, gives the plan and its derivation). The types and counts are listed below.

=============== ======== ============= ==================================================
Cell            In all   Per cluster   Use
=============== ======== ============= ==================================================
INVx2           170      2             inversion, the multiplexer's select
NAND2x1         85       1             inverting gate
NOR2x1          85       1             inverting gate
AND2x2          85       1             non-inverting gate
OR2x2           85       1             non-inverting gate
AO22x1          85       1             2:1 multiplexer, with one inverter on its select
XOR2x1          85       1             compare or parity
BUFx4           85       1             long or heavily loaded net
DFFHQNx1        85       1             state bit, outside the scan chains
TIELOx1         85       1             holds the cluster's spare inputs at 0
=============== ======== ============= ==================================================

All are LVT. Every spare input is tied to its cluster's tie net and every output is open, so an unused spare does not switch. The unused spare flip-flops have their clock pins tied low and are not on the clock tree or in the scan chains. The spares are fixed and marked dont_touch, so the block's own repairs never size, move or remove them.

Release 1.5 synthesizes the logic that revision 2 took from spares in releases 1.4 and 1.4.1, so every spare of its layout is free. A metal-only fix uses the signal layers M1 to M7 and leaves M8 and M9, which carry the supplies, as they are. It takes each spare input that it needs off the cluster's tie net and wires it, and the spare's output, on M1 to M7. A spare flip-flop's clock pin must be joined to a nearby leaf net of the ``clk`` tree, and a fix that adds such a flip-flop adds a state bit that no scan chain reaches. The cells, their places and the filler stay as they are, which the sign-off command's frozen check of the base layers can confirm against the released layout.

Every spare is named with the prefix ``spare_``. A cluster is ``spare_cCC_rRR`` (grid column and row) or ``spare_aNN`` (added at the macros' edges), its cells end in ``_01`` to ``_10`` in the order of the table above, its tie cell in ``_tie``, and its tie net is the cluster's name with ``_low``. ``make spare-report SPARE_NETS="NET ..."`` lists the clusters by region and, for each net named, the nearest spare of each type with its Manhattan distance from the net's driver.

10. Revisions
=============

Release 1.3 is revision 1 of the block. Revision 2 adds one control bit, ``CTRL.WALK_IND``, which when cleared keeps the walker from offering indirect targets. Releases 1.4 and 1.4.1 made it as a metal-only change of the release 1.3 layout, by rewiring 28 spare cells in M1 to M7 and V1 to V6 (run r16). Release 1.5 builds revision 2 from its own sources as a new layout at full layers, on the floorplan of release 1.4.1. Its ports, pins, outline, power grid, timing budgets and test modes are those of release 1.3, and its 85 spare clusters are kept for revisions of release 1.5. Release 2.2 keeps revision 2, its ID and its register map, and changes only what the ports do at the edges of each reset (Interface Specification, sections 3.4, 3.5, 7.1 and 7.3).

10.1 Masks
----------

The masks of the revisions are listed below.

=================================================== ============================ ============================
Layers                                              Releases 1.4 and 1.4.1       Release 1.5
=================================================== ============================ ============================
M1 to M7, V1 to V6                                  new masks                    new masks
every base layer below M1, V0 included              reused from release 1.3      new masks
V7, M8, V8, M9                                      reused from release 1.3      new masks
V9, Pad                                             reused, no shapes            no shapes
=================================================== ============================ ============================

The metal-only releases showed the reuse by comparing their GDS with that of release 1.3 on every layer but M1 to M7 and V1 to V6, and by the sign-off command's frozen check of their own level (run r18). Release 1.5 has a single level and no frozen layers.

10.2 Registers
--------------

The registers of revision 2 differ from those of release 1.3 in the ID revision, in WALK_IND at CTRL bit 5 and in the CTRL reset value, as the Interface Specification lists in section 7.6. While the core's copy of WALK_IND is 0, the walker leaves records of indirect kinds out of its walks and the indirect port receives no walker candidate. With the bit at 1 the block behaves at every port and counter as release 1.3.

Software written for release 1.3 that writes CTRL byte 0 with bit 5 at 0 clears WALK_IND on revision 2, so it must set the bit to keep indirect walks (0x13F where it wrote 0x11F). ``pwdata[5]`` is read in revision 2 and not in revision 1.

11. Known Limitations
=====================

The limits below are known and accepted.

* The recorder merges 94.48% of the site bundles in the sustained workload (run r14, ``record_rate_pct``), above the floor of 85% that the Design Specification sets (section 10.2). In the dense run, with about 3.4 times the sites, it merges 61.54% (``dense_record_rate_pct``), for which no floor is set. A bundle that finds four bundles waiting is dropped and counted in DROP_BUNDLE. The scanner's BTB inserts and the line rate of 100% are not affected, but the walker finds fewer records of a callee's region.
* The SRAM macros have typical-only timing views, which the constraints derate by 10% each way. Slack on every path through a macro, hold at the macro inputs, the macro arcs of both Liberty abstracts, the power and the IR drop are therefore estimates.
* The clock tree's non-default rule gives double spacing only, on the 109 trunk nets on M5 to M7 in run r14, with the default width. The width tables of these layers have no double width, and the next width is five times the least.
