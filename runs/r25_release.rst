=====================================================
Run r25: release build of release 2.1
=====================================================

``make release`` rebuilt the design from a fresh clone of commit 5394e60, with the locked limits beside it, on eight threads. The commit adds run r24's record, figures and documents to run r24's commit and changes a comment in flow/clocks.tcl, none of which changes the layout. The run ran the sign-off command with its release bars, every own check, and the hand-off views with their check. It took 43 minutes and ended with ``release: a step failed``. The command's last line was::

  SIGNOFF PASS cpf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

1. Results
==========

The command passed under the release bars, and the comparison with run r24's recorded figures passed 20 of 20 items. The routed DEF equals run r24's (MD5 dff85e75ff7fb034988e5cc9a4508a9c), so every figure of run r24's record stands for this run. All 11 steps of the sign-off checks passed, among them the skew over the ``clk`` registers (20.0 ps) and the floorplan (52.61%).

The views were built from the routed layout, one corner a session. The view check failed on one group::

  corner group          layout  abstract    diff      layout  abstract    diff
  ss     line_in        129.90    129.39   -0.51       54.27     41.61  -12.66   FAIL
  check_views: FAIL (line_in at ss)

Every other group agreed within 1.09 ps at both corners, the line inputs' hold at FF within 0.18 ps.

2. Cause
========

The abstract is written by the router's own timer, and the layout is timed by the sign-off timer. The line input whose hold table in the SS abstract holds the largest value is ``line_addr[38]``, whose path runs through its input buffer and an AO32x1 into ``u_scan.held_addr[38]``. On the same layout and SPEF the router's timer gives the stage from the input buffer through the AO32x1 53.0 ps and the sign-off timer 69.9 ps, and the path's hold slack at SS 41.4 ps against 58.7 ps. The two timers agree on the AO32x1's own arcs within 0.1 ps (``report_dcalc``), so the difference lies in the delay of the wire from the input buffer to the AO32x1. Selecting either delay calculator in the router's session left its figure at 53.0 ps. The abstract thus asks the line inputs for 12.7 ps more hold at SS than the layout does. It errs on the safe side, and the layout's own hold slack on the line inputs is 54.3 ps at SS and 13.7 ps at FF. The view check allows such a difference only on the ready inputs, whose cause it names, and the allowance was not widened.

Development runs d26 later showed that the difference does not lie in the wire, on which both timers agree within 0.06 ps, but in the AO32x1's own early arc. Its pins A2 and A3 share the input buffer's net, and the router's timer takes 17.8 ps off the arc for inputs that switch together, which it prints below the table of ``report_dcalc`` (runs/d26_views.rst).

One fix was tried on this build: the abstracts written by OpenROAD's timer from the DEF and SPEF with the functional constraints. They disagreed with the layout by 5 to 48 ps in every group and named two more pins than the LEF, so they were not kept.

3. Not run
==========

``make test-check-views`` did not run, because the release target stops at the failed check. The release's views are otherwise those of section 1.
