=====================================================
Run r18: release build of release 1.4.1
=====================================================

``make release`` rebuilt both levels from a fresh clone of commit bf95fa8, with the locked limits beside it, on eight threads. The commit differs from release 1.4 in three ways. The locked ``[frozen]`` table of ``cpf_eco`` now lists the layers that must not change (V7, M8, V8, M9, V9 and Pad), so its pending row was dropped. The revision's bench has the phase ``walk_ind_transfer`` in its meet run. The documents state both. The run ran the sign-off command with its release bars on each level, every own check of both levels, and the views of the revised layout with their check. It took 67 minutes and ended with ``release: every step passed``. The command's last lines were::

  SIGNOFF PASS cpf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS cpf_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

1. Results
==========

Both levels passed under the release bars, with nothing open, and the comparison with run r16's recorded figures passed 20 of 20 items on each. Every own step passed, 11 of 11 on release 1.3 and 14 of 14 on the revision. No recorded figure moved, because the new phase runs in the meet run, and the bench figures that are recorded come from the workload and dense runs. So no sign-off run with ``--record`` was needed ahead of this one. The coverage and mutant figures of the revision stayed at 100%.

Both routed DEFs equal those of runs r16 and r17, as the table gives.

============================================ ==================================
File                                         MD5
============================================ ==================================
build/cpf/8_eco.def (release 1.3 as built)   8dada19ee6d3db664bcf5edb8b8b820a
build/cpf_eco/9_revision.def (revision 2)    0a72280ef10e2124c5a04e537189f404
============================================ ==================================

The sign-off's frozen check on the revision read as follows::

  PASS  frozen       14 of 14 items passed, 212 s
          note: clock_tree: frozen.except allows 3 changes

The table gives its items and figures from the report.

============================== ========= ==================================================
Item or figure                 Result    Value
============================== ========= ==================================================
ports, clock_tree, placement   pass      0 changes each, the three new sinks excepted
base_layers, pins, pin_order   pass      0 changes each
outline                        pass      0 changes
layer/V7, M8, V8, M9, V9, Pad  pass      0 changes each
listed                         pass      0 ``frozen.except`` names that match no change
cells_added                    goal met  0
cells_removed                  goal met  0
cells_moved                    goal met  0
cells_resized                  goal met  0
nets_rerouted                            96
============================== ========= ==================================================

The revised layout's figures are those of run r16: setup +49.7 ps at SS, hold +5.3 ps at FF, 228.0 ps of insertion, 19.9 ps of skew over the ``clk`` registers, ``pclk`` 17.6 ps ahead of ``clk``, 10.8% SLVT, 51,838 cells and 29,192.1 um2 of die. The GDS comparison with release 1.3 found 23 layers equal. ``make revision-views`` wrote the views of the revised layout, each corner in a session of its own, and the view check passed with every port group within 0.65 ps of the layout, as in run r17.

2. Transfer bit phase
=====================

In the phase, each of twenty transfers is started by a write of CTRL and met by a second write that flips WALK_IND while it is open, with ``clk`` slowed to 40 ns so that the second write lands in the APB copy before the core takes the first transfer. A walk over a set with an indirect record ahead of a direct one is requested at a delay swept over ten steps, so that its LOAD falls in the open transfer, between the end of that transfer and the load of the next, or after that load. The meet run printed the same on the patched RTL and in each of the four gate simulations of the revised netlist::

  PHASE walk_ind_transfer
  walker: 20 of 20 writes before the core's load; walks on the old value between the transfers 3 and 3, on the new after them 7 and 7

A copy of the patched RTL whose transfer bit loads at every ``pclk`` edge had passed all twelve runs of the release 1.4 bench. With the phase, its meet run fails at the first walk that loads between the two transfers, in either direction of the bit (``make test-walk-ind-transfer``, run on the commit's build before this run). At the full clock that copy cannot be told apart without metastability, because the core takes a transfer within three ``clk`` cycles of its request, before the next ``pclk`` edge at which the copy's bit could change.

3. Not covered
==============

``make test-walk-ind-transfer`` is part of CI's own-check tests and does not run in ``make release``. The views of release 1.3 were not rebuilt, and its release run r15 gives them.
