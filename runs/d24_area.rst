=====================================================
Development runs d24: area recovery of release 2.0
=====================================================

Release 2.0 failed the floorplan check with a starting utilization of 53.14% against 53.0%, on the outline of release 1.5. These development runs, made ahead of run r24, traced the growth to its units, took back the area that the speed changes of the Design Specification, section 6.3, spent beyond what their paths needed, and moved synthesis to high effort. The function, latency, spare cells, taps and outline are unchanged. Every figure comes from a build on four threads (``THREADS=4``): cells from ``make synth``, area from ``python3 scripts/cell_area.py --scan-twins build/cpf/synth/cpf.v`` with every flop at its scan twin's area, utilization from ``make check-floorplan`` after ``make place``, and slacks from ``make timing-study STUDY_STAGE=5_place STUDY_PARASITICS=placement STUDY_CLOCK_TREE=0 STUDY_PERIOD_PS=1111``. Each step was judged at placement, and the last one was then built through the ECO and judged by ``make signoff-checks`` (section 4).

1. Growth from release 1.5
==========================

Release 1.5's RTL (commit 084e8a5) was synthesized from a scratch copy with release 2.0's synthesis script and constraints, at 10/9 ns, and placed on the same floorplan. The table compares it with release 2.0's RTL (commit 90b008f) by unit.

================ ======== ========== ======== ========== ======== ==========
Unit             1.5      1.5 um2    2.0      2.0 um2    Cells    um2
================ ======== ========== ======== ========== ======== ==========
u_record         7,483    1,106.2    8,258    1,206.9    +775     +100.7
u_walk           1,538    245.4      2,229    327.0      +691     +81.6
u_queue          9,532    1,312.1    9,982    1,377.3    +450     +65.2
u_counters       1,409    220.3      1,762    242.9      +353     +22.6
u_pick           9,774    1,139.8    9,730    1,151.1    -44      +11.3
u_scan           4,237    740.5      4,339    743.2      +102     +2.7
u_cgt            2,040    337.6      2,059    336.8      +19      -0.8
u_filter_btb     1,844    271.2      1,845    271.6      +1       +0.4
u_filter_ind     1,846    271.4      1,846    271.7      0        +0.3
u_itt            720      99.3       712      99.4       -8       +0.1
u_regs           164      26.6       191      27.6       +27      +1.0
u_cdc            530      62.7       537      62.8       +7       +0.1
rest             2,297    228.9      1,940    196.0      -357     -32.9
**total**        43,414   6,062.0    45,430   6,314.3    +2,016   +252.3
Utilization      52.23%              53.14%
================ ======== ========== ======== ========== ======== ==========

Release 1.5's RTL missed the 10/9 ns clock in synthesis by 150 ps, by the synthesis's own estimate of the layout, so it was built for a period within reach and its units are smaller than a build that meets the clock would be. The recorder's growth of 100.7 um2, for three new flops and a set compare, comes mostly from that and from the draw of the build: with its RTL unchanged, the recorder came out at 1,126.7 to 1,211.2 um2 in the builds of section 2.

The queue grew by 450 cells, not about 600. The logic that feeds only the two one-hot registers ``btb_select_q`` and ``ind_select_q`` is 593 cells and 50.8 um2 beside their 32 flops (traced back from their data pins in release 2.0's netlist by a one-off script), but it replaces the combinational oldest-entry select of release 1.5, whose 16 x 16 age compare it keeps in the form of the next-oldest entry. A 4-bit index and a valid bit for each kind would give the same registered read enable, because the filter's read enable needs only the head's valid bit and its row, but the head mux and the read address would then start behind a 4-to-16 decode, and the next index would need encoders of the next-oldest and the first written entry. It would save 22 flops, about 7 um2 at their scan twins' area, less the decode and encode logic. That is within what the queue moves from one build to the next with its RTL unchanged (1,374.1 to 1,381.7 um2 in the medium-effort builds of section 2). It was not made, and the row-check bench compares the one-hot registers as they stand.

2. Changes
==========

Three RTL changes took sums and registers off paths that had time for them, and synthesis moved to high effort. The table gives each step on the one before it. Walk is the worst of the walker's candidate ends (``walk_cand``), S3 the worst of the pick unit's S3 ends (``site_target``, ``site_disp``).

===================================== ======== ======== ========== ======== ========= ======== ======== ========
Step                                  Commit   Cells    Area um2   Util.    Recorder  S3       Walk     All
===================================== ======== ======== ========== ======== ========= ======== ======== ========
release 2.0                           90b008f  45,430   6,314.3    53.14%   -50.2     -32.8    +30.6    -50.2
walker neighbours and BTB carry       ad91192  45,103   6,230.0    52.84%   +47.3     +62.5    +62.1    +20.3
counters' carry select on one count   50b972f  44,083   6,176.3    52.64%   -0.4      +47.5    +29.6    -0.4
pick unit successor in S3             70ae541  44,944   6,250.2    52.91%   -11.3     +33.2    +25.0    -11.3
synthesis at high effort              6271573  43,958   6,166.0    52.61%   +34.8     +20.9    +52.4    +20.9
===================================== ======== ======== ========== ======== ========= ======== ======== ========

Slacks are in ps at SS at placement. The changed unit itself went as follows, at its scan twins' area.

* **Walker** (327.0 to 298.2 um2). The region's successor and the neighbours of its upper 15 bits were registered at the table lookup, 70 flops behind their own clock gate. The region stays in the head entry while a request is walked, so they are formed from it. The BTB address selects the head record's 8-bit low sum first and then takes the region or its successor by its carry.
* **Event counters** (244.0 to 224.3 um2). Every counter had the carry select that only the queue-drop count, formed after its register, needs. The other ten add their held increments in plain sums again, and the read keeps the carry select, because the snapshot path reads the late drop count.
* **Pick unit** (1,149.2 to 1,138.2 um2). The line successor for the S3 BTB address was registered in S2 (42 flops). It is formed in S3 from ``pick_addr``, and ``site_btb_pc`` keeps +150.1 ps.
* **Synthesis at high effort** (6,250.2 to 6,166.0 um2). Synthesis builds at high and at medium effort and keeps the better, and it rated the medium build 0.6% worse. The pick unit gave 23.8 um2, the recorder 19.6, the queue 19.1 and the line scanner 13.4. It costs 148 s of synthesis processor time against 35 s.

Every change of the RTL draws the synthesis anew, so the units that did not change moved as well. The recorder, whose RTL was not touched, read 1,146.1, 1,126.7 and 1,211.2 um2 in the three medium-effort builds, and its placement slack moved between -11.3 and +47.3 ps. High effort on release 2.0's RTL alone gave 6,203.8 um2 and 52.74%, with the recorder at -73.1 ps on 500 ends at placement, so the RTL changes are needed beside it.

The figure of +30.6 ps for the recorder in the Design Specification, section 6.3, was taken with the recorder's change alone on release 1.5's sources. Release 2.0's own netlist read -50.2 ps there, on the recorder's merge into row 1 (``u_record.g_entry[0].data[160]`` to ``u_record.g_row[1].records[174]``), and -32.8 ps on ``site_target``.

3. Result
=========

The netlist of commit 6271573, unchanged at commit 1ec078b, gives the floorplan check's line::

  PASS utilization            52.61 % of the core with 102.9 um2 of spare cells, at most 53.0 %

That is 81.1 um2 of cells under 52.9% and 108.8 um2 under the limit. At placement every group meets, the worst by +20.9 ps (``u_pick.pick_kind[11]`` to ``u_pick.site_target[281]``). The recorder reads +34.8 ps, the filter read enables (``macro_in``) +92.5 ps, the counter snapshot (``cdc_data``) +143.4 ps. The SLVT share is 10.0% (``make checks-synth``), which also found no withdrawn macro.

The checks below ran at commit 1ec078b, whose RTL is that of commit 70ae541, and on its netlist.

======================================================================= ==========================================================
Check                                                                   Result
======================================================================= ==========================================================
``make bench`` (10/9 ns)                                                12 of 12 runs pass, record rate 94.60%, dense 61.35%, latency 7, line rate 100%
``make bench-slow`` (1.25 ns)                                           12 of 12 runs pass, record rate 94.48%, dense 61.54%
``make check-rows``                                                     every run passes with the rows and queue heads compared
``make test-record-stale test-check-rows test-check-match``             each faulty copy fails in its own phases or checks, as it must
``make test-check-queue test-walk-ind-transfer``                        each faulty copy fails in its own phases or checks, as it must
``make test-periods`` (1.25 ns)                                         the stale-row, row-check and transfer-bit copies fail there too
``make equivalence`` on build/cpf/5_place.v                             proved equivalent to the RTL, in 14 s
======================================================================= ==========================================================

4. Routed layout
================

The clock tree stage stopped on the netlist of commit 6271573 with ``scan chain 7: rebuffer420 (CKINVDCx20_ASAP7_75t_L) on the chain``. Placement repair had put a clock inverter on a net that also carries a scan step, and the scan reorder traced repeaters by the prefixes BUF, HB and INV only. The floorplan check's chain trace stopped at the same cell (``chain 7 forks or stops after 747 flops``), a failure that the utilization line of section 3 does not show. Both traces now step through CKINV cells as the scan shift check's trace already did (commits 03b8009 and 3be855b). The floorplan check then passes with chains of 1,069 and 1,068 flops, still fails on the same placement with one SI pin cut, and ``make test-check-floorplan`` fails on its four bad inputs.

``make eco THREADS=4`` then built the layout in 12 minutes, with the flow's own timing at +36.6 ps of setup at SS and +5.7 ps of hold at FF, no routing violations, 1,342 hold buffers and 52,674 cells. ``make gds picture sources hold-report`` and ``make signoff-checks`` followed on that build. The table gives the figures against run r22.

================================== ==================== ====================
Figure                             d24 (03b8009)        Release 2.0 (r22)
================================== ==================== ====================
Setup WNS, SS, func                +52.2 ps             +38.0 ps
Hold WNS, FF                       +5.7 ps              +5.4 ps
Skew over the clk registers, SS    32.3 ps (fails 25)   27.5 ps (fails 25)
Cells at synthesis                 43,958               45,430
Placed cells                       52,674               53,757
Hold buffers                       1,342                1,374
Starting utilization               52.61%               53.14%
Wire length                        544,720 um           562,550 um
Power on the workload              57.66 mW             57.24 mW
Scan chains                        1,068 to 1,069       1,082 to 1,083
================================== ==================== ====================

The sign-off command passed every check that it judged but ``record``, which holds the figures to those that run r22 recorded in runs/signoff.csv::

  fail excepted_endpoints: 228, recorded as 202 (within 0.02)
  fail synth_cells: 43958, recorded as 45430 (within 909)
  fail wire_length_um: 5.4472e+05, recorded as 5.6255e+05 (within 1.13e+04)
  SIGNOFF FAIL cpf (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

These figures moved with the netlist, so a sign-off run with ``--record`` must take them anew. Of the own steps, scan, four-state reset, row check, withdrawn macro, macro list, SLVT share, clock insertion at FF and cell count passed. The floorplan step failed on the chain trace before commit 3be855b, and ``make check-floorplan`` passes since. The skew over the ``clk`` registers failed at 32.3 ps, between ``u_queue.g_entry[5].data_q[11]`` and ``u_record.g_row[1].records[111]``. The timing study of the routed layout (``make timing-study STUDY_PERIOD_PS=1111``) read +50.4 ps worst on ``walk_cand`` and +52.0 ps on the recorder.

5. Not run
==========

The sign-off run was not repeated after commit 3be855b, and it ran without ``--record``. The layout of this section was built with release 2.0's clock tree stage, and its skew of 32.3 ps is that tree's on the new netlist. The clock tree of release 2.1 and run r24's figures are given in the record of the clock trials (runs/d24_clock.rst) and in run r24's record. The sign-off command ran its own tools beside each other on up to eight processes. The recorder's slack at placement moved by up to 120 ps between the builds of these runs, so the routed figure rests on this one netlist. High effort adds about two minutes to every synthesis, CI's included.
