=====================================================
Run r19: timing study of revision 2 at 900 MHz
=====================================================

A faster speed grade of revision 2 would run the core clock at 900 MHz (1.111 ns) with the outline, pins, edges and every other limit of release 1.4. This run measures what stands in its way. It changes nothing of the released design, its constraints, limits or CI. Two things were run. ``make timing-study`` timed the routed revision 2 layout of run r17 at SS, with a copy of the revision's constraints in which only the func period and the crossing bounds of one core period were set to 1,111 ps. ``make trial-layout`` synthesized the patched RTL at 1,111 ps and laid it out on the released floorplan through the clock tree and global route, in build/study/trial_1111. Both ran on four threads.

1. Method and calibration
=========================

The study reads the layout's DEF, extracts it in OpenROAD with the kit's rules and cut resistances as the sign-off command does, and times it in the router at SS with the sign-off's 5% OCV, the 10% derate on the macros' typical views and the 40 ps setup uncertainty. The router's own extraction read the revision 13.6 ps worse than sign-off (+36.1 ps against +49.7 ps), so it is not used. The crossing bounds were set to the new period because the Design Specification, section 5, defines them as one core period. Capture mode keeps its 10 ns clock, the scan rate, which the speed grade does not change. Each run writes its report to build/study/LAYOUT_STAGE_PERIOD/timing_study.rpt.

Before the period was changed, the study was run at the released 1,250 ps. It found the sign-off's worst func path, from ``u_record.g_entry[0].data[1]`` to ``u_record.g_row[1].records[46]``, and read its slack 0.4 ps lower, as the table shows.

=================================== ================= ================= =================
Figure at 1,250 ps, func, SS        Sign-off (r17)    Study             Difference
=================================== ================= ================= =================
Worst setup slack                   +49.7 ps          +49.3 ps          -0.4 ps
Data arrival at the endpoint        1,312.0 ps        1,312.5 ps        +0.5 ps
=================================== ================= ================= =================

2. Setup by path group at 1.111 ns
==================================

The groups are those of the flow's stage reports. The table gives the worst slack at 1,250 ps and at 1,111 ps, the total negative slack and the count of failing ends at 1,111 ps, all in func at SS (``make timing-study STUDY_PERIOD_PS=1111`` and ``=1250``). Groups marked with an asterisk rest on the macros' typical views and are estimates.

============== ============ ============ ============= ========
Group          WNS 1.25 ns  WNS 1.111 ns TNS 1.111 ns  Failing
============== ============ ============ ============= ========
recorder       +49.3        -89.7        -32,518.9     513
clk            +61.4        -77.6        -1,322.9      33
macro_in \*    +127.8       -11.2        -17.4         2
scan_in        +269.9       -923.5       -1,833.0      2
cdc_data       +142.1       +3.1         0             0
line_in        +194.9       +55.9        0             0
btb_ready      +203.5       +64.5        0             0
ind_ready      +260.0       +121.0       0             0
macro_read \*  +281.3       +142.3       0             0
pclk           +217.1       +148.6       0             0
scan_out       +252.3       +168.9       0             0
look_in        +309.3       +170.3       0             0
redir_in       +324.0       +185.0       0             0
line_ready     +367.5       +228.5       0             0
ind_out        +415.5       +276.5       0             0
cgt_read \*    +425.5       +286.5       0             0
btb_out        +452.5       +313.5       0             0
cdc_sync       +1,027.9     +888.9       0             0
resets         +1,097.4     +958.4       0             0
apb_out        +5,418.1     +5,418.1     0             0
apb_in         +5,021.6     +5,021.6     0             0
all groups     +49.3        -923.5       -35,692.2     550
============== ============ ============ ============= ========

The report's list of failing ends by register gives the classes below.

============================================ ====== ========== =========================================
Class                                        Ends   WNS (ps)   Endpoints
============================================ ====== ========== =========================================
Recorder merge into the region buffer rows   511    -89.7      ``u_record.g_row[*].records``
Recorder row flags                           2      -66.0      ``u_record.row_dirty``
Walker candidate                             19     -77.6      ``u_walk.walk_cand``
Scanner S3 targets                           12     -46.4      ``u_pick.site_btb_pc``, ``site_target``
Event counters                               2      -25.1      ``u_counters.count_q``
Filter macro read enable \*                  2      -11.2      ``ren_in`` of both filter macros
Scan inputs into APB registers               2      -923.5     ``u_regs.prdata_q`` scan inputs
============================================ ====== ========== =========================================

Every slack between ``clk`` registers, at ``clk`` ports and on the crossing bounds moves one for one with the period, so the layout meets setup as it is at 1,200.7 ps (832.8 MHz), set by the recorder's merge. Timed again at 1,201 ps, every such path met, the recorder with +0.3 ps.

The scan input class is not a path of the function. In func mode ``scan_in`` is constrained on ``clk`` and captured at the scan pins of ``pclk`` registers, and such paths are timed over the two clocks' common period. At 1,250 ps eight core cycles make one APB cycle. At 1,111 ps the clocks share no common period within the timer's reach, so it takes an edge of each 1 ps apart. The same holds at 1,201 ps, where the scan inputs read -951.5 ps and two lockup latch steps -287.7 and -407.4 ps. At exactly 10/9 ns (1,111.111 ps) nine core cycles make one APB cycle, and the scan inputs meet with +186.5 ps while every other group stays within 1 ps of its figure at 1,111 ps. The crossing bound on the counter snapshot (``cdc_data``) keeps +3.1 ps at one period. At the released bound of 1.25 ns it would keep +142.1 ps.

In capture mode every group meets at 1,111 ps, the worst by +4,490.5 ps, because ``clk`` stays at 10 ns there.

3. Worst paths of the failing classes
=====================================

The worst path of each class is given below at 1,111 ps, from the report's second section and its stage maps. Each path stands in full in timing_study_paths.rpt beside the report. Distance is Manhattan from start to end. The launch and capture figures are the clock latencies at the registers, and the check is the end's setup time. The Vt counts are of the cells on the data path.

============ ======= ===== ======= ======= ======= ======= ======= ======= ======= ===========
Class        Slack   um    Cells   Cell ps Wire ps Clk-out Check   Launch  Capture L/R/SLVT
============ ======= ===== ======= ======= ======= ======= ======= ======= ======= ===========
Recorder     -89.7   72.8  41      1,027.7 20.8    45.8    38.8    218.2   180.0   3/1/37
Walker       -77.6   120.0 34      908.2   25.5    151.6   43.3    216.7   186.3   5/0/29
S3 targets   -46.4   99.4  33      968.7   21.3    75.7    31.4    212.7   182.0   3/0/30
Filter \*    -11.2   88.9  17      820.1   45.9    101.8   50.0    222.0   147.0   9/4/4
Scan input   -923.5  3.4   2       110.3   0.2     port    25.2    port    173.0   0/2/0
============ ======= ===== ======= ======= ======= ======= ======= ======= ======= ===========

The paths run as follows.

- The recorder path starts at the oldest bundle's site field (59.3, 35.9) and ends at a record of row 1 (50.8, 100.2). It compares the site with every record, orders the sites by lane, raises the thermometer conf and picks the lowest-conf victim, in 41 cells of which 37 are SLVT. Wire takes 2% of it. The bundle entry is clocked behind its gate 38 ps after the row register, of which the common clock path gives back 10.5 ps.
- The walker path starts at bit 195 of the result register in the table channel (71.7, 88.8) and ends at the candidate register by the east edge (124.0, 21.1). The result register is an SDFHx1 RVT whose QN drives 9.5 fF with a 151.6 ps clock-to-output. The first two gates are revision 2's spares (``spare_c03_r05_02``, INVx2, 51.1 ps and ``spare_c03_r03_07``, AO22x1, 55.4 ps), which gate the hit with WALK_IND, and the target adder behind them is a carry chain of ten majority and full adder cells of 19 to 41 ps each.
- The S3 path runs from ``u_pick.pick_kind[2]`` (118.9, 111.5) south to ``u_pick.site_btb_pc[93]`` (110.5, 20.5). Its 33 cells are mostly the carry chain of an incrementer built from AND3 cells of about 30 ps each, and its wire is buffered to 21.3 ps.
- The filter path runs 88.9 um from queue entry 9 at the north (154.1, 141.2) to the read enable of the indirect filter macro (155.8, 54.0). Four of its stages, an OR5x1, two LVT inverters and a BUFx2, drive slews of 95 to 151 ps and take 308 ps. The macro's clock arrives 75 ps ahead of the queue register and its setup is 50 ps, both from the typical view.
- The scan input path is two buffers from the west pins to the register beside them.

The counters' path (-25.1 ps) is a 32-bit increment built as a ripple of OR2 cells at about 24 ps each.

4. Table read, bank select and tag compare
==========================================

The table read meets at 1,111 ps in one cycle. The table breaks its worst paths into parts, from the banks and from the registered bank select and tag into the hit bits, and from the banks into the row bits. The bank mux part ends at the last gate whose output also loads a row bit of the result register. Every macro figure rests on the typical view, so the table is an estimate.

============================================= ============ ============ ============ ============
Part (ps)                                     Banks to hit Select to    Tag to hit   Banks to row
                                                           hit
============================================= ============ ============ ============ ============
Launch clock at the macro or register         164.9        218.1        217.7        164.9
Clock-to-output (macro derated by 10%)        239.8        101.4        99.8         239.8
Wire to the first gate                        5.7          0.3          0.2          9.0
Bank select and bank mux                      222.4        484.5        0            284.7
Tag compare and hit                           307.9        307.9        550.3        0.2
Capture clock at the result register          181.9        181.9        181.9        185.6
Clock reconvergence pessimism                 10.5         17.0         10.5         10.5
Result register setup                         36.3         36.3         36.3         24.0
Slack at 1,111 ps                             +286.5       +121.5       +359.1       +544.5
============================================= ============ ============ ============ ============

The bank select, registered with the address, binds the read. Three RVT inverters (INVx1, INVx2 and INVx4, the last driving 42 mux gates) fan the select out in 241 ps, and the RVT mux gates behind them switch with slews of 160 ps, so the select reaches the mux output in 484.5 ps where the macro's read data takes 222.4 ps. The compare is built of fractional RVT cells (NOR5xp2, NAND2xp5, NOR4xp25) at 72 to 92 ps each. The read therefore keeps room for sizing and Vt beyond its +121.5 ps. The macros are clocked 53 ps ahead of the select register, as the Design Specification, section 8, plans.

5. Stage maps
=============

Each table gives, for every stage, the worst slack of the paths from its launching registers to its capturing ones at 1,111 ps, and the sum with the next stage. Where one stage fails and the sum is positive, a register moved between the two stages would share the slack without adding a cycle. The line to first BTB insert path takes edges 0 to 7 of the Design Specification, section 3.

==== ============================= ======== ========= ====== =========
Edge Stage                         Slack    With next Cells  Cell ps
==== ============================= ======== ========= ====== =========
0    line pins to line register    +55.9    +79.4     10     369.5
1    S1 predecode and starts       +23.6    +72.6     37     891.2
2    S2 pick and lane muxes        +49.0    +2.7      19     779.2
3    S3 targets and hash           -46.4    +1.2      33     968.7
4    Q queue write                 +47.6    +41.4     18     763.4
5    P queue read, filter address  -6.2     +106.6    17     851.4
6    skid, filter compare          +112.7   +426.3    16     778.4
7    insert port                   +313.5             3      127.9
==== ============================= ======== ========= ====== =========

On the insert path, S3 could give logic to S2 or Q, but either pair keeps under 3 ps together, so a moved register alone leaves no margin. The P stage's selection of the oldest BTB entry could move into the queue write (+41.4 ps together). The skid stage and the insert port have room, but the filter macro samples its read address at edge 5, so the P stage can hand them only the logic that does not feed that address. S1's worst path is the carry window's address increment, not the predecode.

The walk from the predicted call to the queue is mapped below by step, because the walker is a state machine and not a line of stages.

==== ============================= ======== ========= ====== =========
Step Stage                         Slack    With next Cells  Cell ps
==== ============================= ======== ========= ====== =========
w1   lookahead pin register        +170.3   +601.9    2      153.7
w2   request buffer                +431.6   +682.5    6      346.1
w3   table request                 +250.9   +372.4    12     545.7
w4   table read to result \*       +121.5   +768.0    11     780.4
w5   row load                      +646.5   +569.0    6      203.0
w6   candidate from the result     -77.6    -105.5    34     908.2
w7   candidate from the row        -28.0    +174.9    38     941.8
w8   ITT lookup \*                 +202.9   +564.3    12     657.2
w9   ITT read \*                   +361.4   +412.2    9      434.8
w10  queue write                   +50.9              19     836.2
==== ============================= ======== ========= ====== =========

The candidate is prepared from the result register in the cycle that the row loads, so w6 follows w4 directly. Together they keep +43.9 ps, so part of the target sum can move in front of the result register without a cycle, as long as the table read keeps its cycle. The row load (w5) has 646.5 ps that the candidate cannot use without a cycle.

The recorder's steps are mapped below.

==== ============================= ======== ========= ====== =========
Step Stage                         Slack    With next Cells  Cell ps
==== ============================= ======== ========= ====== =========
r1   bundle buffer write           +332.2   +595.7    8      460.9
r2   fill start                    +263.5   +352.1    15     630.6
r3   table request \*              +88.6    +823.6    16     670.5
r4   install from the result       +735.0   +645.3    3      150.5
r5   merge into the row            -89.7    -155.8    41     1,027.7
r6   row flags and LRU             -66.0    +510.6    41     1,005.8
r7   write-back \*                 +576.6             2      142.1
==== ============================= ======== ========= ====== =========

The merge reads the oldest bundle and the rows, which the bundle write (r1) and the install (r4) load with plenty of room. The compare of the sites with the records needs the rows as they stand, so only work that depends on the bundle alone can move into r1.

6. Trial layout at 1.111 ns
===========================

The trial synthesized the patched RTL from the study's constraints and ran the released floorplan, power grid, scan, placement and clock tree stages, then a global route stage with the route stage's repair (flow/global_route.tcl), and stopped there. The outline, macro places and orientations and the pins are those of release 1.4, as the floorplan DEF shows. The trial's copy of the constraints also takes WALK_IND's transfer bit from the synthesized register alone, because a new layout holds an unused spare flop under the name that the bit has in the revision. The flow sets no SLVT bound of its own, so repair was free to use SLVT, and the project's Vt check holds the share to 25%.

Synthesis reported 43,907 cells, against 43,565 for the patched RTL at 1,250 ps, and estimated the clock missed by 97 ps (35 ps at 1,250 ps). The stages took 2, 5, 5, 30, 317 and 108 s.

The table gives the trial's figures by stage at 1,111 ps beside release 1.4's stages at 1,250 ps (run r17's stage logs). The trial's placement and tree are timed by ``make timing-study`` on its DEFs with placement estimates, which read the same worst slacks as the stages' own reports, and its global route by the stage's own report on global-route estimates.

================================ ========== ========== ========== ========== ========== ==========
Figure at SS, func               Trial      Trial      Trial      Release    Release    Release
                                 place      tree       global     place      tree       global
                                                       route                            route
================================ ========== ========== ========== ========== ========== ==========
recorder WNS (ps)                -73.7      +21.8      +1.7       +3.9       +38.2      +33.0
clk WNS (ps)                     -8.1       +68.4      +46.3      +18.1      +53.4      +42.7
macro_in WNS (ps) \*             +42.4      +59.0      +75.3      -12.3      +74.4      +55.4
line_in WNS (ps)                 +162.1     +125.1     +40.4      +230.5     +210.9     +168.2
TNS but scan_in (ps)             -10,567.2  0          0          -12.3      0          0
Failing ends but scan_in         509        0          0          1          0          0
scan_in WNS (ps)                 -797.3     -805.2     -824.5     +376.9     +273.4     +260.2
scan_in failing ends             3          3          3          0          0          0
Hold WNS, every mode (ps)        +16.4      -38.7      -21.2      +13.7      +5.0       +7.5
Cells                            51,418     53,730     55,367     50,337     51,522     52,366
Hold buffers                     0          969        2,452      0          709        1,551
SLVT share                       15.2%      19.0%      20.4%      10.2%      8.4%       10.7%
Utilization (placer)             54.5%      55.4%      55.9%      54.2%      54.8%      55.0%
Edges over derated capacity                            24                               46
Edges over real capacity                               0                                0
================================ ========== ========== ========== ========== ========== ==========

Global route found 69 gcell edges over the derated capacity in the trial before repair, and 24 after it, all with free tracks. The release had 82 and 46. Hold at placement is at SS alone, because that stage loads no FF corner.

Physical work alone closes every logic class at global route, the recorder by +1.7 ps, with 20.4% SLVT and the outline kept. The release gained 16.7 ps from its global route (+33.0 ps) to sign-off (+49.7 ps). If the trial gained the same, it would reach about +18 ps at sign-off. This is an estimate, because no detailed route, ECO stage or extraction was run on the trial.

The scan input class fails in the trial as in the revision, for the clock relation of section 2. Hold repair does not pad a path that misses setup, so the same scan inputs keep the hold miss of the table (-21.2 ps at SS, -15.5 ps at FF). Every other hold class meets. The trial took 2,452 hold buffers by global route, against 1,551 in the release.

7. Causes and changes
=====================

Each failing class is given below with its cause, the change it would need and the gain expected. Every change keeps the 7-cycle latency and the one-cycle table read.

- **Recorder merge and row flags** (-89.7 ps, 513 ends). The cause is logic depth. The path has 41 cells, 37 of them SLVT already, so Vt has little left to give, and its wire is 2%. Re-synthesis at the new period with the flow's repair closed it in the trial (+1.7 ps at global route, about +18 ps expected at sign-off). That is the change to plan on, with the RTL unchanged. The entry's clock arrives 38 ps after the row's, but the 25 ps skew limit over the ``clk`` registers (Design Specification, section 8.1) leaves no room to trade it. Should the margin not hold, an RTL change would compare each held bundle with the rows one cycle ahead, as the bundle moves up the buffer, and forward a row that a merge or install writes in that cycle. The compare and its fan-out take 160 ps of the path (264.0 to 424.4 ps), and a forward mux costs 30 to 60 ps, so about 100 ps is expected (estimate).
- **Walker candidate** (-77.6 ps, 19 ends) and **row candidate** (-28.0 ps). The causes are revision 2's spare gating, a weak result register and a ripple target adder, over 120 um. A metal-only revision cannot resize or add cells, so the change is a new build of the patched RTL, where WALK_IND gates the hit in synthesized cells beside the walker and the register can be sized. The spares and their wire take 106.5 ps, and the register's 151.6 ps clock-to-output compares with 45.8 ps for the SDFHx4 SLVT that starts the recorder's path, so 100 to 150 ps is expected (estimate). The trial reached +46.3 ps at global route. If more is needed, the low bits of the target sum can move in front of the result register, where w4 and w6 keep +43.9 ps together.
- **S3 targets** (-46.4 ps, 12 ends) and **event counters** (-25.1 ps, 2 ends). The cause is logic depth: both are ripple carry chains that synthesis built because they met 1.25 ns. Synthesis at the new period builds shorter carries (26 cells on the trial's worst S3 path against 33), which closed both in the trial (the clk class +68.4 ps after the tree). Moving S3 logic into S2 or Q leaves under 3 ps, so the RTL gives no better answer.
- **Filter macro read enable** (-11.2 ps, 2 ends, estimate). The causes are the 89 um from the queue's north rows to the filter macros, slow LVT repeaters with slews up to 151 ps, and the macro access (a 75 ps clock advance and 50 ps setup from the typical view). Sizing the four slow stages up, and the two inverters to SLVT, should gain 60 to 90 ps, since their slews are two to three times those of the stages beside them (estimate). The trial closed it with +75.3 ps. A registered pointer to the oldest BTB entry, kept at queue write, would take the selection off the P stage (+41.4 ps together with Q).
- **Scan inputs into APB registers** (-923.5 ps, 2 ends). The cause is the clock. At 1,111 ps the core and APB clocks have no common period within reach, so the func mode's scan paths between them get a 1 ps window. Stating the grade's period as exactly 10/9 ns (1,111.111 ps) in the constraints keeps a common period of 10 ns, and the class then meets with +186.5 ps. No design change is needed, and the hold misses that follow from it in the trial go with it.

The port budgets at their absolute values do not fail. The line inputs keep +55.9 ps, and 83 ps of their path is hold padding that the 0 ps minimum input delay needs. The clock tree is unchanged at 228.0 ps of insertion, under the 350 ps limit.

8. Power and IR drop at 900 MHz
===============================

Power and IR drop were not run at 900 MHz. They are scaled below from the sign-off's figures of run r17 on the workload at TT. Switching and internal power are taken to grow with the clock by 1,250 / 1,111 = 1.125, and leakage to stay. The sign-off adds each macro's full-activity power (18 mW in all) to the power it finds for the macros, and the table gives that allowance both as it stands and grown with the clock. Every figure here is an estimate, and the macro figures rest on their typical views.

============================================ =============== =================
Power (mW)                                   800 MHz (r17)   900 MHz (scaled)
============================================ =============== =================
Standard cells, switching and internal       12.04           13.55
Standard cells, leakage                      0.07            0.07
Macros on the workload, dynamic              21.60           24.30
Macros, leakage                              1.03            1.03
Macros' full-activity allowance              18.00           18.00 to 20.25
**Total**                                    **52.74**       **56.95 to 59.20**
Static IR drop, worst rail                   1.35% (9.5 mV)  1.46% to 1.52%
============================================ =============== =================

The static drop is linear in the currents, and both the cells and the macros grow by about the same factor, so the drop is scaled with the total. It stays under the 3% limit with room. The trial's power was not computed. Its 20.4% SLVT and about 6% more cells than the release at global route would add leakage, which is small at TT.

9. Run and not run
==================

The commands below were run in build/study.

- ``make timing-study STUDY_LAYOUT=FOLDER`` on the routed revision 2 layout of run r17, at 1,250, 1,111, 1,111.111 and 1,201 ps, with one extraction in OpenROAD serving all four.
- ``make trial-layout`` at 1,111 ps, through synthesis, floorplan, power grid, scan, placement, clock tree and global route.
- ``make timing-study STUDY_LAYOUT=build/study/trial_1111 STUDY_STAGE=5_place STUDY_PARASITICS=placement STUDY_CLOCK_TREE=0 STUDY_CONSTRAINTS=build/study/trial_1111/sdc``, and the same for 6_cts with the tree.
- ``scripts/check_vt.py`` on the trial's DEFs, and the release's synthesis with the changed synthesis script, which gave the released netlist byte for byte.

These were not run.

- No detailed route, ECO stage, extraction or sign-off of the trial, so its figures are estimates at global route.
- No hold study of the revision at 1,111 ps, no TT or FF setup, and no shift mode, which keeps its 10 ns clock.
- No power or IR analysis at 900 MHz. Section 8 scales the sign-off's figures.
- No bench, equivalence, crossing or clock check on the trial. The trial netlist was not proved equal to the patched RTL.
- None of the RTL changes of section 7 was written or tried.
