=====================================================
Run r07: release 1.0
=====================================================

``make release`` rebuilt the block from a fresh clone of commit 66b5ffc, with the locked limits beside it. It ran the sign-off command with ``--release``, which also compares the main figures with runs/signoff.csv of run r06, then every own check, ``make views`` and ``make check-views`` with its bad inputs. The whole run took 54.6 minutes on eight threads: synthesis and the flow to GDS about 13 minutes, the command 30.0 minutes, the own checks 7.5 minutes and the views with their check about 4 minutes. The command's last line was::

  SIGNOFF PASS cpf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

and ``make release`` ended with ``release: every step passed``. The record check passed 19 of 19 items, so every recorded figure lies within 2% of run r06's. The routed DEF is the same file as run r06's (equal checksums), so the paths and clock figures of the r06 record hold for this release.

1. Results
==========

The main figures of the run are listed below.

============================== =================================================
Figure                         Value
============================== =================================================
Setup WNS, func SS             +84.8 ps
Hold WNS, every mode at FF     +7.6 ps
Die area                       190.35 x 153.36 um = 29,192.1 um2, goal 29,200
Placed cells                   48,674 (39,845 synthesized, 7,911 registers)
Router markers, DRC            0, 0 judged
Power, IR drop                 52.2 mW, 1.35% (9.45 mV), both estimates
Coverage, mutants              100% lines and branches, 100% of both draws
Line rate, latency             100%, 7 cycles
============================== =================================================

The own checks gave the results below, in the order that ``make release`` ran them.

================ ======= ==============================================================
Step             Result  Detail
================ ======= ==============================================================
scan             pass    8 chains of 988 and 989 flops, 4,216 shift cycles at 10 ns
reset_x          pass    synthesized and routed netlists, no output unknown after reset
withdrawn        pass    synthesized, scan-inserted and final netlists and the GDS
macro_list       pass    the setup script's LEF and Liberty lists leave the shape out
vt               pass    SLVT 5.4% of 48,674 cells
clock_ss         pass    229.5 ps latest sink, pclk -7.0 ps from clk
clock_ff         pass    150.8 ps latest sink, pclk -6.7 ps from clk
cell_count       pass    48,674 placed cells, none unplaced
floorplan        pass    52.91% at 1.248:1, strips 14.0% and 53.6%, chains balanced
================ ======= ==============================================================

2. Views
========

``make views`` wrote the LEF abstract, the Liberty abstracts at SS and FF, the netlist, the SPEF at SS and FF and one SDC for each mode. The view check timed the abstracts as one cell and gave the slacks below against the routed layout, in ps (abstract less layout).

========== ============ ============ ============ ============
Corner     Worst setup  Largest diff Worst hold   Largest diff
           (abstract)   in setup     (abstract)   in hold
========== ============ ============ ============ ============
SS         176.5        -11.2        50.4         -17.6
FF         390.9        -0.5         12.3         -9.0
========== ============ ============ ============ ============

Every group agreed within 0.7 ps except ``ind_ready`` (setup at SS, -11.2 ps) and ``btb_ready`` (hold, -17.6 ps at SS and -9.0 ps at FF). Both read worse in the abstract, within the 20 ps that the check allows the ready inputs on that side, because the abstract carries the layout tool's delays on their wide fanouts. The check then failed, as it must, on the SS abstract without the arc from ``clk`` to ``line_ready``, and the withdrawn-macro check passed on the netlist view, the GDS, the LEF and both Liberty abstracts.

3. Acceptance results
=====================

No ``fakeram7_256x256`` instance or reference was found in the synthesized, scan-inserted or final netlist, the GDS, the LEF abstract or the Liberty abstracts, and the setup script's macro lists leave it out.

The sign-off command ran the sustained workload on the RTL and on the routed netlist. The netlist runs are without delays, with the cells' functions from Liberty, from three random starts and from all ones. Each of the five runs covered 15,045 core cycles, compared 14,989 of them with the reference model for the single 256 x 256 table and found no difference, and compared 701 BTB and 342 indirect inserts.

4. Not checked
==============

- The LEF verdicts of the view check (pins on the edges, supply pins on M9, blockages) had not been seen to fail at this commit. A bad LEF for them was added after the release (commit 28b26a6) and fails as it must.
- The view check does not cover ``scan_*``, ``rst_n`` and ``presetn``, since the Liberty abstract is written in ``func`` mode.
- The SDC views refer the port budgets to registers inside the block, so they serve the block's own timing, not a top's.
- Slack through the macros, the macro arcs of the abstracts, power and IR drop rest on the macros' typical-only views and are estimates. Power and IR drop are pessimistic, because the locked limits add the specification's full-activity macro powers to what the macros' Liberty views give.
