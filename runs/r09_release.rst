=====================================================
Run r09: release 1.1
=====================================================

``make release`` rebuilt the block from a fresh clone of commit a40c1ce, with the locked limits beside it. That commit holds the recorder of release 1.1 and the model correction that followed run r08 (commit 8e160b2). The run ran the sign-off command with ``--release``, which also compares the main figures with runs/signoff.csv of run r08, then every own check, the hold buffer report, ``make views`` and ``make check-views`` with its bad inputs. The whole run took 40.6 minutes on eight threads: the command 24.6 minutes, the own checks 4.4 minutes, and synthesis, the flow to GDS, the views and their check the remaining 11.6 minutes. The command's last line was::

  SIGNOFF PASS cpf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

and ``make release`` ended with ``release: every step passed``. The record check passed 20 of 20 items, so every recorded figure lies within 2% of run r08's. The goals check passed all four goals: line rate 100%, latency 7 cycles, die area 29,192 um2 (at most 29,200) and record rate 94.48% (at least 85). The routed DEF is the same file as run r08's (equal checksums), so the paths, clock and hold buffer figures of the r08 record hold for this release.

1. Results
==========

The main figures of the run are listed below.

============================== =================================================
Figure                         Value
============================== =================================================
Setup WNS, func SS             +60.5 ps
Hold WNS, every mode at FF     +7.3 ps
Die area                       190.35 x 153.36 um = 29,192.1 um2, goal 29,200
Placed cells                   52,685 (42,420 synthesized, 8,506 registers)
Router markers, DRC            0, 0 judged
Power, IR drop                 53.4 mW, 1.36% (9.55 mV), both estimates
Coverage, mutants              100% lines and branches, 100% of both draws
Line rate, latency             100%, 7 cycles
Record rate                    94.48% sustained, 61.54% dense
============================== =================================================

The netlist simulations that failed in run r08 passed: each of the twelve bench runs on the synthesized and the final netlist, from three random starts and from all ones (24 of 24 items).

The own checks gave the results below, in the order that ``make release`` ran them.

================ ======= ==============================================================
Step             Result  Detail
================ ======= ==============================================================
scan             pass    8 chains of 1,063 and 1,064 flops, 4,476 shift cycles at 10 ns
reset_x          pass    synthesized and routed netlists, no output unknown after reset
withdrawn        pass    synthesized, scan-inserted and final netlists and the GDS
macro_list       pass    the setup script's LEF and Liberty lists leave the shape out
vt               pass    SLVT 9.6% of 52,685 cells
clock_ss         pass    248.4 ps latest sink, pclk -10.5 ps from clk
clock_ff         pass    156.3 ps latest sink, pclk -4.8 ps from clk
cell_count       pass    52,685 placed cells, none unplaced
floorplan        pass    outline of RTL freeze held, 54.37% utilization, strips 19.7% and 54.5%
================ ======= ==============================================================

2. Views
========

``make views`` wrote the LEF abstract, the Liberty abstracts at SS and FF, the netlist, the SPEF at SS and FF and one SDC for each mode. The view check found every signal pin on its edge, the supplies on M9 and M1 to M8 blocked, 1,022 signal pins in the LEF and in each Liberty abstract, and timed the abstracts as one cell against the routed layout, in ps (abstract less layout).

========== ============ ============ ============ ============
Corner     Worst setup  Largest diff Worst hold   Largest diff
           (abstract)   in setup     (abstract)   in hold
========== ============ ============ ============ ============
SS         134.0        -1.05        33.9         -0.43
FF         396.2        -0.51        8.7          -0.29
========== ============ ============ ============ ============

Every group agreed within 1.1 ps, the ready inputs included, whose allowance of 20 ps on the safe side was not needed (0.6 ps at most, against 17.6 ps in run r07). The check then failed, as it must, on the SS abstract without the arc from ``clk`` to ``line_ready`` and on a LEF with open blockages and supply pins on M8, and the withdrawn-macro check passed on the netlist view, the GDS, the LEF and both Liberty abstracts.

3. Acceptance results
=====================

No ``fakeram7_256x256`` instance or reference was found in the synthesized, scan-inserted or final netlist, the GDS, the LEF abstract or the Liberty abstracts, and the setup script's macro lists leave it out.

The sign-off command ran the sustained workload on the RTL and on the routed netlist. The netlist runs are without delays, with the cells' functions from Liberty, from three random starts and from all ones. Each run covered 15,045 core cycles, compared 14,989 of them with the reference model for the single 256 x 256 table and found no difference, and compared 707 BTB and 352 indirect inserts.

4. Not checked
==============

- The view check does not cover ``scan_*``, ``rst_n`` and ``presetn``, since the Liberty abstract is written in ``func`` mode.
- The SDC views refer the port budgets to registers inside the block, so they serve the block's own timing, not a top's.
- Slack through the macros, the macro arcs of the abstracts, power and IR drop rest on the macros' typical-only views and are estimates. Power and IR drop are pessimistic, because the locked limits add the specification's full-activity macro powers to what the macros' Liberty views give.
- The paths of this layout were broken down by class in the r08 record, from the flow's reports and a timing session; the sign-off command's own reports were not broken down.
