=====================================================
Development runs d24: clock tree of release 2.1
=====================================================

Release 2.0 failed the project's clock insertion check with 27.5 ps of skew over the ``clk`` registers at SS, against 25 ps (run r22). These development runs, made ahead of run r24, read the check's groups by clock gate on run r22's layout and then built trial trees on release 2.0's placement (commit 90b008f), each from the clock tree stage through the ECO with ``make eco THREADS=7``. The skew is that of ``scripts/clock_insertion.tcl`` on the ECO's extracted wires at SS. Setup, hold and the hold buffer count come from the ECO stage's own report, and the classes from ``make hold-report``. A rebuild of trial G on eight threads gave a routed DEF equal to the seven-thread one (MD5 c666d5cfb63c6311e8acf1a28e39041e).

1. Groups of release 2.0
========================

The check's new table (commit 28bdc11) gives each clock gate against its registers. On run r22's layout two groups lay more than 10 ps from the register mean of 215.5 ps. The table gives them, with two of the next latest for comparison. The output arrival is the group's mean less the delay from the gate's output to its registers.

============================== ===== ============== ========= ========== ======== ========== ====== =========
Gate                           Regs  Box, um        To centre To furthest Output   To leaves  Edge   From mean
============================== ===== ============== ========= ========== ======== ========== ====== =========
``u_walk.u_row_gate``          176   20.0 x 75.3    1.6 um    44.7 um    182.8 ps 44.5 ps    28.0   +11.8 ps
``u_walk.u_cand_gate``         100   48.9 x 64.3    29.4 um   76.0 um    185.1 ps 41.0 ps    36.9   +10.7 ps
``u_record.g_entry[2]``        286   69.2 x 115.6   20.3 um   97.1 um    149.6 ps 71.2 ps    28.8   +5.4 ps
``u_queue.g_entry[14]``        100   42.7 x 113.1   3.0 um    77.2 um    167.3 ps 53.1 ps    39.6   +4.9 ps
============================== ===== ============== ========= ========== ======== ========== ====== =========

Both walker gates drive their leaves directly, so their branches take only 41 to 45 ps, but their outputs switch 15 to 35 ps after those of the other gates. The tree builder had fed their clock inputs from a deep point of the trunk. It had no skew bound and spent skew on setup, where the walker's candidate paths then kept +6.1 ps at placement. The gate trim already held both gates at the fastest gate cell (ICGx5, SLVT) and could not pull them in. The candidate gate also stood 29.4 um from the centre of its registers, so its furthest register lay 76 um away. The edges were 28 and 37 ps, so the edge was not the cause in this layout.

2. Trials
=========

Each trial below changes the clock tree stage alone. The table gives the result of each against release 2.0 as built.

===== ============================================== ======== ============================== ======== ======== ========
Trial Change at the clock tree stage                 Skew     Latest group (from mean)       Setup SS Hold FF  Hold buf
===== ============================================== ======== ============================== ======== ======== ========
r22   as built in release 2.0                        27.5 ps  walker row (+11.8)             +31.3    +5.4     1,374
A     skew bound of 15 ps                            24.6 ps  walker row (+7.4)              +50.3    +5.6     1,132
B     each gate at the centre of its registers       28.0 ps  record entry 0 (+5.9)          +56.5    +4.9     1,348
C     A and B                                        22.2 ps  CGT copy (+5.9)                +38.3    +5.3     1,395
E     A, with clock gates cloned by the tree builder 21.7 ps  a queue entry clone (+12.1)    +48.6    +7.1     1,630
F     A without the leaf move of release 2.0         29.4 ps  record row 0 (+9.9)            +33.8    +5.4     1,212
G     C, with each branch below a gate trimmed alone 15.3 ps  walker head (+4.9)             +37.8    +6.3     1,331
H     G, with sink clusters of at most 30 um         28.3 ps  walker tail (+8.1)             +43.4    +2.4     1,758
I     A, with each branch below a gate trimmed alone 25.6 ps  CGT copy (+8.6)                +50.3    +5.6     1,157
J     G without the leaf move                        19.6 ps  queue entry 15 (+8.8)          +38.8    +3.0     1,274
===== ============================================== ======== ============================== ======== ======== ========

A bound of 10 ps built the same tree as 15 ps, because the tree builder keeps about 35 ps in reserve for what legalization and routing add and reached 12.4 ps either way. That trial was stopped in the ECO.

The bound alone (A) took the walker gates in and cut the hold buffers by 242, for 12 ps more insertion delay. The recorder's row branches then set the skew: in A a row leaf stood at 244.7 ps while its group's mean was 235.4 ps. Centring the gates did nothing on its own (B), where the latest sink moved to an ungated register of the pick unit, but with the bound it brought the recorder's and queue's branches closer (C). The branch trim then sized each buffer that a gate drives for the registers behind it. In C the CGT result gate drove two branch buffers, its registers spread over 15.9 ps, and the gate trim had sized the gate and its group as one. With it the skew fell to 15.3 ps (G). Without the centred gates the same trim left the recorder's row 0 branch 21.2 ps wide (I).

Cloned clock gates (E) met the limit too, but the tree builder made 169 clones of the 34 gates, which the equivalence proof and scan order would have to follow, and the hold buffers rose to 1,630. Sink clusters of at most 30 um (H) made more, smaller leaves, and the skew rose to 28.3 ps with 1,758 hold buffers. Neither was kept.

The leaf move of release 2.0 moves each leaf buffer that stands more than 50 um from its driver below a gate halfway towards it. It still served the new tree: without it the skew rose from 15.3 to 19.6 ps (J against G) and from 24.6 to 29.4 ps (F against A). It stays.

Release 2.1 takes trial G: the skew bound (tools/cts_hook.tcl, commit 86c6852), the centred gates and the branch trim (commit 2ce4406), and the leaf move.

3. Hold buffers
===============

The table gives the hold buffers by class for release 2.0, for trial G on release 2.0's netlist, and for the development build of commit c8effc6, which joins trial G's tree with the area-recovered netlist of the development runs d24 (runs/d24_area.rst). Counts are from ``make hold-report``.

============= ========= ========= ==============
Class         r22       Trial G   c8effc6 build
============= ========= ========= ==============
line_in       815       939       734
redir         162       197       144
look          18        17        84
scan_step     64        86        113
core          298       56        390
others        17        39        33
**total**     1,374     1,331     1,498
============= ========= ========= ==============

On release 2.0's netlist the core class fell from 298 to 56 once the gated branches were balanced. On the area-recovered netlist it rose to 390. Of these, 212 serve the short paths from the recorder's rows into the CGT copy buffer, whose gate group stood 3.5 ps after the register mean while the row groups stood 2.3 and 2.6 ps before it. Another 178 serve the bundle buffer's shift between the recorder's entries. The gate and leaf trims leave each group up to their 3 ps tolerance from the mean on either side, so two groups joined by short paths can stand 6 ps apart, and the 5% derate on the clock cells adds to that skew in the hold check.

A tolerance of 1.5 ps was tried on the build of commit c8effc6. It took the core class to 288, but the line inputs rose to 904 and the total to 1,615, and the skew to 23.8 ps. It was not kept.

The line inputs move with the port registers' place against the register mean, from which the port budgets count. In trial G their latest register stood 3.4 ps after the mean and in trial A 2.8 ps. Their buffers kept a median hold slack of 26.0 ps in trial G against 18.1 ps in trial A, since most of them were inserted after global routing, where the estimate was more pessimistic than the extracted wires. The ECO takes out a buffer only when its path keeps 10 ps beyond the buffer's delay (Design Specification, section 8.2), so those stayed.

4. Macro clock advance
======================

With the gates at the centre of their registers, the macro clock taps moved. In the development build of commit c8effc6 six of the ten macro clock pins came within 10 ps of the planned 50 ps advance, and four stood 31.2 to 36.5 ps ahead of the register mean (the ECO's report, worst distance 18.8 ps), where trial A had kept every pin within 3.0 ps. The tap search ranks the trunk nets within 30 um of a macro ahead of the rest and tries the first six. Near those four macros every near net ended a level later than the target. A trial took the near and far nets in turn, so that the six trials saw the best of both. It brought eight pins within 10 ps (worst distance 18.3 ps), but the skew over the ``clk`` registers rose to 27.4 ps, because the taps load the trunks that the registers share. It was not kept, and the advance stays open.
