=====================================================
Run r21: release build of release 1.5
=====================================================

``make release`` rebuilt the design from a fresh clone of commit 084e8a5, with the locked limits beside it, on eight threads. The commit adds to run r20's the bench phases ``region_pair`` and ``line_twice`` in the record run, the model's merge counters and the faulty recorder copy, none of which is an input of the layout. The run ran the sign-off command with its release bars, every own check, and the hand-off views with their check. It took 50 minutes and ended with ``release: every step passed``. The command's last line was::

  SIGNOFF PASS cpf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

1. Results
==========

The command passed under the release bars with nothing open, and the comparison with run r20's recorded figures passed 20 of 20 items. Every own step passed, 11 of 11. The routed DEF equals run r20's (MD5 01e39d662b523c50323086c73c90c492), so every figure of run r20's record stands for this run. The new phases ran in the record run of the bench on the RTL and in the gate simulations of the final netlist, and printed the lines below every time::

  region pair: 8 merges in the cycle after one of their region, 8 of them into a free record
  line twice: 8 sites raised to conf 2, 8 installed, for 8 lines offered twice

The views were built from the routed layout, one corner a session. The withdrawn-macro check passed on the views' netlist, LEF and Liberty and on the GDS, and the view check read::

  check_views: PASS, every group within 2.0 ps, the ready inputs within 20.0 ps on the safe side

Its bad inputs, the SS abstract without the arc to ``line_ready`` and the open LEF, failed as they must.

2. Not run
==========

The run made no timing study. The study of run r20's record was made on the same routed DEF.
