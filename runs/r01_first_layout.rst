==================================================
Run r01: first synthesis and layout, LANES = 4
==================================================

The first synthesis of the whole RTL at ``LANES`` = 4 gave 32,608 cells, 7,383 of them registers, against the plan's estimate of 42,000. The flow took it from floorplan to a routed and ECO-repaired layout in about six minutes on eight threads. The netlist and layout were made at commit 7848ec7.

The cells by unit were these, from the synthesis report (logic is optimized across module borders and then regrouped, so the split is approximate).

=============== ====== =============== ======
Unit            Cells  Unit            Cells
=============== ====== =============== ======
u_scan          4,351  u_queue         5,901
u_pick          5,752  u_filter_btb    1,837
u_record        4,358  u_filter_ind    1,833
u_cgt           2,064  u_regs            165
u_walk          1,738  u_cdc             430
u_itt             671  rest            3,500
=============== ====== =============== ======

The layout figures follow, as the flow's ECO stage and the sign-off run r02 on the same layout reported them.

============================== ======================
Figure                         Value
============================== ======================
Core                           180.4 x 144.2 um
Utilization at the floorplan   53.06%
Placed cells (no taps, fill)   41,608
Setup WNS, func SS             +16.6 ps (ECO), +22.8 ps (sign-off)
Hold WNS, shift FF             -43.5 ps before the ECO, +7.0 ps after
Global route overflow          0
Router markers                 4 (M4 spacing)
============================== ======================

Decision. The layout held 1.28 times the synthesized cells. Synthesis at 5 and 6 lanes gave 36,084 and 39,967 cells, so 5 lanes would place about 46,000 cells and 6 lanes about 51,000. ``LANES`` was set to 6, nearest the planned 50,000. At 6 lanes the synthesis estimate missed 1.25 ns by 76 ps on the recorder's merge path, from the bundle buffer head through the set compare and the six-lane merge chain into the region buffer row, so the recorder was restructured (registered row hit, thermometer-coded confidence, record mux chained in lane order). Synthesis at 6 lanes then met the period, with 101 ps to spare at a 92% aim.

Hold in the test modes missed by 43.5 ps before the ECO on paths from ``pclk`` registers into ``clk`` registers, which the ECO repaired. The four router markers sit at the filter macros' clock pins, where the wires from the macro clock buffers pass the macros' VDD bar on M4.
