=====================================================
Run r16: sign-off of release 1.4, revision 2
=====================================================

``make signoff SIGNOFF_FLAGS=--record`` rebuilt both levels from a fresh clone of commit 2715e62, with the locked limits beside it, on eight threads: release 1.3 from nothing to GDS, then the revision on its routed database (Design Specification, section 7.6). It ran the sign-off command with ``--record`` on each level and every own check. The whole run took 57.5 minutes. The command's last lines were::

  SIGNOFF PASS cpf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF OPEN cpf_eco (not signed off): 28 passed; open: frozen; not applicable: antenna, rebuilt, levels, faults, record

Release 1.3 passed its eleven own steps. The revision passed 13 of its 14 steps. The fourteenth is the sign-off command itself, which counts as failed because it ended OPEN, not PASS, so ``make signoff`` ended with ``signoff: a level failed``. The open item is the frozen check of the layers M1 to M7 and V1 to V6 (section 4). The command wrote the figures of both levels into runs/signoff.csv, which commit 2b02706 took in for the release run r17.

1. Base database
================

The revision starts from the release 1.3 routed database that the stages rebuild from their frozen inputs. The rebuilt DEF equals the released one, as the MD5 sums below show, and the revision's own step ``check-base-def`` compared them.

============================================ ==================================
File                                         MD5
============================================ ==================================
build/cpf/8_eco.def, runs r14 and r15        8dada19ee6d3db664bcf5edb8b8b820a
build/cpf/8_eco.def, run r16 (rebuilt)       8dada19ee6d3db664bcf5edb8b8b820a
build/cpf_eco/9_revision.def, run r16        0a72280ef10e2124c5a04e537189f404
============================================ ==================================

2. The change
=============

The ECO stage took 28 spares, connected 90 of their pins and moved 8 pins of the release 1.3 netlist, two of them onto a cluster's tie-low net (build/cpf_eco/reports/connections.txt lists each one). It destroyed and routed again the wires of the 64 nets whose pins had changed. The detailed router reported no violation and the antenna check none. The sign-off command's frozen check counted 96 nets with changed wiring, the router's neighbours among them, and 0 cells added, removed, moved or resized. Equivalence of the final netlist with the patched RTL's synthesized netlist passed, with the three spare flip-flops matched to the RTL's registers. So did the RTL check, the crossings with the transfer bit's own entry, and the gate simulation of every run on both netlists.

The spares taken are listed below by type, from ``make revision-spares``. runs/r16_spares.png maps the clusters, with the taken cells in blue.

=========== ======= ======= ======= ===================================================
Type        Total   Taken   Free    Clusters
=========== ======= ======= ======= ===================================================
AND2x2      85      4       81      c00_r03, c00_r04, c02_r02, c03_r04
AO22x1      85      7       78      c00_r02 to c00_r06, c03_r03, c03_r04
BUFx4       85      2       83      c00_r03, c03_r04
DFFHQNx1    85      3       82      c00_r03, c00_r04, c03_r04
INVx2       170     6       164     c00_r03, c00_r04 (two), c03_r04 (two), c03_r05
NOR2x1      85      1       84      c03_r04
OR2x2       85      5       80      c00_r02, c00_r03, c00_r04, c03_r03, c03_r04
NAND2x1     85      0       85
XOR2x1      85      0       85
=========== ======= ======= ======= ===================================================

After the change 76 clusters are untouched, and every row point lies within 55.4 um of one (floorplan check, reported without a bound on a revised layout).

3. Timing of the new cells
==========================

The new flip-flops sit on the nearest ungated register leaf of their clock, which the ECO stage checks. Their clock arrivals on the extracted wires are given below.

================== =============== ===================== =========== ===========
Register           Function        Leaf                  Late, SS    Early, FF
================== =============== ===================== =========== ===========
spare_c00_r03_10   APB copy        clknet_leaf_4_pclk    198.7 ps    114.0 ps
spare_c00_r04_10   transfer bit    clknet_leaf_6_pclk    200.1 ps    114.9 ps
spare_c03_r04_10   core copy       clknet_leaf_119_clk   215.9 ps    115.6 ps
================== =============== ===================== =========== ===========

The first change list took each spare nearest to every cell its nets join and gated each walker record with an AND2 and an OR2 fed from the walker's own kind inverters. Its timing in the ECO stage's report was setup -143.0 ps at SS and hold -9.3 ps at FF. Eleven more lists went through the stage before the recorded one. The table sets the first against the recorded one, as the worst slack through the output of each group of new cells (flow timing, build/cpf_eco/reports/revision_paths.rpt).

================================== ================ ================ ==============================================
New cells                          First list       Run r16          Repair
================================== ================ ================ ==============================================
Walker record 0 (setup, SS)        -37.1 ps         +44.9 ps         AO22 with a spare inverter at the result register
Walker record 1 (setup, SS)        +9.3 ps          +37.8 ps         NOR2 and OR2 in the clusters nearest both ends
Walker record 2 (setup, SS)        -143.0 ps        +49.7 ps         OR2 and AND2 at the AO32 that takes the hit
Walker record 3 (setup, SS)        -92.9 ps         +40.1 ps         as record 0
Core copy into the walker (SS)     -46.9 ps         +51.3 ps         copy placed by the walker gates
APB copy from ``pwdata[5]`` (FF)   -9.3 ps (hold)   +5.5 ps (hold)   spare BUFx4 on the unbuffered port net
Read data bit 5 (setup, SS)        +998.6 ps        +1022.5 ps       AND2 and OR2 in place of an AO22
================================== ================ ================ ==============================================

Two causes set the first list's walker slack. The kind bit came from inverters that were already slow, and the result register's weak QN pins then drove 30 um of wire each. The core copy's spares were drawn away by its load path, which has most of a cycle to spare. Three ways of gating, each suited to the spares within 20 um of the walker gates, and a mark that keeps the configuration bit's nets out of the spare choice (``~`` in eco/walk_ind.txt) gave the figures of run r16. The AO22 on read data bit 5 took both of its second pair of inputs from one net. The view check then read the APB inputs 8.9 ps worse in the abstract than in the layout, so bit 5 takes an AND2 and an OR2. A load gate of the core copy once sat by the walker, away from its weak driver, and broke the slew limit at SS by 7.5 ps in a trial sign-off. It now sits by that driver.

The revised layout's own timing is that of release 1.3, as the table gives it.

=================================== ============== ==============
Figure                              cpf (r16)      cpf_eco (r16)
=================================== ============== ==============
Setup WNS, SS (sign-off)            +49.7 ps       +49.7 ps
Hold WNS, FF, every mode            +5.4 ps        +5.3 ps
Setup WNS, SS (flow)                +36.1 ps       +36.1 ps
Hold WNS, FF (flow)                 +5.7 ps        +5.5 ps
Skew over the clk registers, SS     19.9 ps        19.9 ps
clk skew, sign-off                  21.7 ps        21.7 ps
clk insertion, latest sink          228.0 ps       228.0 ps
pclk register mean against clk      -18.0 ps       -17.6 ps
Power on the workload               52.74 mW       52.74 mW
IR drop                             1.35%          1.35%
SLVT share                          10.8%          10.8%
Hold buffers                        1,023          1,023
=================================== ============== ==============

The rerouted wires left the skew at 19.9 ps, 5.1 ps inside the 25 ps limit (review finding E3).

4. Open item: the frozen layers
===============================

The locked limits of ``cpf_eco`` list M1 to M7 and V1 to V6 under ``[frozen] layers``. The sign-off command reads that list as layers that must not change, and so reported, for example::

  fail layer/M2: 83 changes: _02523_ (VIA12 new at 65.313 76.455), ...

on every one of the 13 layers. The revision is specified as a change on exactly those layers, so the limit misstates the requirement, and the item stands in signoff/pending. The frozen check's other items passed: ports, clock tree (with the three new sinks excepted), placement, base layers, pins, pin order and outline. The project's GDS comparison covers the layers that the lock leaves out. ``make check-gds-xor`` found the release 1.3 and 1.4 GDS equal on all 23 layers other than M1 to M7 and V1 to V6, the outline included, and its bad input, a cell moved by one site, failed on 15 layers.

5. Own checks of the revision
=============================

The scan shift passed through every chain of the revised netlist (``SCAN PASS: 8 chains, 4464 cycles at 10.0 ns``), and the tracer listed the three new flip-flops outside the chains, because spare flip-flops have no scan pins. The four-state reset simulation passed on the patched RTL's synthesized netlist and on the revised netlist. The row check passed with the patched bench. The withdrawn macro check, the macro lists, the SLVT share, the clock checks at SS and FF, the cell count and the floorplan check passed on the revised layout.

6. Hold report against sign-off
===============================

Release 1.3 left a difference untraced. The hold buffer report read -1.3 ps through the redirect inputs' buffers, while sign-off read +7.9 ps on the same path and +5.4 ps at worst over all paths. Each input budget takes the register whose clock arrives nearest the mean as its reference, at the moment that the constraints are read. The report read the constraints before the parasitics. The mean was then 81.8 ps, and the register nearest it was ``u_walk.head_target[1]``, whose clock arrives 9.2 ps before the mean once the extracted wires are read. Every ``clk`` input therefore launched 9.2 ps early in the report. Sign-off reads its parasitics first. The report now does the same and reads them again after the constraints, for the test modes' scenes. In this run it reads +7.8 ps on the redirect class. Its buffer counts, classes and causes did not change.

7. Not covered
==============

- The sign-off command's verdict on the revision is OPEN, not PASS, because of the frozen layers above.
- The revision's new bench phases fail on the release 1.3 RTL. For the APB and reset runs, this was shown by running each phase alone, because those runs already fail on 1.3 in their own part.
- A transfer bit that is not held while a transfer is open passes every bench run. The crossing check is what covers it.
- The walker's skip of an indirect record is seen at the ports only through the insert streams and their timing. An ITT request that changed nothing would not be seen.
