=======================================
Run r26: release build of release 2.1.1
=======================================

``make release`` rebuilt the design from a fresh clone of commit d35744d, with the locked limits beside it, on eight threads. The commit writes the Liberty abstracts with the router's timer set to time each gate input alone, takes the ready allowance out of the view check, adds its reset and scan groups and a bad input for the hold of ``btb_ready``, and runs ``make test-check-views`` in the release even when the check fails. None of these changes the layout. The run took 44 minutes and ended with ``release: every step passed``. The command's last line was::

  SIGNOFF PASS cpf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

1. Results
==========

The command passed under the release bars, and the comparison with run r24's recorded figures passed 20 of 20 items. The routed DEF equals run r24's (MD5 dff85e75ff7fb034988e5cc9a4508a9c), so every figure of run r24's record stands for this run: setup +58.1 ps at SS, hold +8.4 ps at FF, 53,187 placed cells and 57.65 mW. All 11 steps of the sign-off checks passed, among them the skew over the ``clk`` registers (20.0 ps) and the floorplan (52.61%).

The views were built from the routed layout, one corner a session, and the view check passed every group at both corners. Its table, in ps, is given below.

====== =========== ========= ========= ======= ========= ========= =======
Corner Group       Setup     Setup     Diff    Hold      Hold      Diff
                   layout    abstract          layout    abstract
====== =========== ========= ========= ======= ========= ========= =======
SS     line_in     129.90    129.79    -0.11   54.27     54.49     +0.22
SS     line_ready  214.38    214.24    -0.14   229.63    229.56    -0.07
SS     look        226.96    226.76    -0.20   32.23     32.47     +0.24
SS     redir       165.71    165.60    -0.11   48.19     48.29     +0.10
SS     btb_out     313.14    313.18    +0.04   131.76    131.68    -0.08
SS     btb_ready   70.33     70.27     -0.06   64.33     64.48     +0.15
SS     ind_out     274.19    273.74    -0.45   129.79    129.70    -0.09
SS     ind_ready   125.96    125.34    -0.62   60.11     60.64     +0.53
SS     apb_in      4868.83   4868.15   -0.68   48.92     48.92     +0.00
SS     apb_out     5437.27   5436.87   -0.40   129.76    129.81    +0.05
SS     rst_n       1130.50   1130.32   -0.18   untimed   untimed   -
SS     presetn     9771.22   9771.16   -0.06   untimed   untimed   -
SS     scan_in     421.19    421.00    -0.19   43.45     43.43     -0.02
SS     scan_out    241.51    241.02    -0.49   166.02    165.93    -0.09
FF     line_in     299.21    299.25    +0.04   13.67     13.58     -0.09
FF     line_ready  372.58    372.33    -0.25   106.26    106.07    -0.19
FF     look        324.17    324.21    +0.04   14.75     14.61     -0.14
FF     redir       287.51    287.53    +0.02   13.90     13.86     -0.04
FF     btb_out     454.88    454.68    -0.20   58.53     58.50     -0.03
FF     btb_ready   310.76    310.84    +0.08   19.21     19.15     -0.06
FF     ind_out     440.47    440.11    -0.36   57.86     57.83     -0.03
FF     ind_ready   323.10    322.64    -0.46   23.15     23.54     +0.39
FF     apb_in      5297.81   5297.26   -0.55   10.99     11.01     +0.02
FF     apb_out     5580.52   5580.38   -0.14   59.26     59.23     -0.03
FF     rst_n       1134.43   1134.50   +0.07   untimed   untimed   -
FF     presetn     9766.55   9766.50   -0.05   untimed   untimed   -
FF     scan_in     525.39    525.38    -0.01   9.39      9.43      +0.04
FF     scan_out    443.57    443.26    -0.31   81.04     81.01     -0.03
====== =========== ========= ========= ======= ========= ========= =======

Against run r25, the line inputs' hold at SS went from 41.61 to 54.49 ps in the abstract, against the layout's 54.27 ps. The setup of ``btb_ready`` moved 1.02 ps at SS and 1.17 ps at FF towards the layout, and every other figure of the ten groups that both runs checked moved by 0.4 ps at most. Both abstracts name the 1,022 signal pins of the LEF. The LEF kept its M9 supply pins and blocks M1 to M8, and the check held the netlist, the GDS, the LEF and both abstracts to the withdrawn macro.

``make test-check-views`` ran and passed. The check failed on each bad input as it must::

  ss     line_ready     214.38   untimed       -      229.63   untimed       -   FAIL
  ss     btb_ready       70.33     70.27   -0.06       64.33     61.48   -2.85   FAIL
  FAIL supply_pins  VDD and VSS on M8 M9
  FAIL blockages    blocked over the block: M1 M2 M4 M5 M6 M7 M8, M1 to M7 needed and M9 left to the supply pins

2. Hold buffer classes
======================

The hold report counts the same 1,498 buffers as run r24. The reset and scan inputs now have classes of their own, as the view check's groups: ``rst_n`` 1, ``presetn`` 1 and ``scan_in`` 11, where run r24 had ``resets`` and a ``scan_in`` class with ``scan_en``. The other classes are unchanged.

3. Not run
==========

Every step of the release ran. The layout stages were not changed, so the router's default for gates with two inputs on one net still shapes their repairs (runs/d26_views.rst, section 1).
