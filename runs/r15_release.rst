=====================================================
Run r15: release 1.3
=====================================================

``make release`` rebuilt the block from a fresh clone of commit a834592, with the locked limits beside it, on eight threads. The run ran the sign-off command with ``--release``, which also compares the main figures with runs/signoff.csv of run r14, then every own check, the hold buffer report, ``make views``, ``make check-views`` and ``make test-check-views``. The whole run took 26.6 minutes, the command 12.4 minutes of it. The command's last line was::

  SIGNOFF PASS cpf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``make signoff-checks`` ended with ``signoff: every step passed``, and ``make release`` with ``release: every step passed``. The record check passed 20 of 20 items, so every recorded figure lies within its tolerance of run r14's. The goals check passed all four goals: line rate 100%, latency 7 cycles, die area 29,192 um2 (at most 29,200) and record rate 94.48% (at least 85). The lock check passed with the locked testbench and model unchanged. The routed DEF is the same file as run r14's (equal checksums), so the paths, clock, hold buffer and spare figures of the r14 record hold for this release.

1. Results
==========

The main figures of the run are listed below.

============================== =================================================
Figure                         Value
============================== =================================================
Setup WNS, func SS             +49.7 ps
Hold WNS, every mode at FF     +5.4 ps
Die area                       190.35 x 153.36 um = 29,192.1 um2, goal 29,200
Placed cells                   51,838, 50,903 without the spare and tie cells
                               (43,492 synthesized, 8,506 registers)
Router markers, DRC            0, 0 judged
Power, IR drop                 52.7 mW, 1.35% (9.46 mV), both estimates
Coverage, mutants              every coverage and mutant item passed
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
vt               pass    SLVT 10.8% of 51,838 cells
clock_ss         pass    19.9 ps over the clk registers, 228.0 ps latest sink, pclk -18.0 ps
clock_ff         pass    153.6 ps latest sink, pclk -10.9 ps from clk
cell_count       pass    51,838 placed cells, 935 of them spare and tie cells, none unplaced
floorplan        pass    52.21% utilization with the spares, 85 whole clusters, reach 19.3 um
================ ======= ==============================================================

2. Views
========

``make views`` wrote the LEF abstract, the Liberty abstracts at SS and FF, the netlist, the SPEF at SS and FF and one SDC for each mode. The view check found every signal pin on its edge, the supplies on M9 and M1 to M8 blocked, and 1,022 signal pins in the LEF and in each Liberty abstract. It then timed the abstracts as one cell against the routed layout and passed::

  ss     look           305.44    305.28   -0.16       23.76     23.78   +0.02   pass
  ff     look           437.26    437.29   +0.03       10.27     10.21   -0.06   pass
  check_views: PASS, every group within 2.0 ps, the ready inputs within 20.0 ps on the safe side

The largest differences, abstract less layout in ps, are listed below against run r12.

========== ============ ============ ============ ============
Corner     Setup, r15   Setup, r12   Hold, r15    Hold, r12
========== ============ ============ ============ ============
SS         -0.58        -1.93        -0.65        -0.67
FF         -0.65        -2.20        +0.48        -0.28
========== ============ ============ ============ ============

``make test-check-views`` passed: the check failed on the SS abstract without the arc from ``clk`` to ``line_ready`` and on that group alone, and on the LEF with its supply pins on M8 and M3 open. The withdrawn-macro check passed on the netlist view, the GDS, the LEF and both Liberty abstracts.

3. Cause of the view check's miss in run r12
============================================

The cause was found on run r12's layout by measurement, and each explanation is listed below with its figures at FF unless SS is named.

============================================ ============ ===========================================================
Explanation                                  Verdict      Figures
============================================ ============ ===========================================================
The two timers                               out          the router's timer read the group 0.6 ps better (run r12)
Interpolation of the setup arc's table       out          read at 11.45 ps clock and 32.3 ps data slew, between the
                                                          points 10 to 20 and 20 to 40 ps: -20.528 ps interpolated
                                                          against -20.445 ps timed on the layout at those slews,
                                                          0.08 ps on the optimistic side (SS: 0.29 ps)
Pin capacitance of the abstract              right value  9.98 fF in the abstract, 9.98 fF seen by the flat timer
Input transition at the pin                  symptom      data slew 36.3 ps at the pin and 40.3 ps at the first load
                                                          in the layout, 32.3 ps at the pin and 47.3 ps inside the
                                                          arc in the wrapper
Resistive port net ahead of the first buffer cause        ``look_valid`` drove 60 um of net (1.18 kOhm, 9.41 fF,
                                                          5.5 ps of RC) to ``rebuffer38``
============================================ ============ ===========================================================

A Liberty pin carries a capacitance but no resistance. The wrapper's driver therefore saw the whole net as a lumped load and took 15.15 ps where the layout's driver took 18.64 ps into the RC net (+3.50 ps), and the abstract's arc then added the wire's delay and the degraded slew (-5.90 ps). With the capture clock (+0.14 ps) and the table's interpolation (+0.08 ps) that gives the -2.20 ps. Over the 49 lookahead ports the difference grew with the port net's RC, to -4.55 ps at FF on ``look_target[11]`` (11.0 ps of RC), while the 15 ports with a buffer at the pin agreed within 0.13 ps. Only ``look_valid`` was the group's worst path, so only its figure showed.

``rebuffer38`` was already in place after placement: the placer's timing repair had buffered the port away from its pin, and ``buffer_ports`` then skipped it, as it did for 38 of the 777 input ports. The record of run r12 gave the setup repair after the tree as its origin, which was wrong, and the trial there that kept the port buffers through that repair therefore left this net as it was. Release 1.3 holds the input port nets during timing-driven global placement and frees them before ``buffer_ports``, so every input is buffered at its pin (746 input buffers against 708). The check, its tolerance and its bad-input test are unchanged.

4. Not checked
==============

- The view check does not cover ``scan_*``, ``rst_n`` and ``presetn``, since the Liberty abstract is written in ``func`` mode.
- Slack through the macros, the macro arcs of the abstracts, power and IR drop rest on the macros' typical-only views and are estimates.
- Four hold classes stand over their release 1.2 counts, as the record of run r14 gives.
