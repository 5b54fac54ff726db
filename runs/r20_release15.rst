=====================================================
Run r20: sign-off of release 1.5 with --record
=====================================================

``make signoff SIGNOFF_FLAGS=--record`` rebuilt the design from a fresh clone of commit dbd09e7, with the locked limits beside it, on eight threads. The commit holds revision 2 in the sources (WALK_IND's transfer bit in the transfer word's register, the core copy in the configuration register), the scan constraints of ``func`` that follow each scan input's register clock and bound the lockup steps as crossings, and the one level ``cpf``. The run built the layout to GDS on the floorplan script of release 1.4.1, ran the sign-off command, which recorded its figures in runs/signoff.csv, and ran every own check. It took 45 minutes and ended with ``signoff: every step passed``. The command's last line was::

  SIGNOFF PASS cpf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

1. Results
==========

The sign-off command passed every check it judged, and all 11 own steps passed. The record replaced run r16's rows of ``cpf`` with the new layout's 18 figures. It left the 18 rows of the former level ``cpf_eco`` as they were, and those were taken out of runs/signoff.csv by hand, because that level no longer exists. Against those rows the figures of the new layout moved, as a development run of the same commit showed before this one (``record`` failed there on the exceptions, 16 against 14, the excepted endpoints, 208 against 158, and the wire length, 507,238 against 527,270 um). The two new exceptions are the lockup steps' bound and hold waiver, which cover the 50 more endpoints.

The floorplan DEF was compared with run r18's release 1.3 floorplan. The die area, every macro's place and orientation and every pin are equal. The power grid and the spare clusters are built by the same scripts and settings.

The table sets the layout's figures against release 1.4.1's.

================================== ==================== ====================
Figure                             Release 1.5 (r20)    Release 1.4.1 (r18)
================================== ==================== ====================
Setup WNS, SS, func                +57.0 ps             +49.7 ps
Hold WNS, FF                       +7.6 ps              +5.3 ps (revision)
Clock insertion, every clk sink    239.9 ps             228.0 ps
Skew over the clk registers, SS    20.8 ps              19.9 ps
pclk mean against clk mean         -9.1 ps              -17.6 ps
SLVT share                         12.2%                10.8%
Placed cells                       51,502               51,838
Cells at synthesis                 43,111               43,492
Utilization, floorplan / routed    51.75% / 54.7%       51.84% / 54.7%
Wire length                        507,238 um           527,270 um
Power on the workload              52.84 mW             52.74 mW
Static IR drop                     1.36%                1.35%
Hold buffers                       1,344                1,023
================================== ==================== ====================

The hold buffers by class, from ``make hold-report``, are set against release 1.4.1's release 1.3 layout below.

============ ============ =================
Class        Release 1.5  Release 1.4.1
============ ============ =================
line_in      986          673
look         50           39
redir        190          102
btb_ready    1            2
ind_ready    1            2
apb_in       8            7
scan_in      12           8
resets       4            1
scan_step    61           109
core         28           78
crossing     3            2
total        1,344        1,023
============ ============ =================

The scan steps fell from 109 to 61 and the core class from 78 to 28. The port input classes rose, the line inputs by 313. Their cause was not traced in this run.

2. Timing study at 1,201 and 1,111 ps
=====================================

``make timing-study`` timed a development build of the same commit, whose routed DEF equals this run's, at SS in ``func`` with the core period and the crossing bounds set to 1,201 and 1,111 ps. The scan classes meet at both periods, and each other group moves by the 90 ps between them, as the excerpt gives.

============ =========== ===========
Group        1,201 ps    1,111 ps
============ =========== ===========
scan_in      +472.7      +418.7
scan_out     +290.3      +236.3
pclk         +4,604.3    +4,604.3
recorder     +7.2        -82.8 (512)
clk          +32.2       -57.8 (45)
macro_in     +70.0       -20.0 (1)
line_in      +103.4      +13.4
cdc_data     +108.8      +18.8
============ =========== ===========

The layout meets setup at 1,193.8 ps, set by the recorder's merge (``u_record.g_entry[0].data[2]`` to ``u_record.g_row[0].records[64]``). Release 1.4's revised layout read -923.5 ps on the scan inputs at 1,111 ps and the lockup steps -287.7 and -407.4 ps at 1,201 ps, against the clocks' common period.

3. Not run
==========

No hold study at the shorter periods, and no trial layout at 1,111 ps, were run on this release. The release build is run r21.
