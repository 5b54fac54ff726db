=====================================
Run r28: release build of release 2.2
=====================================

``make release`` rebuilt the design from a fresh clone of commit f2c9171, with the locked limits beside it, on eight threads. The commit holds the mended RTL of run r27 with one comment corrected, and the figures that run r27 recorded. The synthesized netlist and the routed DEF equal run r27's (MD5 5c9af76044b212fc1d5813f30a34d40b). The run took 42 minutes and ended with ``release: every step passed``. The command's last line was::

  SIGNOFF PASS cpf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

1. Results
==========

The command passed under the release bars, and the comparison with run r27's recorded figures passed 20 of 20 items. All 11 steps of the sign-off checks passed, so every figure of run r27's record stands for this run: setup +42.5 ps at SS, hold +3.0 ps at FF, skew 18.7 ps, starting utilization 52.42%, 52,152 placed cells and 57.22 mW.

The views were built from the routed layout, one corner a session, and the view check passed every group at both corners. Its table, in ps, is given below.

====== =========== ========= ========= ======= ========= ========= =======
Corner Group       Setup     Setup     Diff    Hold      Hold      Diff
                   layout    abstract          layout    abstract
====== =========== ========= ========= ======= ========= ========= =======
SS     line_in     96.78     96.86     +0.08   53.50     53.53     +0.03
SS     line_ready  100.74    100.39    -0.35   317.19    316.80    -0.39
SS     look        162.80    162.73    -0.07   61.87     61.96     +0.09
SS     redir       167.56    167.50    -0.06   60.22     60.19     -0.03
SS     btb_out     317.64    317.42    -0.22   132.37    132.40    +0.03
SS     btb_ready   116.87    116.79    -0.08   76.93     76.93     +0.00
SS     ind_out     294.30    294.05    -0.25   135.06    135.11    +0.05
SS     ind_ready   103.67    103.41    -0.26   69.24     69.41     +0.17
SS     apb_in      4893.89   4893.69   -0.20   28.25     28.22     -0.03
SS     apb_out     5262.54   5261.85   -0.69   154.60    154.40    -0.20
SS     rst_n       1091.84   1091.80   -0.04   untimed   untimed   -
SS     presetn     9764.84   9764.79   -0.05   untimed   untimed   -
SS     scan_in     402.51    402.42    -0.09   64.00     63.89     -0.11
SS     scan_out    239.28    238.91    -0.37   174.81    174.69    -0.12
FF     line_in     283.15    283.23    +0.08   18.44     18.38     -0.06
FF     line_ready  283.26    282.90    -0.36   146.12    145.92    -0.20
FF     look        302.49    302.52    +0.03   20.00     20.03     +0.03
FF     redir       281.04    281.03    -0.01   20.53     20.48     -0.05
FF     btb_out     455.61    455.42    -0.19   58.49     58.48     -0.01
FF     btb_ready   317.87    317.83    -0.04   24.58     24.56     -0.02
FF     ind_out     446.81    446.57    -0.24   58.61     58.58     -0.03
FF     ind_ready   322.93    322.85    -0.08   24.60     24.77     +0.17
FF     apb_in      5315.01   5314.75   -0.26   3.24      3.25      +0.01
FF     apb_out     5484.77   5484.57   -0.20   66.86     66.71     -0.15
FF     rst_n       1118.90   1118.94   +0.04   untimed   untimed   -
FF     presetn     9767.83   9767.78   -0.05   untimed   untimed   -
FF     scan_in     513.78    513.74    -0.04   19.73     19.67     -0.06
FF     scan_out    444.23    443.97    -0.26   78.03     78.00     -0.03
====== =========== ========= ========= ======= ========= ========= =======

Every group agrees within 0.69 ps, against 0.68 ps on the release 2.1 layout in run r26. Both abstracts name the 1,022 signal pins of the LEF. The LEF kept its M9 supply pins and blocks M1 to M8, and the check held the netlist, the GDS, the LEF and both abstracts to the withdrawn macro. The ``line_ready`` group now times the path from the core reset synchronizer through the new gate, and reads 100.74 ps of setup at SS in the layout, against 214.38 ps in run r26.

``make test-check-views`` ran and passed. The check failed on each bad input as it must::

  ss     line_ready     100.74   untimed       -      317.19   untimed       -   FAIL
  ss     btb_ready      116.87    116.79   -0.08       76.93     73.93   -3.00   FAIL
  FAIL supply_pins  VDD and VSS on M8 M9
  FAIL blockages    blocked over the block: M1 M2 M4 M5 M6 M7 M8, M1 to M7 needed and M9 left to the supply pins

2. Not run
==========

Every step of the release ran. The layout stages were not changed, so the router's default for gates with two inputs on one net still shapes their repairs (runs/d26_views.rst, section 1).
