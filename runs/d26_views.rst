=====================================================
Development runs d26: timing abstracts of release 2.1.1
=====================================================

Run r25 failed the view check on the line inputs' hold at SS, which the SS abstract read 12.7 ps worse than the layout. These development runs, made ahead of run r26, wrote the Liberty abstracts of the release 2.1 layout in three ways and timed each with the view check. The layout, its SPEF files and the flat timing are those of run r25 (routed DEF MD5 dff85e75ff7fb034988e5cc9a4508a9c). Each abstract was written with four threads, one corner a session, and the check ran as ``make check-views`` does, from scripts/check_views.tcl with the abstracts in question.

1. Abstracts tried
==================

The table gives the worst difference, abstract less layout, over the ten port groups of release 2.1 at each corner, and the groups that failed.

===== ================================================== =============== =============== =====================
Trial Abstract                                           SS, worst diff  FF, worst diff  Groups failed
===== ================================================== =============== =============== =====================
A     router's timer, as in run r25                      -12.66 ps       -1.09 ps        line_in hold at SS
B     OpenROAD's ``write_timing_model``                  +47.71 ps       +24.51 ps       all 20, pins at both
C     router's timer on delays annotated from an SDF     -16.31 ps       -6.93 ps        12 of 20
      that OpenROAD wrote on the same SPEF
D     router's timer, each gate input timed alone        -0.68 ps        -0.55 ps        none
===== ================================================== =============== =============== =====================

Trial B, the model of the timer that the check itself uses, read every input group better than the layout, at SS by 25.5 ps in setup and 18.3 ps in hold on the line inputs, and the output holds up to 34.0 ps better. It also named two pins more than the LEF, VDD and VSS, which it takes from the DEF's supply pins as signal ports. The model writer's source sets the design's derating factors aside while the model is computed, so its input checks carry no OCV, and it makes each clock-to-output arc from the late arrival alone, so the wrapper's early derate of that arc stands in for the layout's early path. These causes were read from the writer's source and from the written model, and were not tested one by one.

Trial C annotated the router's session with the delays and timing checks of an SDF file that OpenROAD wrote from the same DEF, SPEF and constraints. The input groups came within 2.5 ps, but every output group read 5% of its delay worse in setup (13.1 ps on the BTB outputs at SS) and in hold. The router's writer carried the late derate into the clock-to-output arcs from the annotated delays, where it leaves it out of its own, and the wrapper derated them a second time. The router also reported 542 arcs at SS whose annotated early delay lay above the late one.

Trial D kept the router's own delay calculation with its setting for two inputs of one gate on one net changed. By default the router times two inputs of a gate that carry one signal as switching together (``set_joint_inputs 1``). The input buffer of ``line_addr[38]`` drives pins A2 and A3 of one AO32x1 into ``u_scan.held_addr[38]``, and the sign-off timer times each of those arcs alone. With ``set_joint_inputs 0`` the line inputs' hold at SS read 54.49 ps against the layout's 54.27 ps, and every group of both corners came within 0.68 ps. ``btb_ready`` came within 0.15 ps at SS and 0.08 ps at FF, so the 20 ps allowance of the ready inputs was taken out.

Release 2.1.1 takes trial D (tools/views_hook.tcl, commit a7ce891).

2. Check
========

The check now covers the resets and the scan ports as well. The abstract times ``rst_n`` and ``presetn`` with a setup arc to their synchronizers' clocks and no hold arc, as clocked inputs, so the flat timing lifts the resets' crossing bound for setup to time them the same way. The table gives the check on trial D's abstracts with the 14 groups of commit fa16ee6.

====== =========== ========= ========= ======= ========= ========= =======
Corner Group       Setup     Setup     Diff    Hold      Hold      Diff
                   layout    abstract          layout    abstract
====== =========== ========= ========= ======= ========= ========= =======
SS     line_in     129.90    129.79    -0.11   54.27     54.49     +0.22
SS     btb_ready   70.33     70.27     -0.06   64.33     64.48     +0.15
SS     ind_ready   125.96    125.34    -0.62   60.11     60.64     +0.53
SS     apb_in      4868.83   4868.15   -0.68   48.92     48.92     +0.00
SS     rst_n       1130.50   1130.32   -0.18   untimed   untimed   -
SS     presetn     9771.22   9771.16   -0.06   untimed   untimed   -
SS     scan_in     421.19    421.00    -0.19   43.45     43.43     -0.02
SS     scan_out    241.51    241.02    -0.49   166.02    165.93    -0.09
FF     line_in     299.21    299.25    +0.04   13.67     13.58     -0.09
FF     btb_ready   310.76    310.84    +0.08   19.21     19.15     -0.06
FF     apb_in      5297.81   5297.26   -0.55   10.99     11.01     +0.02
FF     scan_in     525.39    525.38    -0.01   9.39      9.43      +0.04
====== =========== ========= ========= ======= ========= ========= =======

The other groups moved by less than 0.01 ps from trial A, since no other group's worst path passes a gate with two inputs on one net. ``make test-check-views`` failed the check on its three bad inputs: the abstract without the arc to ``line_ready`` (untimed in the abstract), the abstract with ``btb_ready``'s hold raised by 3 ps (-2.85 ps at SS) and the open LEF. Figures are in ps.

3. Not run
==========

The layout stages keep the router's default for gates with two inputs on one net. How far that moves their repairs was not measured in these runs.
