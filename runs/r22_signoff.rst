=====================================================
Run r22: sign-off of release 2.0 with --record
=====================================================

``make signoff SIGNOFF_FLAGS=--record`` rebuilt the design from a fresh clone of commit 4e41bce, with the locked limits of the 900 MHz grade beside it, on eight threads. The commit runs the core clock at 10/9 ns in ``func`` and holds the RTL changes for speed of the Design Specification, sections 3.2 and 6.3. The run built the layout to GDS on the floorplan of release 1.5, ran the sign-off command, which recorded its figures in runs/signoff.csv, and ran every own check. It took 45 minutes. The command's last line was::

  SIGNOFF PASS cpf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Two own steps failed, so the run ended with ``signoff: FAIL``::

  clock_ss         FAIL     63 s  build/checks/cpf/signoff_clock_ss.log
  floorplan        FAIL     20 s  build/checks/cpf/signoff_floorplan.log

1. Results
==========

The sign-off command passed every check that it judged, at a core period of 1.1111 ns. Nine of the 11 own steps passed. The routed DEF equals that of the development build of the same commit (MD5 2231568a239ce5c6389dc04b80f238fb). The table sets the layout's figures against release 1.5's.

================================== ==================== ====================
Figure                             Release 2.0 (r22)    Release 1.5 (r20)
================================== ==================== ====================
Core period                        1.1111 ns            1.25 ns
Setup WNS, SS, func                +38.0 ps             +57.0 ps
Hold WNS, FF                       +5.4 ps              +7.6 ps
Clock insertion, every clk sink    232.1 ps             239.9 ps
Skew over the clk registers, SS    27.5 ps (fails 25)   20.8 ps
pclk mean against clk mean         -3.0 ps              -9.1 ps
SLVT share                         6.6%                 12.2%
Placed cells                       53,757               51,502
Cells at synthesis                 45,430               43,111
Starting utilization               53.14% (fails 53.0)  52.12%
Utilization, routed                55.9%                54.7%
Wire length                        562,550 um           507,238 um
Power on the workload              57.24 mW             52.84 mW
Static IR drop, VDD / VSS          1.22% / 1.50%        1.36%
Hold buffers                       1,374                1,344
Scan chains                        1,082 to 1,083       1,063 to 1,064
================================== ==================== ====================

The workload at 10/9 ns gave line rate 100%, latency 7 cycles, record rate 94.60% and dense 61.35% over 15,396 cycles, the figures of release 1.5's RTL at that period. The gate simulations of the final netlist and the equivalence check passed, and the mutant draw caught every mutant.

2. Development runs
===================

The RTL changes were judged at placement, before any timing repair, with ``make timing-study STUDY_STAGE=5_place STUDY_PARASITICS=placement STUDY_CLOCK_TREE=0 STUDY_PERIOD_PS=1111``. Release 1.5's RTL, synthesized at 10/9 ns (commit 6624101), failed at placement as below.

================================ ====== ==========
Registers                        Ends   WNS
================================ ====== ==========
u_record.g_row[*].records[*]     509    -68.1 ps
u_counters.pending_q[*]          1      -37.9 ps
u_record.row_dirty[*]            2      -33.8 ps
u_walk.walk_cand[*]              3      -31.4 ps
u_pick.site_btb_pc[*]            10     -27.8 ps
u_filter_ind ren_in              1      -26.5 ps
u_pick.site_target[*]            7      -20.3 ps
================================ ====== ==========

The recorder's worst path ran from a row's set through the head set compare and the row select into the merge. With the set match and source row registered (commit 9a95d6a) the recorder read +30.6 ps at placement, inside the 5% of the period that detailed routing waits for, and the layout of that commit read +65.4 ps of setup in the sign-off command's timing. The other units' changes took their ends to +1.4 ps or better at placement, each on its own branch (Design Specification, section 6.3).

The ECO's second round left one scan step of the recorder 3.1 ps short of hold at FF in the sign-off command's timing. Closing rounds of repair alone now follow while any scene fails (commit 873a0bb), and one round cleared it.

3. Open
=======

**Skew over the clk registers, 27.5 ps at SS against 25 ps.** One late leaf sets it in each try. Three were made on the same placement:

================================================ ============ ================ ============
Try                                              Skew, SS     Latest sink      Setup (flow)
================================================ ============ ================ ============
leaves as the tree builder placed them           30.8 ps      237.7 ps         +45.6 ps
a repeater on every trunk load beyond 50 um      61.4 ps      289.1 ps         +42.0 ps
a repeater on each such load below a clock gate  38.9 ps      250.5 ps         +32.1 ps
each such leaf moved halfway to its driver       27.5 ps      232.1 ps         +31.3 ps
================================================ ============ ================ ============

In the first, a leaf of the recorder's head entry stood 86 um from its trunk driver and took 72 ps behind a 117 ps edge. With the leaves moved, the latest sink is ``u_walk.row[115]``, whose clock gate drives six leaves directly with a 71 ps edge. The last try is kept, as the nearest to the limit.

**Starting utilization, 53.14% against 53.0%.** The outline is that of release 1.5, and the RTL changes for speed added 2,319 cells at synthesis (45,430 against 43,111).

**Hold buffers.** ``make hold-report`` counts 1,374 (release 1.5: 1,344): line inputs 815, redirect 162, lookahead 18, scan inputs 10, scan steps 64, core 298 and 7 others. Port budgets cause 1,012 of them. A line input's data path is its input buffer and one gate, about 35 ps at FF, and its register is clocked about 17 ps after the mean arrival from which the input delay counts, so most line bits lack 0 to 3 ps and take one cell. A redirect register is clocked about 25 ps after that mean with only the input buffer ahead of it, which no clock move within the skew limit covers. The core class is new: the bundle buffer's shift from entry to entry (139, short paths between gated branches), the walker's registered region neighbours into the candidate (42) and the pick unit's site fields into the bundle entries (44). Three fixes were tried and not kept: a hold margin of 10 ps at the clock tree stage (317 fewer buffers at global route, 15 ps less setup), hold repair on global routes at the clock tree stage (15 ps less setup), and a slower input buffer at every port (1,391 buffers after the ECO against 1,053 on the same RTL).

4. Not run
==========

No timing study of the routed layout at another period was made. The hand-off views are built in the release run.
