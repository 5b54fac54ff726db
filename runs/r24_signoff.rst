=====================================================
Run r24: sign-off of release 2.1 with --record
=====================================================

``make signoff SIGNOFF_FLAGS=--record`` rebuilt the design from a fresh clone of commit c8effc6, with the locked limits beside it, on eight threads. The commit holds the clock tree of the development runs d24 (runs/d24_clock.rst) and the area recovery of the development runs d24 (runs/d24_area.rst) on release 2.0's function, bench, model, limits and outline. The run built the layout to GDS, ran the sign-off command, which recorded its figures in runs/signoff.csv, and ran every own check. It took 44 minutes. The command's last line was::

  SIGNOFF PASS cpf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every own step passed, so the run ended ``signoff: every step passed``::

  clock_ss         pass     54 s  build/checks/cpf/signoff_clock_ss.log
  floorplan        pass     18 s  build/checks/cpf/signoff_floorplan.log

1. Results
==========

The routed DEF equals that of the development build of the same commit (MD5 dff85e75ff7fb034988e5cc9a4508a9c). The two own checks that release 2.0 failed now pass::

  clk register skew                      20.0 ps  limit    25  pass
  PASS utilization            52.61 % of the core with 102.9 um2 of spare cells, at most 53.0 %

The table sets the layout's figures against release 2.0's.

================================== ==================== ====================
Figure                             Release 2.1 (r24)    Release 2.0 (r22)
================================== ==================== ====================
Setup WNS, SS, func                +58.1 ps             +38.0 ps
Hold WNS, FF                       +8.4 ps              +5.4 ps
Clock insertion, every clk sink    247.2 ps             232.1 ps
Skew over the clk registers, SS    20.0 ps              27.5 ps (fails 25)
pclk mean against clk mean         -17.2 ps             -3.0 ps
SLVT share                         8.3%                 6.6%
Placed cells                       53,187               53,757
Cells at synthesis                 43,958               45,430
Starting utilization               52.61%               53.14% (fails 53.0)
Utilization, routed                55.5%                55.9%
Wire length                        550,890 um           562,550 um
Power on the workload              57.65 mW             57.24 mW
Static IR drop, VDD / VSS          1.24% / 1.50%        1.22% / 1.50%
Hold buffers                       1,498                1,374
Scan chains                        1,068 to 1,069       1,082 to 1,083
================================== ==================== ====================

The workload at 10/9 ns gave line rate 100%, latency 7 cycles, record rate 94.60% and dense 61.35% over 15,396 cycles, release 2.0's figures. The gate simulations of the final netlist and the equivalence check passed, and the mutant draw caught every mutant. CI (``.ci/run``) passed on a fresh clone of the same commit with an empty HOME in 1,105 s.

2. Changes
==========

The clock tree stage centres each clock gate on its registers, builds the tree to a skew bound of 15 ps and trims each branch below a gate for its own registers. Nine trials on release 2.0's placement chose this recipe, as runs/d24_clock.rst gives. The walker, event counters and pick unit give back the area that their speed changes spent beyond their paths' needs, and synthesis runs at high effort, as runs/d24_area.rst gives. The floorplan check and the scan reorder trace chains through clock inverters, which placement repair took as data buffers on the new netlist.

3. Open
=======

Four macro clock pins stand 31.2 to 36.5 ps ahead of the register mean, against the planned 50 ps within 10 ps: CGT bank 1, both pins of the BTB filter's SRAM and ITT slot 1. The sign-off timing meets setup and hold at every macro pin. A tap search that took near and far trunk nets in turn brought eight pins within 10 ps in a development run but raised the skew to 27.4 ps (runs/d24_clock.rst, section 4).

The hold buffers rose from 1,374 to 1,498. The core class holds 390, on the short paths from the recorder's rows into the CGT copy buffer and between the recorder's entries, as runs/d24_clock.rst, section 3, gives.
