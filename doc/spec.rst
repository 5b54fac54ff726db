==================================================
Call-Target Prefill Engine: Design Specification
==================================================

1. Design
=========

The call-target prefill engine (``cpf``) sits between a core's fetch unit and its branch predictor. It scans each 64-byte line of RV64GC code that fetch delivers, finds the call and indirect-jump sites in it, records them by code region in the call-graph table (CGT) and inserts their targets into the BTB. When the predictor announces a call, the walker reads the callee's region from the table and inserts the targets found there before fetch reaches them. Targets of indirect calls and jumps are learned from the branch unit's redirects and kept in the indirect-target table (ITT). A 16-entry prefill queue and a recent-insert filter on each insert port feed the BTB and the indirect predictor. The registers are read and written over APB on their own clock.

The engine takes a line in every cycle and never stalls fetch. Work that finds no room is dropped and counted. Everything that can be seen at the ports and registers is specified cycle by cycle in the Interface Specification. This document covers the implementation.

The block is one flat level on ASAP7, timed at the SS corner (0.63 V, 100 C) with on-chip variation, and for hold at the fast corner too. Its size is set by ``LANES``, the number of scanner extraction lanes, which is also the number of sites taken from one line. ``LANES`` is planned at 4 and may be set from 3 to 6 once the first synthesis has been counted.

The targets of the block are listed below.

================================ ==================================================================
Target                           Value
================================ ==================================================================
Core clock                       900 MHz (10/9 ns), 800 MHz in release 1.5
APB clock                        100 MHz, asynchronous to the core clock
Scan shift                       100 MHz on eight chains
Size                             about 50,000 placed standard cells and eight SRAM macros
Line rate                        one line accepted in every cycle
Latency                          first BTB insert at most 7 cycles after a line, without contention
Core clock insertion delay       at most 350 ps
SLVT share                       at most 25% of cells
Outline                          rectangle of width to height 1.25, starting utilization 53%
Routing                          signals on M1 to M7, M8 and M9 for power only
Static IR drop                   within 3% on each rail
Record rate                      at least 85% of the site bundles of the sustained workload
================================ ==================================================================

The RTL was frozen at commit 2f06064, after the bench, coverage and mutants passed on it. A later RTL change needs a reason from a report, a review or a failing test, written in its commit. Release 1.1 changes the recorder, for the reason that section 3.1 gives. Release 1.2 keeps the function and the outline and recovers cell area and hold buffers through the synthesis settings, the clock tree's scan order and the hold repair (sections 7.1, 8 and 9). Release 1.5 is revision 2 of the block, with the control bit ``CTRL.WALK_IND``, built from its own sources as a new layout on the floorplan of release 1.4.1 (section 7.6). Release 2.0 is its 900 MHz speed grade, with the same function, outline, floorplan and pins, and changes to the recorder and other units for speed (sections 3.2 and 6.3). The figures in this document are planned or estimated, except the model's figures in section 3.1 and the measured bases of release 1.2, which name their runs. Other measured figures are kept with the runs.

2. Units
========

The engine is divided into the units below. The cell counts are estimates of synthesized cells at ``LANES`` = 4.

.. list-table::
   :header-rows: 1
   :widths: 24 60 10

   * - Module
     - Function
     - Cells
   * - ``cpf_scan``
     - line register, three-parcel carry window, 32 ``cpf_predecode`` instances, instruction starts
     - 6,000
   * - ``cpf_pick``
     - first ``LANES`` sites after the entry parcel, lane muxes, immediates, target adders
     - 8,500
   * - ``cpf_record``
     - four-entry bundle buffer, two-row region buffer with a fill in each row, merge and table requests
     - 5,000
   * - ``cpf_cgt``
     - four bank wrappers, bank select, 4:1 bank mux, four-way tag compare, result register
     - 2,500
   * - ``cpf_walk``
     - lookahead request buffer, callee lookups, ITT lookups
     - 3,000
   * - ``cpf_itt``
     - ITT wrappers, redirect parity check and trainer
     - 1,500
   * - ``cpf_queue``
     - 16-entry prefill queue with ``LANES`` + 1 write ports
     - 11,000
   * - ``cpf_filter``
     - recent-insert filter, skid buffer and insert port, one instance per port
     - 3,000
   * - ``cpf_regs``, ``cpf_cdc``, ``cpf_counters``
     - APB registers, handshake between the clocks, event counters
     - 2,500

The units total 43,000 cells at synthesis. Scan replacement, port buffers, the clock tree, hold repair in every mode and timing repair are expected to add about 35%, for about 58,000 placed cells. Each lane, with its queue write port, adds about 3,500 cells. ``LANES`` is set after the first synthesis and placement have been counted, to the value that comes nearest 50,000 placed cells, and every lane that is kept delivers its candidates. On these estimates alone three lanes would come nearer, so the choice rests on the counted figures.

SRAMs, clock gates and synchronizers are used only through their wrappers (``cpf_sram_64x256``, ``cpf_sram_256x64``, ``cpf_rf_128x64``, ``cpf_clock_gate`` and ``cpf_sync``).

3. Pipeline
===========

The path from a line to its first BTB insert takes the stages in the table below. Edge 0 is the clock edge at which ``line_valid`` and ``line_ready`` are both high.

====== ======== ===============================================================================
Edge   Stage    Work
====== ======== ===============================================================================
0      capture  line register loads the 560-bit payload
1      S1       predecode of 32 parcels, instruction starts by parallel prefix, site mask
2      S2       first ``LANES`` sites picked, lane muxes
3      S3       immediates, target adders, filter hash
4      Q        candidates written into the prefill queue, bundle written into the recorder
5      P        BTB candidate taken from the queue, filter read address sampled by the macro
6      skid     filter compare with forwarding, skid buffer loaded, ``btb_valid`` high
7               insert handshake
====== ======== ===============================================================================

Without contention the insert handshake can take place at edge 7, which meets the limit of 7 cycles with no spare stage. No stage can be added on this path, so the S1, S2 and Q stages are restructured in RTL until their placed slack is within 5% of the period.

An instruction or an AUIPC and JALR pair that begins in the last three parcels of a line is completed from the next line when that line is its sequential successor and fetch enters it at parcel 0. The scanner keeps the last three parcels and their boundary state for this. A site belongs to the region of its first parcel.

The scanner's candidates go to the BTB port only. The walker turns each direct record of the callee's region into a BTB candidate and each indirect record into an ITT lookup, whose valid targets become indirect candidates, and it offers one candidate a cycle. While the core's copy of ``CTRL.WALK_IND`` is 0, records of indirect kinds are left out when the walker loads a set. Each record's hit bit is gated where it enters the eligibility logic, ahead of every use, because the walker prepares its next candidate from the loaded row as well as from its eligible register. The queue has ``LANES`` + 1 write ports, so every lane's candidate is written while free entries remain. The walker's candidate is written first and the scanner's follow in lane order. Each insert port takes the oldest entry of its own kind.

Work is dropped at the five points below, each with its counter.

=========== ========================================================= ===============
Unit        Condition                                                 Counter
=========== ========================================================= ===============
recorder    a site bundle finds four bundles waiting                  DROP_BUNDLE
walker      a lookahead request finds two requests held               DROP_LOOK
trainer     a redirect finds two redirects held                       DROP_REDIR
trainer     a redirect fails its parity check                         DROP_PARITY
queue       a candidate finds no free entry                           DROP_QUEUE
=========== ========================================================= ===============

3.1 Recorder
------------

Release 1.0 recorded 53.75% of the site bundles of the sustained workload and 30.57% in the dense run, which has about 3.4 times the sites (section 10.2). Its recorder handled one miss at a time, and a bundle that found two bundles held was dropped. A miss with a dirty victim held the oldest bundle for four cycles (write-back, read, wait and install), while 46% of the lines brought a bundle and 86% of the recorded bundles missed. The model classes each dropped bundle by what the oldest bundle did in the cycle of the drop. The classes are given below for the release 1.0 design and, for comparison, for release 1.1, which the rest of this section describes.

======================================= =========== =========== =========== ===========
Oldest bundle in the cycle of the drop  1.0         1.0 dense   1.1         1.1 dense
======================================= =========== =========== =========== ===========
request refused for a walker lookup     34          170         0           2
write-back                              69          168         0           1
read requested or in flight             1,673       5,099       12          526
install                                 1,142       2,710       77          1,388
merge                                   0           0           259         2,596
**Dropped**                             **2,918**   **8,147**   **348**     **4,513**
**Recorded**                            **53.75%**  **30.57%**  **94.48%**  **61.54%**
Write-backs                             2,917       3,232       1,019       3,392
======================================= =========== =========== =========== ===========

In release 1.1 the oldest bundle never waits for a fill to start, because it either merges or has its own fill, so the model's class for that case stays empty. Most of the remaining drops in the dense run fall while the oldest bundle merges, behind a buffer that the fills of two rows have filled.

The table's port was not the limit. A recorder that took every bundle at the edge at which it arrived, with the same two rows, would need 8,112 table grants in the sustained run. That is 59% of the 13,672 cycles that the walker's lookups leave free, and the dense run would need 11,508 of 13,925. The loss came from serving each miss behind the oldest bundle, so release 1.1 overlaps the misses.

* The bundle buffer holds four bundles. A fill started when a bundle arrives installs three or four cycles later, which four entries cover at the workload's arrival rate.
* Each of the two rows can hold a fill in progress, so two misses overlap, and a fill is started for a later bundle while the oldest waits. A row that a held bundle needs is not taken as a victim for a later bundle.
* The fill installs the row as read, and the bundle is merged from the row in a later cycle. The merge's source is then always a row, which takes the merge off the table's read path (section 6.1).
* A row becomes dirty only when a merge changes a record, by a new site, new fields or a conf below 3 that rises. A merge that only meets records at conf 3 leaves the row clean, so its eviction needs no write-back.

The region buffer keeps two rows, so the walker's lookup of a buffered set and the result register's input are unchanged. The rules at full buffers, resets and mode changes are given in the Interface Specification, section 6.1.

3.2 Recorder at 900 MHz
-----------------------

The merge reads a row, compares the oldest bundle's sites with its four records, merges them in lane order and writes the row back, all in one cycle. This loop must stay in one cycle. When two bundles of one region reach the head in consecutive cycles, the second must see the records that the first merged, or a new site overwrites the record just written and a repeated site is installed again at conf 1 instead of being raised to conf 2. A compare against the rows of the cycle before would do exactly that, so nothing of the loop itself is moved to an earlier cycle.

What is moved out is the choice of the row. In release 1.5 the head's set was compared with both row sets in the merge cycle, and the result selected the row that the merge reads, which put an 8-bit compare and the select's fanout to 256 multiplexers ahead of the record compare. Each cycle the recorder now registers the comparison of each row's next set with the next head set (``head_in_row``), and the row that the merge will read (``source_row``), from the values that the head entry and the rows load at that edge. The merge, the row flags and the bundle buffer use these registers, and give the same rows in every cycle as before.

The register values are checked against the comparison that they replace in every cycle of every bench run by the row check (section 10.2). A copy whose registered match leaves out the set that a row installs fails that check (``make test-check-match``). The head entry is clocked no later than the rows, so the merge's bundle fields do not launch behind its records. In run r22, at SS on the flow's extraction, the head entry's registers had a mean clock arrival of 216.1 ps and the rows 217.8 and 216.9 ps.

At placement, before any timing repair, the recorder's worst slack went from -68.1 ps over 511 ends to +30.6 ps with this change, against the 5% of the period (-55.6 ps) that detailed routing waits for.

4. Memories
===========

Eight macros are used. Their sizes are those of the kit's abstracts.

.. list-table::
   :header-rows: 1
   :widths: 22 20 26 16 26

   * - Instances
     - Macro
     - Organization
     - Size (um)
     - Use
   * - CGT banks 0 to 3
     - ``fakeram7_64x256``
     - 64 x 256, single port
     - 33.25 x 46.80
     - set s is row s[7:2] of bank s[1:0]
   * - ITT slots 0 and 1
     - ``fakeram_256x64``
     - 256 x 64, single port
     - 16.72 x 42.00
     - one slot of each index
   * - BTB and indirect filters
     - ``fakeregfile_128x64``
     - 128 x 64, one read and one write port, bit mask
     - 8.36 x 33.60
     - two filter entries per row

4.1 Call-graph table
--------------------

The 256 x 256 single-port macro that the table was first planned on has been withdrawn for yield. The table is rebanked onto four 64 x 256 macros, interleaved by set, and behaves at its ports exactly as the single macro did. It grants one access per cycle, a read or a write of one 256-bit row. Only the addressed bank is enabled, and the bank select is registered with the address. In the cycle after a macro samples the address, the 4:1 bank mux and the four-way tag compare complete and load the result register. A read granted in cycle c therefore reaches its requester in cycle c + 2, with the latency of the single macro. The result register sits in the channel beside the bank mux, and the walker and the recorder use it in the next cycle. This read path is the block's critical path (section 6.1).

The withdrawn shape (``fakeram7_256x256``) is removed from the kit's macro list by the flow's setup at build time, so no step of the flow can pick it up. A check of the project confirms that it is instantiated in no netlist and no GDS.

4.2 Formats and initialization
------------------------------

The call-graph record, the ITT slot and the filter entry are specified in the Interface Specification (sections 5.1 to 5.3), and the region buffer in its section 6.1. The two rows of the region buffer are clock-gated registers, and a walker lookup of a buffered set is served from them through the result register. The filter macro's read during write is not used. A write to a filter row is instead forwarded to a read of that row in the same or the next cycle.

Table contents are random after power-up. After a core reset the core writes every row of the eight macros with zeros before the engine becomes active (Interface Specification, section 3.5).

The macros have typical-only timing views. Their clock-to-output is 218 ps, and their setup and hold requirements are 50 ps at every corner. Every figure that rests on these views is an estimate.

5. Clocks, Resets and Modes
===========================

The block has the two clocks below. They are asynchronous in functional operation, and the tester drives both in phase in the test modes.

======= ============ ================ ======================= =================== ==================
Clock   Port         ``func`` period  ``shift``, ``capture``  Setup uncertainty   Hold uncertainty
======= ============ ================ ======================= =================== ==================
clk     ``clk``      10/9 ns          10 ns                   40 ps               10 ps
pclk    ``pclk``     10 ns            10 ns                   300 ps              10 ps
======= ============ ================ ======================= =================== ==================

The sign-off modes are set by ``scan_en`` as shown below. No other test port is used.

=========== ============= ===========================================================================
Mode        ``scan_en``   Timing between ``clk`` and ``pclk``
=========== ============= ===========================================================================
func        0             crossings bounded by a maximum delay of one core period, with no hold check
shift       1             both clocks at 10 ns, timed together
capture     0             both clocks at 10 ns, timed together
=========== ============= ===========================================================================

``rst_n`` and ``presetn`` are asynchronous, active-low inputs. Each passes through a two-flop synchronizer in its own domain and is then used as a synchronous reset. No flip-flop has an asynchronous reset, so every flip-flop can be a scan flop. What a reset of each domain does alone, the start-up of the core and the minimum length of each reset are specified in the Interface Specification (sections 3.2 to 3.5 and 7.4).

The domains exchange the configuration and counter values over one four-phase request and acknowledge handshake (Interface Specification, section 7.3). Each side reads the other's flop through a two-flop synchronizer, and the core's reset reaches the ``pclk`` side through one more. The registers of the handshake are listed below.

.. list-table::
   :header-rows: 1
   :widths: 24 8 22 46

   * - Register
     - Clock
     - Reset
     - Content
   * - ``u_cdc.request_q``
     - ``pclk``
     - 0 at the APB reset and while the core reset is seen
     - request
   * - ``u_cdc.transfer_q[8:0]``
     - ``pclk``
     - none
     - transfer word, loaded when a transfer starts: [8] WALK_IND, [7] 1 for a counter read, [6:0] CTRL bits 9, 8 and 4 to 0 for a configuration word, or the counter index in [3:0]
   * - ``u_cdc.ack_q``
     - ``clk``
     - 0 at the core reset
     - acknowledge
   * - ``u_cdc.snapshot_q[31:0]``
     - ``clk``
     - none
     - counter value, loaded when the core takes a counter read
   * - ``u_cdc.cfg_q[7:0]``
     - ``clk``
     - 0 at the core reset
     - the core's copy of CTRL, loaded from a configuration word: [7] WALK_IND, [6:5] PREFILL_CONF, [4:0] FILTER to RECORD

WALK_IND is carried in bit 8 of every transfer word, and the core takes it only with a configuration word. Its APB copy, ``u_regs.walk_ind_q``, is reset to 1 by the synchronized APB reset like the other CTRL fields. The transfer word and the snapshot have no reset and load only while their side is idle, and the transfer word never during an APB reset, so the other side always samples a held value. The core can still take the word of a request that an APB reset cleared. Every crossing path is bounded by a maximum delay of one core period, counted without clock latency, with no hold check. The crossings are listed in the sign-off configuration by their synchronizers and by the two held registers, so WALK_IND is covered by the transfer word's entry and exceptions.

In ``func`` the scan paths carry no function, because ``scan_en`` is 0, but they are still timed. The two clocks share no period, so each scan input is timed against the clock of the register that it feeds, at 40% of that clock's period (444 ps for ``clk`` and 4 ns for ``pclk``). Before scan insertion the scan inputs feed no register and take ``clk``. ``scan_en`` and ``scan_out`` are timed against ``clk``, since every chain ends on a ``clk`` register. A chain step between the clocks passes through a lockup latch on the launching clock (section 9), and the path from the latch into the register of the other clock is bounded as a crossing to one core period, with no hold check. The test modes time these paths over the common 10 ns period of both clocks. Up to release 1.4.1 they were timed in ``func`` over the common period of the two clocks, which depends on their ratio and which asynchronous clocks never have (Design Review, finding S2).

Because the test modes time ``pclk`` registers against ``clk`` registers, the ``pclk`` tree is built to the ``clk`` tree's insertion delay within 30 ps, and hold is repaired in every mode.

6. Timing Budget
================

The core clock runs at 900 MHz. At SS its cycle of 1,111.1 ps (10/9 ns) leaves 1,071.1 ps after the 40 ps setup uncertainty, before the 5% derate on cells and nets. Release 1.5 ran the same design at 1,250 ps, and every port budget below kept its absolute value, so each inside share is 138.9 ps shorter than in that release. The macros have typical-only views, so their clock-to-output of 218 ps is derated by 10% to 240 ps. Every budget that includes a macro is an estimate.

6.1 Call-graph table read path
------------------------------

The read path runs from the bank macros' clock through the 4:1 bank mux and the tag compare into the result register. The macros are clocked 50 ps ahead of the registers (section 8), which starts the path earlier and gives it 1,121 ps. Its budget is shown below.

=================================================================== =========
Item                                                                ps
=================================================================== =========
Period less setup uncertainty                                       1,071
Macro clock advance                                                 50
**Available**                                                       **1,121**
Macro clock-to-output, derated by 10%                               240
Wire from the banks' read pins to the channel's midline             120
Bank mux, tag compare and hit logic                                 300
Result register setup                                               30
**Used**                                                            **690**
**Margin before the 5% derate**                                     **431**
=================================================================== =========

The 5% derate on the wire, the logic and both clock paths takes about 50 ps of the margin at most. The rest is held for the risk that the rebanking brings, since spreading four macros lengthens exactly this path. The floorplan keeps its wire short (section 7.2). This budget is an estimate.

6.2 Other paths
---------------

The other budgets follow from the port budgets and the macros' requirements. Port delays count from the mean clock arrival at the port registers, and the inside budget is the period less the outside delay and the setup uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 42

   * - Path
     - Outside
     - Inside
     - Plan
   * - registers to macro inputs
     -
     - 971 ps
     - 1,071 ps less the 50 ps clock advance and the macros' 50 ps setup (estimate)
   * - line pins to line register
     - 560 ps
     - 511 ps
     - register within 20 um of its pins
   * - ``line_ready``
     - 560 ps
     - 511 ps
     - driven from a register and a gate under the north pins
   * - lookahead pins to pin register
     - 625 ps
     - 446 ps
     - registered beside the pins before any logic
   * - redirect pins to pin register
     - 675 ps
     - 396 ps
     - registered beside the pins before any logic
   * - insert payloads and valids
     - 500 ps
     - 571 ps
     - launched from the skid buffer beside the east edge
   * - ``btb_ready``, ``ind_ready``
     - 500 ps
     - 571 ps
     - end in the two-entry skid buffer of each port
   * - APB inputs and outputs
     - 4 ns
     - 5.7 ns
     - APB registers along the west edge
   * - every port in ``shift`` and ``capture``, scan ports in ``func``
     - 40% of the period of its clock (section 5)
     - 60% of the period less the uncertainty
     - scan ports on the west edge

The hold requirement of 50 ps at every macro input is met by the macros' clock advance without delay cells (section 8). This too is an estimate.

6.3 Paths changed for 900 MHz
-----------------------------

Synthesized at 10/9 ns and placed on the floorplan of release 1.5, before any timing repair, the RTL of release 1.5 failed at five points. Each was changed at its cause, with the latency, the one-cycle table read, bank select and tag compare, and the outputs of every cycle kept. The recorder's change is described in section 3.2, and the others below. The slacks are worst slacks at SS at placement. Each figure after a change was taken with the changes of its own unit alone on the release 1.5 sources, and placement moves the slack of untouched paths by up to about 40 ps from one netlist to the next.

=================================== ==================== ============ ============
Registers or pins                   Unit                 Before       After
=================================== ==================== ============ ============
region buffer rows                  recorder             -68.1 ps     +30.6 ps
queue drop count (``pending_q``)    counters             -37.9 ps     +82.5 ps
walker candidate (``walk_cand``)    walker               -31.4 ps     +6.1 ps
S3 BTB address (``site_btb_pc``)    pick                 -27.8 ps     +205.6 ps
S3 target (``site_target``)         pick                 -20.3 ps     +1.4 ps
indirect filter read enable         queue                -26.5 ps     +112.8 ps
=================================== ==================== ============ ============

* **Walker.** The BTB address and the target of each of the row's four records are formed in parallel, and the head select picks from the finished sums. The target's low 32 bits are summed per record, and the carry out chooses the region's upper 15 bits, their successor or their predecessor. The neighbours are formed from the region in the head entry, which holds while the request is walked. The BTB address has more time, so the head select picks the record's 8-bit low sum first, and its carry then takes the region or its successor.
* **Pick unit.** In S3 the BTB address adds into the 5-bit parcel index only, and its carry out selects the line address or the line address plus one, which is formed in S3 from the line register. The target sums its low 32 bits, AUIPC and JALR borrow included, and the carry out chooses the address's upper 15 bits, their successor or their predecessor, since the low sum moves them by one at most.
* **Event counters.** The queue-drop counter registers its operands, the candidates offered and the free queue entries (saturated at 7), and forms the drop count after that register, because the offered candidates arrive late in the cycle. The queue-drop count and the read add take the low eight bits and choose the upper 24 by a carry select. The other counters add their held increments in plain sums.
* **Queue heads.** The oldest BTB entry and the oldest indirect entry are each held in a 16-bit one-hot register, so the head mux and the filters' macro read enables start at a register. At each edge a pointer keeps the head, takes the next oldest entry of its kind when the head leaves, or takes the first entry of its kind written at that edge when none is left. The row-check bench compares both pointers with the age compare that they replaced in every cycle (section 10.2).

7. Physical Plan
================

The block is one flat level. A partition boundary would cross the bank mux path, and with about 50,000 cells and eight macros one level lays out in a single run.

7.1 Outline
-----------

Utilization is standard cells, taps and macros over the core area, as the sign-off command reports it. The outline is a rectangle of width to height 1.25 at a starting utilization of 53%, taken from the scan-inserted synthesized netlist. The macros occupy the area below.

=========================== ======= ================ ================
Macro                       Count   Size (um)        Area (um2)
=========================== ======= ================ ================
``fakeram7_64x256``         4       33.25 x 46.80    6,224.4
``fakeram_256x64``          2       16.72 x 42.00    1,404.5
``fakeregfile_128x64``      2       8.36 x 33.60     561.8
Total                       8                        8,190.7
=========================== ======= ================ ================

With A_cells the cell area of the scan-inserted synthesized netlist (every flip-flop counted as its scan twin) and A_taps the area of the tap cells, the core's area, width and height are::

   A_core = (A_cells + A_taps + 8,190.7 um2) / 0.53
   W      = sqrt(1.25 * A_core)
   H      = A_core / W

W and H are then rounded to the placement grid. The cell area is entered below from the synthesis at RTL freeze, as the floorplan stage derived it (run r04). The estimate of 6,000 um2 of cells, without taps, gives a core of about 183 um by 146 um.

====================== ======================== ==================================
Figure                 Estimate                 At RTL freeze, LANES = 6
====================== ======================== ==================================
A_cells                6,000 um2                6,377 um2
A_core                 26,775 um2               27,726 um2
W x H                  182.9 um x 146.4 um      186.03 um x 149.04 um
====================== ======================== ==================================

The outline joins the sign-off limits at RTL freeze.

The floorplan check judges the starting utilization on the floorplan stage's netlist, with every flip-flop counted as its scan twin, and it must not exceed 53.0%. At the fixed core of 27,725.9 um2 this leaves 0.53 x 27,725.9 - 8,190.7 = 6,504.0 um2 for cells and taps, or 6,377.7 um2 of cells beside the 126.3 um2 of taps, which is the figure of RTL freeze. The scan-enable tree and the lockup latches are added after the floorplan and are not counted.

Release 1.1 grew the recorder at the fixed outline, so its netlist exceeded the limit (run r08). Release 1.2 brings it back under the limit by synthesis settings alone, with the RTL unchanged. The figures are given below.

================================== ============== ============== ==========
Figure at the floorplan            1.1 (r08)      1.2 (r10)      Limit
================================== ============== ============== ==========
Cells, flip-flops as scan twins    6,756.3 um2    6,055.9 um2    6,377.7 um2
Taps                               126.3 um2      126.3 um2
Macros                             8,190.7 um2    8,190.7 um2
**Utilization**                    **54.37%**     **51.84%**     **53.0%**
================================== ============== ============== ==========

Release 1.3 adds 102.9 um2 of spare and tie cells at placement (section 7.5). The floorplan check counts them into the starting utilization, which is 52.21% with them (run r14).

Release 2.0's RTL exceeded the limit at 10/9 ns with 6,314.3 um2 of cells, 53.14% with the spares. The sums, registers and carry selects of section 6.3 were then kept only where their paths need them, and synthesis runs at high effort. The figures are given below (run r24).

================================== ============== ============== ==========
Figure at the floorplan            2.0 RTL        r24            Limit
================================== ============== ============== ==========
Cells, flip-flops as scan twins    6,314.3 um2    6,166.0 um2    6,274.8 um2
Spare and tie cells                102.9 um2      102.9 um2
Taps                               126.3 um2      126.3 um2
Macros                             8,190.7 um2    8,190.7 um2
**Utilization**                    **53.14%**     **52.61%**     **53.0%**
================================== ============== ============== ==========

7.1.1 Cell area
^^^^^^^^^^^^^^^

The kit's fractional-diffusion cells (NAND2xp5, AOI21xp5, OAI22xp5, INVxp67 and the like) implement the same functions as the full-size gates in less area, and release 1.1 barred all of them. Release 1.2 frees them in synthesis and in the layout, except the 0.33 sizes, which drive too weakly, and the hold delay cells, which synthesis leaves to hold repair. The layout also bars the shortest hold delay cell (section 8.2). Four settings were synthesized by hand. Their figures below are the synthesis estimate, with areas that include the 8,190.7 um2 of macros.

============================================== ============= ==================================
Fractional cells free in synthesis             Area (um2)    Clock on the estimate
============================================== ============= ==================================
none (release 1.1)                             14,132.2      met, 56 ps to spare
every one                                      13,330.8      missed by 194 ps
every one but the hold delay cells             13,329.9      missed by 231 ps
every one but the 0.33 sizes and delay cells   13,431.9      missed by 24 ps (chosen)
============================================== ============= ==================================

The estimate keeps 100 ps (8%) of the period unused, so the chosen setting's miss of 24 ps still lies 76 ps inside the period. The two settings with the 0.33 sizes free save another 101 um2 but miss the clock by 194 and 231 ps. At placement the recorder's worst path had +26.2 ps, against +26.6 ps in release 1.1 (runs r10 and r08).

The scan-inserted netlist of run r10 is set against that of run r08 by class below, in cell counts and um2, without taps and macros.

========================= ========== ========== =========== =========== ==========
Class                     Cells 1.1  Cells 1.2  Area 1.1    Area 1.2    Change
========================= ========== ========== =========== =========== ==========
scan flops                8,506      8,506      3,100.7     3,101.4     +0.7
lockup latches            14         10         3.1         2.2         -0.9
clock gates               33         33         8.7         8.7         0.0
buffers                   642        630        68.8        68.2        -0.6
inverters                 8,128      6,153      363.1       275.0       -88.1
logic                     25,695     28,754     3,274.7     2,662.4     -612.3
tie                       1          1          0.0         0.0         0.0
**Total**                 **43,019** **44,087** **6,819.1** **6,117.9** **-701.2**
========================= ========== ========== =========== =========== ==========

The saving lies in the logic and the inverters, which lose 19% of their area, while the count rises by 1,068 cells because the smaller gates are used in more places. Fractional cells make up 29,374 cells and 2,396.2 um2 of release 1.2's netlist. The area by unit is given below, in um2.

================ =========== =========== ========== ==========
Unit             1.1 (r08)   1.2 (r10)   Change     Change
================ =========== =========== ========== ==========
``u_scan``       771.1       740.5       -30.6      -4.0%
``u_pick``       1,241.4     1,148.4     -93.0      -7.5%
``u_record``     1,302.5     1,099.7     -202.8     -15.6%
``u_cgt``        393.0       336.6       -56.4      -14.4%
``u_walk``       262.4       242.3       -20.1      -7.7%
``u_itt``        110.6       98.6        -12.0      -10.8%
``u_queue``      1,469.5     1,306.9     -162.6     -11.1%
``u_filter_btb`` 306.0       271.4       -34.6      -11.3%
``u_filter_ind`` 305.6       271.3       -34.3      -11.2%
``u_regs``       28.2        26.7        -1.5       -5.3%
``u_cdc``        66.1        62.4        -3.7       -5.6%
rest             562.9       513.1       -49.8      -8.8%
**Total**        **6,819.1** **6,117.9** **-701.2** **-10.3%**
================ =========== =========== ========== ==========

The recorder and the queue give up most, 202.8 and 162.6 um2.

7.2 Floorplan
-------------

The floorplan follows the data flow from the north edge to the east edge. The scanner occupies a band along the north edge, with the line register under the line pins and the predecoders in parcel order.

The four CGT banks form a 2 x 2 block below the scanner band, about 10 um from the west edge. The block is 2 x 33.25 um + 30 um = 96.5 um wide, with a 30 um channel between the columns, and 2 x 46.8 um = 93.6 um high. The bank mux, the tag compare and the result register sit at the middle of the channel, with the recorder at its north end and the walker at its east side.

At the estimated width this leaves 182.9 - 10 - 96.5 = 76.4 um, about 75 um, on the east side for the walker, the queue, the filters, the ITT and the insert port registers. A CGT block in the middle of the core would leave (182.9 - 96.5) / 2 = 43 um on each side, and the east side's macros and cells would fill such a strip to over 90%.

A bank's pins all lie on its left edge in orientation N, with the read data in the lowest 12.3 um of that edge and the address, enables and clock near its top. The orientations below turn every pin edge to the channel and bring the four groups of read pins together at the channel's midline, where the bank mux and the tag compare sit.

================= ============= ============== ===================================
Bank position     Orientation   Pin edge       Read pins
================= ============= ============== ===================================
west, upper       FN            east           lower end, at the midline
west, lower       S             east           upper end, at the midline
east, upper       N             west           lower end, at the midline
east, lower       FS            west           upper end, at the midline
================= ============= ============== ===================================

The queue and the filters lie east of the CGT, with each filter macro's pins facing west to the queue, and the insert port registers lie between the filters and the east edge. The ITT macros lie in the south-east near the redirect pin register, at least 20 um apart to spread their 4 mW. The APB registers and the handshake lie along the west edge.

7.3 Pins
--------

The pins are placed in bit order on the edges below. Signal pins, like all signals, stay on M1 to M7.

=========== ================================================================================
Edge        Ports
=========== ================================================================================
north       ``line_*``, with ``clk`` and ``rst_n`` at the middle of the edge
east        ``look_*``, ``btb_*``, ``ind_*``
south       ``redir_*``
west        ``pclk``, ``presetn``, the APB signals, ``scan_en``, ``scan_in``, ``scan_out``
=========== ================================================================================

7.4 Power grid
--------------

The power grid uses the layers below.

=========== ============================================================================================
Layers      Use
=========== ============================================================================================
M1, M2      rails along the rows
M5, M6      straps over the core, with denser M5 straps across each macro to reach its M4 supply pins
M7          straps under the M8 straps, which carry the vias from M6 to M8
M8, M9      straps, denser over the macros, with the block's supply pins on M9
=========== ============================================================================================

Static IR drop is computed with sources at bumps on a 50 um pitch for each rail. Each bump is modelled as the points of its pad footprint on the M9 straps, not as whole straps. The 3% limit on each rail is split between the block and the levels above, whose drops add to the block's. The block's own drop, from the bump footprints to its cells, is planned within 2%, which leaves 1% to the levels above. Sign-off holds the block to the 3% limit.

For IR analysis each macro is taken at its full-activity power below.

=========================== ======= ============ ============
Macro                       Count   Each         Total
=========================== ======= ============ ============
``fakeram7_64x256``         4       3 mW         12 mW
``fakeram_256x64``          2       2 mW         4 mW
``fakeregfile_128x64``      2       1 mW         2 mW
Total                       8                    18 mW
=========================== ======= ============ ============

The block's power is estimated at 30 mW at TT, of which the macros take 18 mW. Over the estimated core this is about 1.1 W/mm2. Two ITT macros side by side would put about 4.75 mW into one bump cell of 50 um, so they are placed apart and the M8 and M9 straps are placed more densely over the macros.

7.5 Spare cells
---------------

Spare cells stand in the base layers so that a functional fix after tape-out can be made in the metal layers alone. They are placed in clusters, each of the ten cells below and one tie-low cell (TIELOx1) that holds every spare input at 0. Spare outputs are left open. All are LVT, the primary flavour. The kit has no 2:1 multiplexer cell, so AO22x1 serves as one, with one of the two inverters on its select.

=============== ======= =========================================================
Cell            Count   Typical use in a fix
=============== ======= =========================================================
INVx2           2       an inversion, or the select of the multiplexer
NAND2x1         1       an inverting gate, a qualified term
NOR2x1          1       an inverting gate, a qualified term
AND2x2          1       a non-inverting gate, a gated enable
OR2x2           1       a non-inverting gate, a merged condition
AO22x1          1       a 2:1 multiplexer with one inverter
XOR2x1          1       a compare or parity bit
BUFx4           1       a long or heavily loaded net
DFFHQNx1        1       a state bit, clocked by the fix from a nearby leaf net
=============== ======= =========================================================

The gates are the smallest full-diffusion sizes, x1 and x2, because the fractional cells drive too weakly (section 7.1.1) and a fix seldom drives more than a few pins over a short net. The buffer is x4 so that one spare can carry a fix across the reach derived below at 0.24 ps per um. The flip-flop is a plain one. It stays out of the scan chains, and its clock pin is tied low until a fix joins it to the tree.

A fix adds one spare stage to a path, with the wire out to the spare and back. It is allowed 75 ps at SS, 6% of the period. The block's deepest path, in the recorder, has 38 stages after the launching flip-flop in about 1,050 ps, so 75 ps is the delay of about three of its stages. The figures below are read from the kit's SS Liberty tables for LVT, with a 30 ps input transition, a 1.5 fF pin load and the platform's 0.173 fF/um for signal wires. The added delay is the mean over the first 40 um.

================================== ================ ========================
Spare                              Delay at 0 um    Added per um of wire
================================== ================ ========================
INVx2                              13.1 ps          0.50 ps
NAND2x1                            23.8 ps          0.89 ps
AO22x1, the slowest gate           38.6 ps          0.81 ps
BUFx4                              35.5 ps          0.24 ps
DFFHQNx1, clock to QN              56.3 ps          1.00 ps
================================== ================ ========================

A spare at a Manhattan distance d from the net it joins loads its own output with d of wire, and the original driver, taken as an x1 gate like NAND2x1, with about d more. For AO22x1 that costs 38.6 + (0.81 + 0.89) x d ps, which stays within 75 ps up to d = 21.4 um. Every point of the standard-cell rows must therefore lie within 20 um of the farthest cell of a whole cluster.

The clusters are placed after global placement. A grid of 10 x 9 cells of 18.6 x 16.6 um covers the core, and each grid cell with a free row gets one cluster at the row position nearest its centre. The grid cells that the macros and their halos cover get none, so 67 grid clusters stand. At the macros' edges a grid cell's cluster can lie far from its centre, so more clusters are added, each at the row point then farthest from all clusters, until every point lies within 19.5 um. That leaves 0.5 um for the legalizer, which places the spares with the other cells. They are then fixed and marked dont_touch, so that no repair sizes, moves or removes them. The table below gives the plan as placed in the layout of release 1.3 (run r14).

=============================== ===================================
Figure                          Value
=============================== ===================================
Clusters                        85 (67 on the grid, 18 added)
Spare cells                     850, and 85 tie cells
Area                            102.9 um2
Share of the placed cells       1.8%
Farthest row point              19.3 um from a whole cluster
Starting utilization            52.21%, spares included
=============================== ===================================

Every spare cell is named with the prefix ``spare_``. A grid cluster is ``spare_cCC_rRR`` after its grid column and row, an added one ``spare_aNN``. Its cells end in ``_01`` to ``_10`` in the order of the table above and its tie cell in ``_tie``, and its tie net is the cluster's name with ``_low``. The floorplan check requires every cluster to be whole, fixed and tied, and every row point to lie within 20 um of a whole cluster, and it counts the spares into the starting utilization.

7.6 Revisions
-------------

The revisions of the block and the layouts that carry them are listed below. The registers that tell them apart are given in the Interface Specification, section 7.6.

=========== ========== ================================================================================
Release     Revision   Layout
=========== ========== ================================================================================
1.3         1          full layers, without WALK_IND
1.4, 1.4.1  2          metal-only change of the 1.3 layout, on spare cells in M1 to M7 and V1 to V6
1.5         2          full layers from the design's own sources, on the floorplan of release 1.4.1
=========== ========== ================================================================================

Releases 1.4 and 1.4.1 kept the RTL of release 1.3 frozen and applied the change as patches to copies of the sources. Their three new registers were spare flip-flops outside the scan chains, joined to ungated clock leaves, with the reset gated into D, and the walker's hit gating was built from spare gates.

Release 1.5 merges revision 2 into the RTL, the testbench, the model and the constraints. The WALK_IND registers are synthesized as every other register (section 5), and the hit gating is synthesized logic (section 3). The layout is new at every layer and reuses the floorplan of release 1.4.1: its outline, macro places and orientations, pins, power grid and spare clusters (sections 7.1 to 7.5). All 850 spares are free for revisions of release 1.5. The sustained workload must give the figures of revision 2 in release 1.4: record rate 94.48%, 61.54% in the dense run, 7 cycles of latency, and 707 BTB and 352 indirect inserts (run r16).

8. Clock Tree
=============

The core clock tree is built from the ``clk`` pin on M5 to M7, with a non-default rule of double spacing on its trunk nets, from SLVT clock buffers. The clock buffers are under 1% of the cells. The clock targets are listed below.

.. list-table::
   :header-rows: 1
   :widths: 56 16 28

   * - Quantity
     - Plan
     - Limit
   * - ``clk`` insertion delay at SS, counted through the clock gates with the 5% derate
     - 300 ps
     - 350 ps
   * - advance of the macros' clock pins over the registers that drive them
     - 50 ps
     -
   * - ``pclk`` insertion delay against ``clk``
     - within 30 ps
     -
   * - SLVT share of cells
     - 10%
     - 25%

The insertion limit of 350 ps matches the fetch unit and the predictor. A clock gate adds 29 to 41 ps at SS and the derate adds more, so the 300 ps budget is counted through the gates with the derate.

The macros' clock pins are clocked 50 ps ahead of the registers that drive their inputs. This meets the macros' 50 ps hold requirement without delay cells and gives the read path 50 ps more (section 6.1). The tree builder would otherwise put the macros on a tree of their own, so their clock pins are joined to the register tree after it is built and then advanced. Each macro clock pin gets a buffer of its own, whose tap on the tree and whose size and Vt flavour are chosen to bring the pin within 10 ps of the planned advance. The choice is made on estimated wires when the tree is built, and the buffer is sized again on the extracted wires of the routed layout.

In release 2.1 (run r24) six of the ten macro clock pins came within 10 ps of the planned advance. CGT bank 1, both pins of the BTB filter's SRAM and ITT slot 1 stood 31.2 to 36.5 ps ahead of the register mean. With the clock gates at the centre of their registers, the trunk nets within reach of these macros end a level later, and the tap search tried the near nets first. Trying near and far nets in turn brought eight of the ten pins within 10 ps in a development run, but the skew over the ``clk`` registers rose to 27.4 ps, so it was not kept (development runs d24). The sign-off timing holds the macros' pins to their setup and hold at every corner as it does every other pin.

Clock gates are wrapped integrated clock gates whose test enable is ``scan_en``. They gate the region buffer rows, the queue entries, the walker's row and other registers that load in a minority of cycles. Port registers are never gated, so they share one clock arrival, and the line register loads through a data enable.

The threshold voltages are used as below.

=========== ========================================================================
Vt          Use
=========== ========================================================================
LVT         primary, for flip-flops and logic
RVT         non-critical logic
SLVT        clock buffers and paths that fail otherwise, at most 25% of cells
=========== ========================================================================

8.1 Skew
--------

The skew over the ``clk`` registers is held to 25 ps at SS by the clock insertion check, with every register of the clock counted, gated or not. Release 1.1 read 40.9 ps there (run r08). The check gives each clock gate's registers as a group, and the groups of run r08 lay from 6.2 ps before to 21.6 ps after the register mean, the queue's entry gates and the walker's candidate and head gates latest. Run r10, the first full run of release 1.2's cells on release 1.1's tree, read 48.5 ps. Its groups and leaves showed the cause, which the table below traces.

================================== ============================================================================
Finding in run r10                 Figure at SS
================================== ============================================================================
latest group                       the walker's row gate, 176 registers at 256.2 ps, 29.5 ps after the mean
ungated registers                  3,898 from 212.4 to 255.8 ps, with 25 leaf nets at 241 to 255 ps
common cause                       the trunk net ``clknet_3_0__f_clk`` reached its buffer 20.7 ps later than its twin ``clknet_3_1__f_clk`` and the next level 30.1 ps later, because it also fed the clock buffers of two macros, each at the end of a tap wire to the macro
tree builder's own figure          20.5 ps at the end of the tree, before the macro taps
================================== ============================================================================

The tree builder leaves the macros out (section 8), and each macro clock pin is then tapped from a trunk net of the register tree. In releases 1.0 and 1.1 the macro's buffer stood beside the macro, so that the trunk net carried the tap wire, up to about 60 um. Release 1.2 stands the buffer at the tap net's pin nearest to the macro and lets it drive the wire, so that the trunk net carries only a buffer input.

The tree builder balances the branches behind the clock gates coarsely, and the leaves' loads differ, so two trims follow, first on the estimated wires after the tree and then on the extracted wires in the ECO stage. Each clock gate, and then the buffer that its output drives, takes the size and threshold flavour that brings its registers' mean arrival nearest the mean of all ``clk`` registers. Each leaf driver then does the same for its own registers. A group or leaf within 3 ps of the mean is left alone, and RVT is left out because its slow edges break the clock slew limit. Nets at resized cells are routed again in the ECO.

Three other attempts were made on the tree of release 1.1 and not taken. A skew limit of 15 ps on the tree builder gave 20.2 ps at the tree, but added 25 ps of insertion delay and 371 hold buffers after the tree. The leaf trim alone, with the macro buffers still beside the macros, gave 29.0 ps routed, and the gate and leaf trims together gave 25.4 ps but moved a recorder row's gate 11.5 ps late and cost 28 ps of setup slack. With the buffers at their taps the trims work on a tree whose branches are already within about 15 ps. The figures of release 1.2 are given in the records of runs r11 and r12.

Release 2.0 read 27.5 ps (run r22). Its walker row and candidate gates drove their leaves directly, but the tree builder had fed them from a deep point of the trunk, and their groups ended 11.8 and 10.7 ps after the mean. Release 2.1 builds the tree in three further steps, which the development runs d24 chose among nine trials on release 2.0's placement.

* Before the tree, each clock gate is moved to the centre of its registers. Placement had left the walker's candidate gate 29.4 um from that centre.
* The tree builder works to a skew bound of 15 ps. Without it the builder spends skew on setup. On release 1.1's tree the same bound had cost 25 ps of insertion delay and 371 hold buffers. On release 2.0's placement it cost 12 ps of insertion delay and saved 242 hold buffers.
* The gate trim sizes each buffer that a gate drives for the registers behind it, after the gate itself, because a gate's branches can end several picoseconds apart.

The leaf move of release 2.0 stays. Each leaf buffer more than 50 um from its driver below a gate is moved halfway towards it, and without the move the trials read 19.6 ps where they read 15.3 ps with it.

8.2 Hold repair
---------------

Hold is repaired in three stages, each at FF in every mode: after the tree on estimated wires, after global routing on the global routes, and in the ECO on the extracted wires. Each stage keeps a margin over its estimate. The margins come from the difference between each stage's estimate and the extracted figure at the register inputs, whose tenth percentile was 2.6 ps pessimistic at placement and 2.7 ps at global routing in a trial of release 1.2, so the first two stages keep 3 ps. The ECO stage times the extracted wires and keeps 1 ps for the difference from the sign-off extraction.

The ECO stage then finishes the work in two steps. A buffer adds 12 to 30 ps at FF, so a path that lacked a few picoseconds keeps most of a buffer's delay as surplus slack, and estimates that were pessimistic leave more. The ECO stage first takes out each hold buffer whose path keeps at least 10 ps of hold slack beyond the buffer's own delay on the extracted wires, the largest surplus first and each judged again after the removals before it. The 10 ps cover the wire between the buffer and its loads, which the driver's extracted net does not hold until it is routed again. The stage then repairs what is left with its 1 ps margin. A rule of 5 ps was tried in release 1.3 (run r13). It took out 868 buffers where 10 ps takes out 773 and left fewer on scan steps (97 against 109) and on the lookahead inputs (35 against 39), but the changed routes delayed the latest clock leaf by 6 ps, and the skew over the ``clk`` registers rose to 27.0 ps, over its limit.

The kit's hold delay cells HB2xp67 to HB4xp67 are free for hold repair besides the buffers, and for nothing else. The shortest, HB1xp67, is barred, because with it the repair took two or three cells for a line input where one longer cell serves. In release 1.2 the delay cells were free in every repair, and the setup repair after the tree gave 944 port and repair buffers the HB2xp67 cell for its area (run r11). Those cells were not hold buffers, so the hold buffer report did not count them, and they gave away drive that a later fix would want. Release 1.3 bars the delay cells from the setup and design repairs and frees them only while hold repair runs. Hold repair also resizes cells on the paths that it pads, and it would turn the port buffers into delay cells, so the port buffers are held at their cells while it runs. Every delay cell in the layout is then a hold buffer, and the hold buffer report fails on any other.

Release 1.1's 4,406 hold buffers (run r08) fell into three shares: 2,577 on scan chain steps, 1,071 behind the line inputs and 287 on core paths. The hold buffer report gives each buffer's class, the stage that inserted it and the cause of its worst path: the capture clock arriving later than the launch by more than the hold need (late capture), a data path shorter than the hold time and uncertainty with the clocks together (short path), or an input port's budget. In run r08 the three stages inserted 1,602, 1,282 and 1,522 buffers, and the causes were 1,496 late capture, 1,423 short path and 1,487 port budget. 97.5% of the scan-step buffers served steps between registers of different clock gates, which the chain order of section 9 removes.

At 10/9 ns the layout of run r22 holds 1,374 hold buffers, 1,012 of them for port budgets. A line input's path from its pin is its input buffer and one gate, about 35 ps at FF, and its register is clocked about 17 ps after the mean arrival from which the input delay counts, so most line bits lack 0 to 3 ps and take one cell. A redirect register is clocked about 25 ps after that mean, which no clock move within the skew limit covers. The 298 core buffers serve short paths between gated branches, mostly the bundle buffer's shift from entry to entry. The causes and the fixes tried are given in run r22's record.

The layout of release 2.1 (run r24) holds 1,498 hold buffers: 734 behind the line inputs, 144 behind the redirect inputs, 84 behind the lookahead inputs, 113 on scan steps, 390 on core paths and 33 others. With the gated branches balanced, the core class fell to 56 on release 2.0's netlist, but on the area-recovered netlist of release 2.1 it holds 212 buffers on the short paths from the recorder's rows into the CGT copy buffer and 178 on the bundle buffer's shift. The trims leave each group up to their 3 ps tolerance from the mean on either side, and there the copy buffer's group stood 3.5 ps after the mean and the row groups 2.3 and 2.6 ps before it. A tolerance of 1.5 ps took the core class to 288 but the total to 1,615 and was not kept (development runs d24).

9. Scan
=======

Every flip-flop is replaced by its scan twin after the floorplan. After global placement, eight chains of equal length within 2% are stitched by location, each from ``scan_in[k]`` to ``scan_out[k]``. Shift runs at 100 MHz with ``scan_en`` at 1. The kit's scan flip-flop has an inverted output only, so the data inverts along a chain.

The chains follow these rules:

* Every chain step between a ``pclk`` register and a ``clk`` register, in either direction, passes through a lockup latch on the launching register's clock.
* No chain ends on the first stage of a synchronizer.
* The test enable of every clock gate is ``scan_en``, so gated registers shift.

In the RTL ``scan_out`` is tied to 0, and the chains exist only after scan insertion.

9.1 Chain order
---------------

The chains are stitched twice. After global placement each chain takes its flops by place, with a lockup latch where it passes between ``pclk`` and ``clk`` registers. Once the clock tree stands, each run of flops between two lockup latches, or between a latch and a chain end, is stitched again leaf by leaf: it takes all the flops of one leaf net, nearest first, then the nearest leaf behind the same clock gate, and moves to another gate's leaves only when the gate in hand has none left. The last flop of each run stays where it is, since a lockup latch or the scan output hangs on it, and each chain keeps its flops, latches, ends and length. Most scan steps then launch and capture on one leaf, where the skew between them is a few picoseconds, and a step between two groups is taken once for each group rather than wherever the place order crossed them.

In release 1.1, which stitched by place only, 2,577 of the 4,406 hold buffers sat on scan steps, and 97.5% of them on steps between registers of different clock gates (run r08). The eight chains stay within 1,063 and 1,064 flops, and the chains hold 10 lockup latches, against 14 in release 1.1.

10. Verification
================

10.1 Method
-----------

The Interface Specification and a cycle-accurate reference model come before the RTL. The model is written for the single 256 x 256 call-graph table, with the same port grants and latency, so the rebanked RTL is checked against the table it replaces. The self-checking testbench is written from the Interface Specification by someone other than the RTL's author. It drives the design and the model with the same inputs and compares every output in every cycle of its clock.

The bench must hold at every core period from 10/9 ns to 1.25 ns, because its stimulus is the only part of it that depends on the ratio of the clocks. Its core clock averages the stated period, since a half period rounded to 1 ps would drift against ``pclk`` in every ``pclk`` cycle. Every phase that places an event against a transfer measures the transfer's latency in core cycles, or sweeps across it, instead of assuming one ratio. One run keeps a period that does not divide 10 ns, so that the phase between the clocks still moves. Each run prints its clock period, and CI runs the bench at 1.25 ns and at 10/9 ns.

The state of the region buffer rows is not seen at the ports, so the row check (``make check-rows``, also run by ``make signoff``) builds the testbench again with a checker bound into the recorder. Once the port comparison has started, it compares the valid, dirty, set and LRU state of both rows with the model's in every cycle of every bench run and stops the run at the first difference. It must fail on a copy of the recorder that compares a bundle with the rows as they stood one cycle earlier (tests/cases), which the directed cases of the recorder expose. In the same runs it compares the recorder's registered set match and merge source row with the comparison that they replace (section 3.2), and the queue's registered head pointers with the oldest entries of each kind (section 6.3). Each of these checks fails on a copy of the RTL with the matching fault (``make test-check-match``, ``make test-check-queue``). The checkers are not part of the sign-off command's testbench, which may not reach into the design.

10.2 Runs
---------

The bench runs are planned as follows.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Run
     - Content
   * - workload
     - a line in every cycle of generated RV64GC code with calls, far calls, indirect calls and jumps, compressed instructions and sites that straddle lines, with predicted calls and redirects, giving the figures below and the activity for power
   * - dense
     - the workload's traffic with about 3.4 times the sites (one site in about 7 instructions), giving the dense-call record rate
   * - resets
     - each reset alone and both together at their minimum length, in mid-traffic, from a random start state and in each cycle of a configuration transfer and of a counter read, with an access in the first cycle after each reset ends. The ``reset_apb`` run hosts ``apb_first_access`` (a setup phase in the first ``pclk`` cycle after ``presetn`` rises) and ``apb_reset_abandon`` (``clk`` at 10.4 ns, ``presetn`` falling in the setup phase of a CTRL write), each also run alone. ``line_ready`` and ``pready`` are compared in the first cycle of every reset
   * - back-pressure
     - ready patterns on each insert port
   * - meeting points
     - every case of the Interface Specification, section 7.5, except the recorder's
   * - recorder
     - each rule of the Interface Specification, section 6.1, and the recorder's cases of section 7.5, built from a known state after a core reset, with walker lookups in every cycle around the fills, resets and ``CTRL.RECORD`` cleared in mid-fill, and full buffers, two bundles of one region that reach the head of the bundle buffer in consecutive cycles, and the same line offered twice
   * - WALK_IND phases
     - hosted by other runs: ``walk_ind_ctrl`` and ``id`` in the APB run (reset value, writes under byte strobes with read-back, core and APB resets, the ID read), ``walk_ind`` in the directed run (walks with the bit at 0 and at 1 over sets with an indirect record ahead of a direct one), ``walk_ind_change`` and ``walk_ind_transfer`` in the meet run (the bit changed in mid-walk, and written while a transfer is open), ``walk_ind_reset`` in the three reset runs (each reset in mid-transfer with the bit in the configuration word)
   * - drop points
     - each of the five drop points, with the counters read back
   * - APB traffic
     - every register, byte strobes, misaligned and unmapped addresses, writes to read-only registers, counter reads during traffic
   * - review cases
     - the directed cases of the design review: C.JALR, C.JR, C.ADDIW and JAL through x5, every straddling position, alternating caller and callee lines, both ends of the far-call range, a full-width line with a walker burst, and the ``btb_pc`` of far calls

The workload prints the figures below.

=========================== ======================================================================== =============
Figure                      Meaning                                                                  Goal
=========================== ======================================================================== =============
``line_rate_pct``           lines accepted over the cycles in which one was offered, in percent      100
``insert_latency_cycles``   edges from a line's acceptance to its first BTB insert on an idle engine at most 7
``record_rate_pct``         site bundles merged over bundles offered to the recorder, in percent     at least 85
=========================== ======================================================================== =============

The dense run prints ``dense_record_rate_pct``, the same ratio, which is reported with no floor.

10.3 Acceptance
---------------

Two results are measured beyond sign-off. No instance of the withdrawn ``fakeram7_256x256`` may appear in the synthesized or the final netlist or in the GDS. The workload's BTB and indirect insert streams must match the reference model cycle for cycle.

11. Sign-off
============

The block is signed off by the installed sign-off command on the block's configuration, which includes the locked limits. The command checks the testbench on the RTL and the netlists, with coverage and mutants. It proves equivalence and checks the clock-domain crossings. It times setup and hold in every mode at the slow and fast corners with extracted parasitics and 5% OCV, and checks the port budgets, the skew at the port registers, slew, capacitance and fanout. It checks placement, routing, antennas, the power grid, static IR drop, DRC and LVS.

The whole build and check are run by::

   make signoff

This rebuilds the block from a clean checkout to GDS and the hand-off views, ECOs included, and runs the command and then the project's own checks. The block is signed off when one such run gives SIGNOFF PASS and the project's checks pass. Until then each miss is listed as pending with its figure and cause. An earlier release is rebuilt from its own commit, whose files hold its own limits. Without the locked folder beside that checkout, the command's lock check is not applicable, and the rest of the run stands.

The locked limits hold the clock periods and uncertainties by mode, the port budgets by mode, the driver and load of every port, the bound of one core period on crossings, the 3% IR limit, signals no higher than M7, the macro powers, and the goals of 100% line rate and 7 cycles of latency. The block's own configuration adds the goal of at least 85% on the record rate. Their cell setting of 100,000 is a ceiling against a runaway synthesis, at twice the estimate, because synthesis settings alone move the count by half. The targets that the command does not measure are held by the project's own checks below.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Check
     - Holds
   * - withdrawn shape
     - no ``fakeram7_256x256`` instance in the synthesized and final netlists or in the GDS
   * - cell count
     - cells by unit at each synthesis and placed cells on every run, against about 50,000
   * - Vt share
     - SLVT at most 25% of cells
   * - clock insertion
     - ``clk`` insertion delay at SS over every sink, macros included, at most 350 ps, the skew at the port registers, and the ``pclk`` tree within 30 ps of ``clk``
   * - floorplan and scan
     - utilization, aspect, keep-outs, pin edges, macro orientations, eight chains within 2%, signal layers
   * - scan shift simulation
     - data shifted through every chain of the routed netlist
   * - four-state simulation
     - no control output unknown after reset

The block is one level, so no flat timing across a hierarchy is needed.

Continuous integration runs on every landing. It runs the command's lock, design and bench checks, with mutants from the first landing whose testbench passes and coverage from RTL freeze on. It runs the flow through global placement, which fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply, and it proves the last netlist of that flow equal to the RTL. It also runs the command's early check on the placed database and the floorplan and scan check.
