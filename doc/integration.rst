==================================================
Call-Target Prefill Engine: Integration Notes
==================================================

1. Block
========

``cpf`` is one flat hardened block with eight SRAM macros, placed in each core between the fetch unit and the branch predictor. It is delivered as GDS, a LEF abstract, a Liberty abstract for each corner, the netlist, the SPEF and the SDC of each mode. Its ports and registers are specified in the Interface Specification, and its implementation in the Design Specification. The outline is set from the synthesized netlist (Design Specification, section 7.1). At RTL freeze, with ``LANES`` = 6, it is a core of 186.03 x 149.04 um (27,726 um2) inside a die of 29,192 um2.

The block has one build parameter, given below. The ID register reports its value.

=========== ========= ============ ==========================================
Parameter   Planned   Legal range  Set by the first synthesis
=========== ========= ============ ==========================================
``LANES``   4         3 to 6       6
=========== ========= ============ ==========================================

The first synthesis at ``LANES`` = 4 gave 32,608 cells and its layout about 41,000 placed cells, 1.26 times the synthesized count. At that ratio 5 lanes (36,084 synthesized) would give about 45,500 placed cells and 6 lanes (39,967) about 50,300, so ``LANES`` is set to 6, the value nearest the planned 50,000 cells.

2. Clocks and Resets
====================

The block expects the clocks below. Both must run during any reset.

=========== ============ ============================ ==========================================
Clock       ``func``     ``shift``, ``capture``       Relation
=========== ============ ============================ ==========================================
``clk``     1.25 ns      10 ns                        core clock of the fetch unit and predictor
``pclk``    10 ns        10 ns                        asynchronous to ``clk`` in ``func``, in phase with it in the test modes
=========== ============ ============================ ==========================================

The ``clk`` insertion delay inside the block is at most 350 ps at SS, planned at 300 ps, to match the fetch unit and the predictor. The ``pclk`` tree is built to the ``clk`` insertion delay within 30 ps.

``rst_n`` and ``presetn`` are asynchronous and active low, and either may be asserted alone. Each must stay low for its minimum length given in the Interface Specification, section 3.2, which is 45 ns at the nominal clocks. A shorter pulse has no specified outcome. After a core reset ``line_ready`` stays low while the tables are cleared and the configuration is reloaded, for at least 257 cycles after the reset ends (Interface Specification, section 3.5). The lookahead and redirect inputs have no ready signal, and the engine ignores them until ``line_ready`` is high.

3. Ports
========

Port delays are budgets outside the block, counted from the mean clock arrival at the block's port registers. The maximum delays in ``func`` mode are listed below. The minimum delay is 0 on every port, and the block meets hold against it.

.. list-table::
   :header-rows: 1
   :widths: 18 40 10 8 12 12

   * - Interface
     - Ports
     - Edge
     - Clock
     - Input
     - Output
   * - core clock, reset
     - ``clk``, ``rst_n``
     - north, middle
     -
     - asynchronous
     -
   * - line input
     - ``line_valid``, ``line_data``, ``line_addr``, ``line_offset``, ``line_carry``, ``line_ready``
     - north
     - ``clk``
     - 560 ps
     - 560 ps
   * - lookahead
     - ``look_valid``, ``look_target``
     - east
     - ``clk``
     - 625 ps
     -
   * - redirect
     - ``redir_*``
     - south
     - ``clk``
     - 675 ps
     -
   * - BTB insert
     - ``btb_*``
     - east
     - ``clk``
     - 500 ps
     - 500 ps
   * - indirect insert
     - ``ind_*``
     - east
     - ``clk``
     - 500 ps
     - 500 ps
   * - APB clock, reset
     - ``pclk``, ``presetn``
     - west
     -
     - asynchronous
     -
   * - APB
     - ``paddr``, ``psel``, ``penable``, ``pwrite``, ``pwdata``, ``pstrb``, ``prdata``, ``pready``, ``pslverr``
     - west
     - ``pclk``
     - 4 ns
     - 4 ns
   * - scan
     - ``scan_en``, ``scan_in``, ``scan_out``
     - west
     - ``clk``, ``pclk``
     - 40% of the period
     - 40% of the period

In the ``shift`` and ``capture`` modes every port has 40% of the 10 ns period each way.

Every input, the clocks included, is assumed to be driven by ``BUFx2_ASAP7_75t_R``, and every output is assumed to drive 5 fF. A neighbour that drives more weakly or loads an output more heavily must have the block's timing checked again with its own figures. Every output of the block comes from a register, or from a register and one gate where a payload is held at 0 while its valid is 0. The line, lookahead and redirect inputs end in registers beside their pins, and the ready inputs end in the skid buffer of each insert port.

Pins lie in bit order along their edges, with ``clk`` and ``rst_n`` at the middle of the north edge. The block uses M1 to M7 for signals and M8 and M9 for its power grid. The LEF abstract gives each pin's layer and place.

4. Power
========

The block's power is estimated at 30 mW at TT, about 43 mA on each rail at 0.7 V. The macros take 18 mW of it at the full-activity figures below. Both figures are estimates, and the sign-off figure comes from the sustained workload on the final netlist.

=========================== ======= ============ ============
Macro                       Count   Each         Total
=========================== ======= ============ ============
``fakeram7_64x256``         4       3 mW         12 mW
``fakeram_256x64``          2       2 mW         4 mW
``fakeregfile_128x64``      2       1 mW         2 mW
Total                       8                    18 mW
=========================== ======= ============ ============

The block's supply pins are VDD and VSS straps on M9. Its static IR drop is computed with the source model below.

* Each rail, VDD and VSS, has its own bumps on a 50 um pitch in both directions, so the two rails' bumps are interleaved.
* Each bump is modelled as the points where the M9 straps of its rail cross its pad footprint, a 16 um pad in the block's analysis, and not as whole straps.
* The currents are those of the sustained workload, with each macro at the power above.

At the estimated core of 183 um by 146 um this places about eleven bumps on each rail. The chip allows a static drop of 3% on each rail, and the drops of the levels add. The block's own drop, from the bump footprints to its cells, is planned within 2% of the supply, which leaves 1% to the levels above. Sign-off holds the block to 3%. A level above that feeds the block otherwise, or with other bumps, must compute the block's drop again with its own sources.

5. Test
=======

The block has full scan on eight chains, with the test ports below.

=============== ===== ======= ===============================================================
Port            Dir   Width   Use
=============== ===== ======= ===============================================================
``scan_en``     in    1       1 in ``shift``, 0 in ``func`` and ``capture``
``scan_in``     in    8       chain inputs
``scan_out``    out   8       chain outputs
=============== ===== ======= ===============================================================

The test modes are listed below. In both, the tester drives ``clk`` and ``pclk`` at 10 ns in phase.

=========== ============= ====================================================================
Mode        ``scan_en``   Use
=========== ============= ====================================================================
shift       1             data shifted through the chains at 100 MHz
capture     0             functional capture on both clocks
=========== ============= ====================================================================

The chains are of equal length within 2%. Each chain step between a ``pclk`` register and a ``clk`` register passes through a lockup latch, and every clock gate passes the clock while ``scan_en`` is 1. The kit's scan flip-flop has an inverted output only, so data inverts along a chain. In the RTL ``scan_out`` is tied to 0, and the chains exist only in the netlist after scan insertion.
