=====================================================
Run r17: release build of release 1.4
=====================================================

``make release`` rebuilt both levels from a fresh clone of commit 2b02706, with the locked limits beside it, on eight threads. The commit is run r16's with the figures that r16 recorded in runs/signoff.csv. The run ran the sign-off command with its release bars on each level, every own check of both levels, and then built the hand-off views of the revised layout and checked them. It took 66.9 minutes and ended with ``release: a step failed``. The command's last lines were::

  SIGNOFF PASS cpf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF FAIL cpf_eco (not signed off): 29 passed; failed: frozen; not applicable: antenna, rebuilt, levels, faults

1. Results
==========

Release 1.3 passed under the release bars, the comparison with run r16's recorded figures included, and so did its eleven own steps. On the revision every check of the command passed but the frozen layers, and the comparison with run r16's figures passed 20 of 20 items. The frozen layers are the item that stands open in signoff/pending (run r16, section 4). The release bars allow nothing open, so there it counts as failed. 13 of the revision's 14 own steps passed, as in run r16.

Both routed DEFs equal run r16's, as the table gives.

============================================ ==================================
File                                         MD5
============================================ ==================================
build/cpf/8_eco.def (release 1.3 as built)   8dada19ee6d3db664bcf5edb8b8b820a
build/cpf_eco/9_revision.def (revision 2)    0a72280ef10e2124c5a04e537189f404
============================================ ==================================

2. Views of the revised layout
==============================

``make revision-views`` wrote the LEF, the netlist, the SDC of each mode with the patched constraints, the SPEF at SS and FF, and the Liberty abstracts at SS and FF, each corner in a session of its own. The withdrawn macro check found no ``fakeram7_256x256`` in them or in the GDS. The view check timed the abstracts as one cell and compared each port group with the revised layout. Every group agreed within 0.65 ps::

  ss     apb_in        5005.20   5005.05   -0.15       29.56     29.59   +0.03   pass
  ff     apb_in        5362.25   5362.17   -0.08        5.66      5.64   -0.02   pass
  check_views: PASS, every group within 2.0 ps, the ready inputs within 20.0 ps on the safe side

The check's own bad inputs failed as they must (``make test-check-views``). The APB inputs are the group that the revision touches. A trial of the change list had given read data bit 5 an AO22 with both inputs of its second pair on one net, and there the abstract read the APB inputs 8.9 ps worse than the layout. The AND2 and OR2 of the recorded list agree within 0.15 ps.

3. Not covered
==============

The views are those of the revised layout, which is not signed off. Release 1.3's own views are not rebuilt by this run, and its release run r15 gives them.
