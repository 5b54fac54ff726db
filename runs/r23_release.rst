=====================================================
Run r23: release build of release 2.0
=====================================================

``make release`` rebuilt the design from a fresh clone of commit e8173c0, with the locked limits of the 900 MHz grade beside it, on eight threads. The commit adds run r22's record, figures and documents to run r22's commit, none of which is an input of the layout. The run ran the sign-off command with its release bars, every own check, and the hand-off views with their check. It took 47 minutes and ended with ``release: a step failed``. The command's last line was::

  SIGNOFF PASS cpf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

1. Results
==========

The command passed under the release bars, and the comparison with run r22's recorded figures passed 20 of 20 items. The routed DEF equals run r22's (MD5 2231568a239ce5c6389dc04b80f238fb), so every figure of run r22's record stands for this run. Nine of the 11 steps of the sign-off checks passed. The two that failed are run r22's open items, listed in signoff/pending::

  clock_ss         FAIL     49 s  build/checks/cpf/signoff_clock_ss.log
  floorplan        FAIL     19 s  build/checks/cpf/signoff_floorplan.log

The views were built from the routed layout at a core period of 10/9 ns, one corner a session. The view check read::

  check_views: PASS, every group within 2.0 ps, the ready inputs within 20.0 ps on the safe side

Its bad inputs, the SS abstract without the arc to ``line_ready`` and the open LEF, failed as they must.

2. Not run
==========

The run made no timing study and no hold report beyond the one that ``make release`` writes, which equals run r22's.
