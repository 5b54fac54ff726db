=======================================================
Development runs d26: timing abstracts of release 2.1.1
=======================================================

Run r25 failed the view check on the line inputs' hold at SS, which the SS abstract read 12.7 ps worse than the layout. These development runs, made ahead of run r26, wrote the Liberty abstracts of the release 2.1 layout in three ways and timed each with the view check. The layout, its SPEF files and the flat timing are those of run r25 (routed DEF MD5 dff85e75ff7fb034988e5cc9a4508a9c). Each abstract was written with four threads, one corner a session, and the check ran as ``make check-views`` does, from scripts/check_views.tcl with the abstracts in question.

1. Cause
========

The worst path of each port group was timed stage by stage in the router's timer and in OpenROAD's, in one session each with the same DEF, SPEF and functional constraints, at SS and FF. The table gives the groups whose slack differed by more than 1 ps on the same start and end pins.

====== ========== ====== ============ ============ ==============================================================
Corner Group      Check  Router, ps   OpenROAD, ps Largest stage difference (OpenROAD less router)
====== ========== ====== ============ ============ ==============================================================
SS     line_in    hold   41.43        58.72        ``u_scan._5387_`` AO32x1 A2 to Y, 32.17 against 49.04 ps: +16.86
SS     apb_in     hold   44.99        48.92        start arrival 3.7 ps, no stage over 0.29 ps
SS     apb_out    setup  5430.73      5437.27      required time only, no stage over 0.02 ps
SS     outputs    both   x            x + 23.1     required time only, no stage over 0.07 ps
FF     outputs    both   x            x + 13.9     required time only, no stage over 0.04 ps
====== ========== ====== ============ ============ ==============================================================

Every other input group agreed within 0.14 ps at SS and 0.5 ps at FF. The outputs' offset comes from the port budgets, whose reference register differs between the two sessions (``u_pick.site_btb_pc[210]`` at 237.0 ps with 11.5 ps of reconvergence credit in the router's, ``u_cgt.result_row[136]`` at 202.5 ps in OpenROAD's). It does not reach the view check, which takes the layout's slack and budgets from OpenROAD alone, and it was not traced further.

The line inputs' outlier is not the wire, as run r25's record had it. The net from ``input5306`` (BUFx10) runs 145.5 um, mostly on M6 and M7, through 29 vias to pins A2 and A3 of one AO32x1. It has 2,065 ohm and 23.2 fF (13.7 fF of it coupling) in 50 SPEF nodes. Both timers reduce it alike:

================================ ============ ============
Quantity at SS, early, falling   Router       OpenROAD
================================ ============ ============
Effective load at the driver     10.846 fF    10.802 fF
Driver delay                     39.015 ps    38.974 ps
Wire delay to A2                 20.820 ps    20.824 ps
Slew at A2                       78.112 ps    78.066 ps
AO32x1 A2 to Y, from the table   51.630 ps    51.619 ps
Credit for inputs that switch    -17.761 ps   none
together
================================ ============ ============

By default the router times two inputs of one gate that carry one signal as switching together (``set_joint_inputs 1``) and takes 17.8 ps off the early arc. Its ``report_dcalc`` prints the credit on a line below the table, which run r25's reading missed. With the setting at 0 the router's hold slack on that path came to 58.84 ps against OpenROAD's 58.72 ps. Neither pin resistance (``set_signoff_aim -pins 1``, which moved the path to -9.66 ps) nor the effective load, network reduction, load pin capacitance or slew over the wire explained it, since all of those agreed within 0.06 ps. The wire is an ordinary buffered port net, with the input buffer at its pin and 78 ps of slew at its load, so the layout keeps it.

The ``btb_ready`` outlier of release 1.0 has no counterpart in this layout. Its worst hold path runs through AOI21, AND3, INV and AOI21 gates into ``u_filter_btb.forward_valid_q`` without an AO332x1, and no stage on it differs by more than 0.02 ps. The same cone holds an AOI322xp5 (``u_queue._16260_``) with B1 and A1 on one net, which takes a credit of 24.7 ps, so the ready inputs' earlier misses are of the same kind.

Over the whole layout, both timers wrote SDF files from the same session. Outside the ``scan_en`` tree, which the functional constraints hold at 0, no load pin's wire delay differed by more than 0.45 ps. On that tree 156 nets at SS (1,297 load pins) and 129 at FF differed by more than 2 ps, at most 9.84 ps, on buffers with fan-outs of 6 to 17 and 96 to 177 um of wire, and no timed path crosses them. Cell arcs differed by more than 2 ps on 85,506 arcs of 8,056 cells at SS with the router's default, and on 5,589 arcs with the setting at 0, of which 586 lie on the ``scan_en`` tree, about 2,720 are arcs from constants that the router writes as 0 and about 2,280 are early arcs from A or B to SN of full adders, which were not explained. The credit goes to 2,165 cells with two inputs on one net (788 AO32x1 and 498 AOI322xp5 among them) and to gates whose two inputs carry a signal and its inverse.

The layout stages keep the router's default, so its repairs on estimated wires and the ECO's repairs on the extracted wires see the credit. On the final SPEF, 395 register and macro ends at SS and 367 at FF read more than 2 ps less hold slack in the router than in OpenROAD, and 145 and 116 less setup slack. The router was never the more optimistic of the two, so hold repair is never short and can only pad too much. With the setting at 0, 24 hold ends at SS (within 3.7 ps, all on ``pclk``) and none at FF differed by more than 2 ps. Of the 1,494 hold buffers that the final layout times, 36 would pass the ECO's 10 ps surplus test in OpenROAD but not in the router. That count takes the final layout as it stands and does not replay the repair rounds.

2. Abstracts tried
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

Trial B, the model of the timer that the check itself uses, read every input group better than the layout, at SS by 25.5 ps in setup and 18.3 ps in hold on the line inputs, the output setups about 13 ps worse and the output holds up to 34.0 ps better, and named two pins more than the LEF. Section 3 takes it apart.

Trial C annotated the router's session with the delays and timing checks of an SDF file that OpenROAD wrote from the same DEF, SPEF and constraints. The input groups came within 2.5 ps, but every output group read 5% of its delay worse in setup (13.1 ps on the BTB outputs at SS) and in hold. The router's writer carried the late derate into the clock-to-output arcs from the annotated delays, where it leaves it out of its own, and the wrapper derated them a second time. The router also reported 542 arcs at SS whose annotated early delay lay above the late one.

Trial D kept the router's own delay calculation with its setting for two inputs of one gate on one net changed. By default the router times two inputs of a gate that carry one signal as switching together (``set_joint_inputs 1``). The input buffer of ``line_addr[38]`` drives pins A2 and A3 of one AO32x1 into ``u_scan.held_addr[38]``, and the sign-off timer times each of those arcs alone. With ``set_joint_inputs 0`` the line inputs' hold at SS read 54.49 ps against the layout's 54.27 ps, and every group of both corners came within 0.68 ps. ``btb_ready`` came within 0.15 ps at SS and 0.08 ps at FF, so the 20 ps allowance of the ready inputs was taken out.

Release 2.1.1 takes trial D (tools/views_hook.tcl, commit a7ce891).

3. OpenROAD's model
===================

Trial B's differences were taken apart at SS, and at FF where the table says so, each by a change to one side. The table gives what each cause accounts for.

====================================== ================================================ ==========================================
Cause                                  Experiment                                       Effect
====================================== ================================================ ==========================================
The writer sets the derates aside      a model written from constraints without         input groups within 2.5 ps at SS and 2.4 ps
while it computes, so its scalar       derates was byte for byte the same; layout and   at FF (``ind_ready`` +5.6 ps at SS);
setup and hold carry no OCV            wrapper both timed without derates               output groups unchanged
The 5 fF output load counts twice      the session without ``set_load``                 every clock-to-output table 18.0 ps lower;
(the port arrival already holds it,                                                     ``btb_pc[3]`` late 433.2 to 414.3 ps,
and the load axis adds it again)                                                        layout 420.4 ps
Inputs and clocks at an ideal slew,    ``set_input_transition`` with the layout's       the first clock buffer 21.25 ps in place of
since the views session has no         slews of each port (``ind_ready`` 32.9 ps,       15.76 ps; output setups within 0.31 ps
driving cell                           ``pclk`` 11.7 ps)
Each clock-to-output arc is the late   the early arrival at ``btb_pc[3]`` against the   output holds 6 to 26 ps better than the
arrival, used for the early side too   layout's                                         layout with everything above fixed
One capacitance on ``clk``, with no    the early clock at the block's pin               9.71 ps against 7.54 ps with the router's
early value                                                                             model: input setup +2.2 ps at SS
VDD and VSS from the DEF's supply      the netlist view read in place of the DEF        1,022 pins, the timing unchanged
pins become signal pins
====================================== ================================================ ==========================================

With all three session fixes (the netlist in place of the DEF, no ``set_load``, the layout's input slews) the model had 1,022 pins and output setups within 0.31 ps, but the input groups still read 11 to 48 ps better in setup and 9 to 18 ps better in hold, and the output holds 6 to 26 ps better, at SS and about half that at FF. Those three causes lie in the model writer itself, which offers no option for them, so trial B was set aside. Restoring ``set_driving_cell`` in the writer's session was not tried, since the driver would then be counted into every arc.

4. Check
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

Against trial A, the setup of ``btb_ready`` moved 1.02 ps at SS and 1.17 ps at FF towards the layout, the line inputs' setup 0.40 ps, the APB inputs up to 0.29 ps, ``ind_ready`` at FF 0.21 ps, and the other groups less than 0.01 ps. ``make test-check-views`` failed the check on its three bad inputs: the abstract without the arc to ``line_ready`` (untimed in the abstract), the abstract with ``btb_ready``'s hold raised by 3 ps (-2.85 ps at SS) and the open LEF. Figures are in ps.

5. Not run
==========

The layout was not rebuilt with the router's setting at 0 in its stages, so the hold buffers that it would save are the estimate of section 1. The full adders' early arcs, the scan lockup latches' setup (up to 9.6 ps apart) and the output budgets' reference registers were not traced. The comparison was made by scripts of these development runs that are not kept in the repository: one Tcl script, run unchanged in both timers, wrote the worst path of each group stage by stage and each timer's SDF file, and small Python scripts compared them.
