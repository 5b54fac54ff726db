====================================================
Run r04: whole sign-off on the first six-lane layout
====================================================

``make signoff`` rebuilt the block from a clean build folder at commit 9347def (the RTL at 2f06064, ``LANES`` = 6) and ran the sign-off command and the project's own checks. The flow took about 5.5 minutes on eight threads and the command 28 minutes. The verdict was SIGNOFF FAIL, with 26 checks passed and two failed.

The flow's ECO stage reported these figures.

============== ============ ============ ============ ============
Scene          Setup WNS    Setup TNS    Hold WNS     Hold TNS
============== ============ ============ ============ ============
func SS        +49.0 ps     0            +35.1 ps     0
func FF        +263.6 ps    0            +8.4 ps      0
shift SS       +4601.3 ps   0            +24.3 ps     0
shift FF       +4641.3 ps   0            +7.5 ps      0
============== ============ ============ ============ ============

The router left 0 markers, and routing, drc, lvs, slack, clocks, gatesim, equiv, rtl, power, sdc, constrained and exceptions passed. Every own check passed: the scan shift through eight chains, the reset-X simulation on both netlists, the withdrawn macro on the synthesized and final netlists and the GDS, the SLVT share, the clock insertion delay, the cell count and the floorplan check.

The two failures were these.

1. crossings, in func and capture::

     fail unlisted/func: 2 crossings with no [[crossing]] entry: u_regs.prdata_q[10] (pclk) to scan_out[2] (clk), u_regs.pslverr_q (pclk) to scan_out[3] (clk)
     fail synchroniser/u_cdc.request_q: ... stage 1 of 2 (u_cdc.u_sync_request.stage1_q) must feed one flip-flop of its own clock and nothing else, and feeds scan_lockup_3_969, ...

   Two chains ended on ``pclk`` registers while ``scan_out`` is timed against ``clk``, and two lockup latches hung on synchronizers' first stages. The scan stage now ends every chain on a ``clk`` register that is no first stage, and moves each first stage ahead of the next register of its own clock. On a layout made with that change, crossings and structure passed (7 of 7 each).
2. ir: the drop passed at the bump sources, and the check failed only because a pending row stood for it. The row was removed.
