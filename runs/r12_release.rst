=====================================================
Run r12: release 1.2
=====================================================

``make release`` rebuilt the block from a fresh clone of commit ca335db, with the locked limits beside it, on eight threads. The run ran the sign-off command with ``--release``, which also compares the main figures with runs/signoff.csv of run r11, then every own check, the hold buffer report, ``make views`` and ``make check-views``. The whole run took 27.9 minutes: the command 13.8 minutes, the own checks 2.9 minutes, and synthesis, the flow to GDS, the views and their check the remaining 11.2 minutes. The command's last line was::

  SIGNOFF PASS cpf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``make signoff-checks`` ended with ``signoff: every step passed``. ``make release`` then ended with an error, because the view check failed on one figure (section 2), so its bad-input test did not run in the release run. The record check passed 20 of 20 items, so every recorded figure lies within 2% of run r11's. The goals check passed all four goals: line rate 100%, latency 7 cycles, die area 29,192 um2 (at most 29,200) and record rate 94.48% (at least 85). The routed DEF is the same file as run r11's (equal checksums), so the paths, clock and hold buffer figures of the r11 record hold for this release.

1. Results
==========

The main figures of the run are listed below.

============================== =================================================
Figure                         Value
============================== =================================================
Setup WNS, func SS             +58.9 ps
Hold WNS, every mode at FF     +5.4 ps
Die area                       190.35 x 153.36 um = 29,192.1 um2, goal 29,200
Placed cells                   50,682 (43,492 synthesized, 8,506 registers)
Router markers, DRC            0, 0 judged
Power, IR drop                 52.8 mW, 1.35% (9.46 mV), both estimates
Coverage, mutants              100% lines and branches, 100% of the drawn mutants
Line rate, latency             100%, 7 cycles
Record rate                    94.48% sustained, 61.54% dense
============================== =================================================

The own checks gave the results below, in the order that ``make release`` ran them.

================ ======= ==============================================================
Step             Result  Detail
================ ======= ==============================================================
scan             pass    8 chains of 1,063 and 1,064 flops, 4,464 shift cycles at 10 ns
reset_x          pass    synthesized and routed netlists, no output unknown after reset
rows             pass    every bench run with the recorder's rows compared with the model's
withdrawn        pass    synthesized, scan-inserted and final netlists and the GDS
macro_list       pass    the setup script's LEF and Liberty lists leave the shape out
vt               pass    SLVT 9.1% of 50,682 cells
clock_ss         pass    21.4 ps over the clk registers, 234.0 ps latest sink, pclk -9.8 ps
clock_ff         pass    156.6 ps latest sink, pclk -5.2 ps from clk
cell_count       pass    50,682 placed cells, none unplaced
floorplan        pass    51.84% utilization, strips 6.3% and 50.9%, chains balanced
================ ======= ==============================================================

2. Views
========

``make views`` wrote the LEF abstract, the Liberty abstracts at SS and FF, the netlist, the SPEF at SS and FF and one SDC for each mode. The view check found every signal pin on its edge, the supplies on M9 and M1 to M8 blocked, and 1,022 signal pins in the LEF and in each Liberty abstract. It then timed the abstracts as one cell against the routed layout, in ps (abstract less layout).

========== ============ ============ ============ ============
Corner     Worst setup  Largest diff Worst hold   Largest diff
           (abstract)   in setup     (abstract)   in hold
========== ============ ============ ============ ============
SS         180.0        -1.93        16.8         -0.67
FF         386.0        -2.20        6.8          -0.28
========== ============ ============ ============ ============

Every group agreed within 0.7 ps, the ready inputs within 0.2 ps, except the setup of the lookahead inputs, which the abstract reads 1.93 ps worse than the layout at SS and 2.20 ps worse at FF. The FF figure lies beyond the check's 2 ps, and the check failed::

  ff     look           455.46    453.26   -2.20        8.42      8.52   +0.10   FAIL
  check_views: FAIL (look at ff)

The group's worst path in both is ``look_valid`` into ``look_valid_q``. In the layout, the port's net runs about 61 um from the pin at (190.3, 119.2) to its only load, ``rebuffer38`` at (134.8, 124.5), which the setup repair after the tree put in place of the input buffer. The other 48 lookahead ports keep their input buffers near their pins, and ``look_target[26]``, for one, agrees within 0.1 ps. Timed by the router's own timer, the flat layout reads the group 0.6 ps better than the sign-off timer (456.08 against 455.46 ps at FF), so the difference is not the one between the two timers that the ready inputs' allowance covers. It lies in the abstract's setup arc for ``look_valid``, which the wrapper reads at the port's lumped 9.98 fF. A trial at this commit kept every port buffer through the setup repair after the tree, so that ``look_valid`` drove its input buffer at the pin again. Its abstract still read the group's setup 2.01 ps worse than its layout at FF (459.03 against 457.02 ps) and 1.55 ps at SS, so the long port net is not the cause either. The cause was not found, and the miss stays open. The error is on the safe side for a top that times the block with the abstract.

``make test-check-views`` was run afterwards on this run's views. The check failed on the SS abstract without the arc from ``clk`` to ``line_ready``, as it must, but the test expects that group's failure alone and also counted the lookahead failure at FF, so it failed too. The withdrawn-macro check passed on the netlist view, the GDS, the LEF and both Liberty abstracts.

3. Acceptance results
=====================

No ``fakeram7_256x256`` instance or reference was found in the synthesized, scan-inserted or final netlist, the GDS, the LEF abstract or the Liberty abstracts, and the setup script's macro lists leave it out.

The sign-off command ran the sustained workload on the RTL and on the routed netlist. The netlist runs are without delays, with the cells' functions from Liberty, from three random starts and from all ones. Each passed, and the workload's runs covered 15,045 core cycles.

4. Not checked
==============

- The view check failed on the lookahead inputs' setup at FF, and its bad-input test failed for the same figure (section 2).
- The view check does not cover ``scan_*``, ``rst_n`` and ``presetn``, since the Liberty abstract is written in ``func`` mode.
- Slack through the macros, the macro arcs of the abstracts, power and IR drop rest on the macros' typical-only views and are estimates.
