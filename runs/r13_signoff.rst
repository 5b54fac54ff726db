=====================================================
Run r13: first sign-off run of release 1.3
=====================================================

``make signoff`` rebuilt the block from a fresh clone of commit 1ea5295, with the locked limits beside it, and ran the sign-off command with ``--record`` and every own check, on eight threads. Against release 1.2 the commit adds the spare cells (Design Specification, section 7.5), frees the hold delay cells in hold repair alone and holds the port buffers while it runs (section 8.2), holds the input port nets during timing-driven placement, and takes hold buffers out in the ECO where they keep 5 ps beyond their delay, not 10 ps. The whole run took 25.9 minutes, the command 13.1 minutes of it. The command's last line was::

  SIGNOFF PASS cpf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

but ``make signoff`` failed at its clock insertion step at SS::

  clk register skew                      27.0 ps  limit    25  FAIL  (u_filter_btb.p_q[95]$_DFF_P_/CLK to u_queue.g_entry[6].data_q[61]$_DFF_P_/CLK)
  clock_insertion: FAIL at SS, wires from build/cpf/8_eco.spef

Every other step passed: the scan shift, the four-state reset runs, the row check, the withdrawn macro, the macro lists, the SLVT share, the clock insertion at FF, the cell count and the floorplan check with the spares.

1. Cause
========

Every clock gate group's mean lay within 5.6 ps of the register mean, as the check's table shows for the latest groups below (ps at SS).

============================================ ===== ====== ====== ====== ====== =========
Group                                        Count Min    Mean   Max    Spread From mean
============================================ ===== ====== ====== ====== ====== =========
``u_cgt.u_copy_gate.u_icg``                  256   214.3  221.3  225.2  10.9   +5.6
``u_queue.g_entry[6].u_gate.u_icg``          100   211.4  220.6  233.1  21.7   +4.9
``u_cgt.u_result_gate.u_icg``                260   217.7  220.3  223.1  5.4    +4.5
ungated ``clk``                              3,898 210.2  215.2  225.7  15.5   -0.5
============================================ ===== ====== ====== ====== ====== =========

The skew comes from one leaf. The leaf net ``clknet_leaf_1_u_queue__00007_`` of queue entry 6 drives 15 registers that lie over 32 um of height, from BUFx16f, the largest leaf cell, and its registers were clocked at 230.9 to 233.1 ps. The leaf trim cannot make it earlier. In the trial layout built with the 10 ps rule and the same placement, that leaf's input arrived 6.0 ps earlier (191.1 against 197.1 ps) and its registers at 223.6 to 225.9 ps, so the skew read 19.9 ps there. The earliest register, in a leaf of ``u_filter_btb.u_p_gate``, was clocked at 206.2 ps in this run and 208.1 ps in the trial. The ECO's changed routes moved the shared clock nets ahead of the leaf.

2. Figures
==========

The other figures of the run are listed below for the record of the 5 ps rule. Setup and hold are the sign-off command's, the rest the flow's reports on this run's layout.

======================================= ===================== =====================
Figure                                  Run r13 (5 ps)        Trial with 10 ps
======================================= ===================== =====================
Setup WNS, SS                           +59.6 ps              not run
Hold WNS, FF, every mode                +2.3 ps               not run
Skew over the clk registers, SS         27.0 ps               19.9 ps
Hold buffers                            1,077                 1,023
Delay cells, all hold buffers           621                   641
Hold buffers on scan steps              97                    109
Lookahead inputs                        35                    39
Scan inputs                             6                     8
btb_ready                               2                     2
Crossings                               1                     2
Surplus hold buffers taken out          868 of 1,109          773 of 949
======================================= ===================== =====================

3. Fix
======

Commit 20d0c19 returns to the 10 ps rule, whose trial had read the skew at 19.9 ps. The lower counts of the 5 ps rule are given up, and the lookahead inputs, ``btb_ready``, the scan inputs, the scan steps and the crossings stay over their release 1.2 counts (run r14, section 4). A clustering of the tree's leaves that keeps a gate's leaf within a smaller diameter would remove the late leaf, and it was not tried.
