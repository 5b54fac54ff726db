=====================================================
Run r10: first sign-off run of release 1.2
=====================================================

Release 1.2 keeps the function and the outline of release 1.1 and recovers cell area and hold buffers (Design Specification, sections 7.1, 8 and 9). ``make signoff`` rebuilt the block from a fresh clone of commit 8569040, with the locked limits beside it, and ran the sign-off command with ``--record`` and every own check, on eight threads. The whole run took 18 minutes: synthesis and the flow to GDS about 4 minutes, the command 11.7 minutes and the own checks 2 minutes. The command's last line was::

  SIGNOFF PASS cpf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``make signoff`` ended with ``signoff: FAIL``, because one own check failed: the clock insertion check at SS found 48.5 ps of skew over the ``clk`` registers, against its limit of 25 ps. The other eleven steps passed. The run is kept as the measurement that found the cause, which section 2 gives. Its recorded figures were not committed; run r11 recorded the figures of the layout that followed.

1. Results
==========

The run's figures are set against run r08, release 1.1, below. Slacks and power are the sign-off command's, the rest come from the flow's reports and the own checks.

================================== ====================== ======================
Figure                             Run r10                Run r08
================================== ====================== ======================
Setup WNS, SS                      +64.9 ps               +60.5 ps
Hold WNS, FF, every mode           +6.0 ps                +7.3 ps
Starting utilization               51.84%                 54.37%
Cells at synthesis                 43,492                 42,420
Placed cells                       52,105                 52,685
Hold buffers                       1,949                  4,406
Skew over the clk registers, SS    48.5 ps (limit 25)     40.9 ps
Power on the workload              52.5 mW                53.4 mW
IR drop                            1.35%                  1.36%
SLVT share                         8.4%                   9.6%
================================== ====================== ======================

The hold buffers of the routed layout were 1,949: 739 behind the line inputs, 44 behind the look inputs, 277 behind the redirect inputs, 5 and 2 behind ``btb_ready`` and ``ind_ready``, 11 behind the scan inputs, 2 behind the resets, 109 on scan steps, 752 on core paths and 8 on crossings. The scan steps fell from 2,577 to 109 with the chain order of the Design Specification, section 9. The core paths rose from 287 to 752, and the redirect inputs and ``btb_ready`` rose above their release 1.1 counts too. Of the 752 core buffers, 445 sat on the recorder's shifts from one bundle entry into the next, and 247 between the CGT result register and the walker's row, whose clock arrived 28 ps after the result register's. In run r08 the same shifts were served by buffers on the flops' outputs that also served the scan steps, which the report counts under the scan steps.

2. Skew
=======

The clock insertion check gave the groups below, in ps at SS, of which the latest and earliest are listed.

============================================ ===== ====== ====== ====== ========= ==========
Group                                        Count Min    Mean   Max    Spread    From mean
============================================ ===== ====== ====== ====== ========= ==========
``u_walk.u_row_gate.u_icg``                  176   254.5  256.2  258.1  3.7       +29.5
``u_itt.u_tail_gate.u_icg``                  70    239.6  240.3  240.9  1.3       +13.7
``u_itt.u_head_gate.u_icg``                  70    239.3  239.9  240.4  1.1       +13.3
ungated ``clk``                              3,898 212.4  225.1  255.8  43.4      -1.5
``u_record.g_entry[3].u_entry_gate.u_icg``   286   209.7  217.5  222.8  13.2      -9.1
``u_walk.u_slot_gate.u_icg``                 50    212.4  213.3  214.9  2.5       -13.3
============================================ ===== ====== ====== ====== ========= ==========

The ungated registers split into two sets: most leaf nets reached their registers at 213 to 222 ps, but 25 leaf nets, numbered 53 to 77, at 241 to 255 ps. A timing session on the clock tree stage's database traced the late leaves and the walker's row gate to one trunk net. ``clknet_3_0__f_clk`` fed, besides its own branch, the clock buffers of two macros, each of which stood beside its macro at the end of a tap wire. Its buffer's output was reached 20.7 ps later than that of its twin ``clknet_3_1__f_clk``, which fed a single buffer, and the buffer below it, which drives the walker's row gate, the ITT gates and the late leaves, 30.1 ps later than its counterpart. The tree builder had reported 20.5 ps of skew at the end of the tree, before the macro taps. Upsizing the two buffers on the tree stage's database took back 15 ps and no more, since the wires were the load.

The flow that followed stands each macro clock buffer at its tap and trims the clock gates and leaf drivers to the register mean (Design Specification, section 8.1). Run r11 gives its figures.
