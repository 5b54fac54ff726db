====
Runs
====

Each run that decided something has a record beside this table. Slacks are the worst over modes and corners: setup at SS in func, hold at FF. Figures marked (ECO) come from the flow's ECO stage, the rest from the sign-off command. Area is the core area, and cells are placed cells without taps and fill.

===== ========= ======= ============== ============ ======== ============ ========== ========= ========= ================
Run   Commit    LANES   Stage reached  Setup WNS    TNS      Hold WNS     Overflow   DRC       Core um2  Cells, verdict
===== ========= ======= ============== ============ ======== ============ ========== ========= ========= ================
r01   7848ec7   4       ECO, GDS       +16.6 (ECO)  0        +7.0 (ECO)   0          4         26,012    41,608
r02   7848ec7   4       sign-off       +22.8        0        +2.9         0          4         26,012    41,608, FAIL
r03   495635d   6       global route   +61.4 (CTS)  0        +5.2 (CTS)   3 edges    not run   27,381    stopped
r04   9347def   6       sign-off       +49.0 (ECO)  0        +7.5 (ECO)   0          0         27,726    FAIL (2 checks)
r05   88f5a4c   6       sign-off       +33.7        0        +8.6         0          0         27,726    48,474, PASS
r06   3e4d3a2   6       sign-off       +84.8        0        +7.6         0          0         27,726    48,674, PASS
r07   66b5ffc   6       release        +84.8        0        +7.6         0          0         27,726    48,674, PASS
r08   ad693bd   6       sign-off       +60.5        0        +7.3         0          0         27,726    52,685, FAIL
r09   a40c1ce   6       release        +60.5        0        +7.3         0          0         27,726    52,685, PASS
r10   8569040   6       sign-off       +64.9        0        +6.0         0          0         27,726    52,105, FAIL
r11   f926c56   6       sign-off       +58.9        0        +5.4         0          0         27,726    50,682, PASS
r12   ca335db   6       release        +58.9        0        +5.4         0          0         27,726    50,682, PASS
r13   1ea5295   6       sign-off       +59.6        0        +2.3         0          0         27,726    51,892, FAIL
r14   20d0c19   6       sign-off       +49.7        0        +5.4         0          0         27,726    51,838, PASS
r15   a834592   6       release        +49.7        0        +5.4         0          0         27,726    51,838, PASS
r16   2715e62   6       sign-off       +49.7        0        +5.4         0          0         27,726    51,838, PASS
r16e  2715e62   6       revision       +49.7        0        +5.3         0          0         27,726    51,838, OPEN
r17   2b02706   6       release        +49.7        0        +5.4         0          0         27,726    51,838, PASS
r17e  2b02706   6       revision       +49.7        0        +5.3         0          0         27,726    51,838, FAIL
r18   bf95fa8   6       release        +49.7        0        +5.4         0          0         27,726    51,838, PASS
r18e  bf95fa8   6       revision       +49.7        0        +5.3         0          0         27,726    51,838, PASS
r19   f910a50   6       global route   -89.7 (900)  -35,692  not run      0          not run   27,726    55,367 (trial), study
r20   dbd09e7   6       sign-off       +57.0        0        +7.6         0          0         27,726    51,502, PASS
r21   084e8a5   6       release        +57.0        0        +7.6         0          0         27,726    51,502, PASS
r22   4e41bce   6       sign-off       +38.0        0        +5.4         0          0         27,726    53,757, PASS (own steps FAIL)
r23   e8173c0   6       release        +38.0        0        +5.4         0          0         27,726    53,757, PASS (own steps FAIL)
r24   c8effc6   6       sign-off       +58.1        0        +8.4         0          0         27,726    53,187, PASS
r25   5394e60   6       release        +58.1        0        +8.4         0          0         27,726    53,187, PASS (views FAIL)
r26   d35744d   6       release        +58.1        0        +8.4         0          0         27,726    53,187, PASS
r27   459d162   6       sign-off       +42.5        0        +3.0         0          0         27,726    52,152, PASS
r28   f2c9171   6       release        +42.5        0        +3.0         0          0         27,726    52,152, PASS
===== ========= ======= ============== ============ ======== ============ ========== ========= ========= ================

The layout picture runs/cpf.png is the layout of run r27, drawn by the flow's picture stage and reduced to 480 pixels wide. runs/r14_spares.png is the map of the spare cells that ``make spare-report`` drew on run r14's layout, and runs/r16_spares.png that of ``make revision-spares`` on run r16's revised layout, with the taken spares in blue. runs/signoff.csv holds the figures that run r27 recorded with ``--record``. Runs r06 to r15 were built from fresh clones with the locked limits beside them. Run r07 is release 1.0 (``make release`` at commit 66b5ffc), and its layout equals run r06's. Run r08 is the first full run of release 1.1, with the recorder of the Design Specification, section 3.1. It failed on one check, the netlist simulation from all ones, whose reference model reported its start state before its reset had cleared it; the model was corrected in commit 8e160b2. Run r09 is release 1.1 (``make release`` at commit a40c1ce), and its layout equals run r08's. Run r10 is the first full run of release 1.2. The sign-off command passed, but the project's clock insertion check failed with 48.5 ps of skew over the ``clk`` registers, whose cause its record gives. Run r11 signed release 1.2 off with the clock and hold work that followed, and run r12 is release 1.2 (``make release`` at commit ca335db), whose layout equals run r11's. The verdict of r12 is the sign-off command's. Its view check failed on the lookahead inputs' setup in the FF abstract, 0.20 ps beyond the check's tolerance, as its record gives. Run r13 is the first full run of release 1.3, with the spare cells. The sign-off command passed, but the project's clock insertion check failed with 27.0 ps of skew, which its record traces to one clock leaf and to the ECO's 5 ps surplus rule. Cells from run r13 on include the 935 spare and tie cells. Run r14 signed release 1.3 off with the 10 ps rule of release 1.2, and run r15 is release 1.3 (``make release`` at commit a834592), whose layout equals run r14's and whose view check passed. Run r16 rebuilt release 1.3 (row r16) with a routed DEF equal to run r14's, and built revision 2, release 1.4, on it (row r16e, level ``cpf_eco``). The sign-off command passed release 1.3 and ended OPEN on the revision, on the locked frozen layers that the revision must change, which its record explains. Run r17 is release 1.4 (``make release`` at commit 2b02706). Its layouts equal run r16's. Release 1.3 passed under the release bars, and the revision failed them on the frozen layers alone, which the release bars do not allow to stand open. The views of the revised layout passed the view check. Run r18 is release 1.4.1 (``make release`` at commit bf95fa8), with the locked frozen layers of the revision corrected to those that must not change and the bench phase ``walk_ind_transfer``. Its layouts equal run r16's, and both levels passed under the release bars (row r18e for the revision). Run r19 is a timing study of revision 2 at a 900 MHz core clock. Its setup figures are those of run r17's routed revised layout timed at 1.111 ns, which meets setup as it is at 1,200.7 ps, and its cell count is that of a trial layout of the patched RTL at 1.111 ns, which met every class but the scan inputs at global route. Run r20 is the sign-off of release 1.5, revision 2 built from its own sources on a new layout with the floorplan of release 1.4.1, with its figures recorded. Its routed DEF equals that of a development run of the same commit, which the timing study of its record timed at 1,201 and 1,111 ps. Run r21 is release 1.5 (``make release`` at commit 084e8a5). Its layout equals run r20's, and its view check passed. Run r22 is the sign-off of release 2.0 at a core period of 10/9 ns, with its figures recorded. The sign-off command passed, and two own steps failed, the skew over the ``clk`` registers (27.5 ps against 25 ps) and the starting utilization (53.14% against 53.0%), as its record gives. Run r23 is release 2.0 (``make release`` at commit e8173c0). Its layout equals run r22's, the command passed under its release bars with the record 20 of 20, its view check passed, and the same two own steps failed. Run r24 is the sign-off of release 2.1, with its figures recorded. The sign-off command passed and every own step passed, the skew over the ``clk`` registers at 20.0 ps and the starting utilization at 52.61%. The development runs d24 that chose its clock tree and recovered its area have records of their own (runs/d24_clock.rst and runs/d24_area.rst) and no rows in the table. Run r25 is release 2.1 (``make release`` at commit 5394e60). Its layout equals run r24's, the command passed under its release bars with the record 20 of 20, every own step passed, and the view check failed on the line inputs' hold at SS, which the SS abstract reads 12.7 ps worse than the layout, as its record gives. Run r26 is release 2.1.1 (``make release`` at commit d35744d), with the abstracts written on the sign-off timer's delays. Its layout equals run r24's, the command passed under its release bars with the record 20 of 20, every own step passed, and the view check passed all 14 groups at both corners within 0.68 ps, with ``make test-check-views`` run and passing. The development runs d26 that found the cause and chose the fix have a record of their own (runs/d26_views.rst) and no rows in the table. Run r27 is the first full run of release 2.2, with the reset edges mended in the RTL and the flow of release 2.1.1, on a new layout. It ran as ``make release`` at commit 459d162 and failed only the comparison with run r24's recorded figures, as a new layout must. The sign-off command was then run on the same build with ``--record`` and passed, and its figures are the row's. Every own step and the view check passed. Run r28 is release 2.2 (``make release`` at commit f2c9171). Its synthesized netlist and routed DEF equal run r27's, the command passed under its release bars with the record 20 of 20, every own step passed, and the view check passed all 14 groups at both corners within 0.69 ps, with ``make test-check-views`` run and passing.
