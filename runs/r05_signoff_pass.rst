=================================================
Run r05: whole sign-off after the scan-order fix
=================================================

``make signoff`` rebuilt the block from a clean build folder at commit 88f5a4c (RTL frozen at 2f06064, ``LANES`` = 6) and ran the sign-off command with ``--record`` and every own check. The flow took about 7 minutes on eight threads, the command 30.6 minutes and the own checks 6 minutes. The command's last line was::

  SIGNOFF PASS cpf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and ``make signoff`` ended with ``signoff: every step passed``. The command's figures are in runs/signoff.csv, written by that run.

============================ ===================================================
Figure                       Value
============================ ===================================================
Setup WNS (func, SS)         +33.7 ps, TNS 0
Hold WNS (shift and func FF) +8.6 ps, TNS 0
Placed cells                 48,474 (39,845 synthesized, 7,911 registers)
Core, die                    186.03 x 149.04 um, 190.35 x 153.36 um
Utilization (placed)         55.8%
Router markers, DRC          0, 0 judged
Clock latency, skew          202 ps, 27 ps (sign-off); port skew 11.6 ps
Power, IR drop               52.2 mW, 1.35% (9.4 mV)
SLVT share                   4.4%
clk insertion, every sink    231.9 ps at SS (limit 350)
pclk mean against clk mean   -4.8 ps (limit 30)
Macro clock advance          36.6 to 56.7 ps ahead of the clk mean
Coverage, mutants            100% lines and branches, 100% of both draws
============================ ===================================================

The own checks gave these results: ``SCAN PASS`` on eight chains of 988 and 989 flops, ``XCHECK PASS`` on the synthesized and routed netlists, no ``fakeram7_256x256`` in either netlist or the GDS, and the floorplan and scan targets met.

At placement, with ideal clocks, the flow reported setup WNS -24.0 ps and TNS -24.0 ps at SS (one endpoint), within the 62 ps allowed at that stage, and hold +19.7 ps. The placement stage does not print the path, so it was not read there. Timing repair after the tree met setup, and the sign-off paths above are those of the routed layout. In synthesis the latest path ran from ``u_cgt/result_valid_fill`` through the recorder's merge into ``u_record/g_row[0].records``, with 104 ps to spare at 92% of the period.

Two figures are estimates, because the macros have typical timing views only: slack on paths through the macros, and the power and IR drop, which take the macros' powers from the specification. The macro clock advance of ``u_itt.u_slot1`` (36.6 ps) is below the planned 50 ps, with hold met at every corner.
