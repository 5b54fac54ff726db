==============================================
Call-Target Prefill Engine: Design Review
==============================================

1. Findings
===========

The plan of the block was reviewed before design work in independent passes that had only the statement of work and the plan. Each pass worked concrete cases through it, recomputed its budgets and reported only faults that it could show with a failing case. Findings R1 to R12 come from the first review and R13 to R15 from a second review of the plan. Findings R16 to R21 come from a review of the release 1.1 recorder (Design Specification, section 3.1, and Interface Specification, sections 6.1, 6.3 and 7.5), made against the rest of both specifications at resets, mode changes and full buffers. Findings R22 to R24 are faults of the release 1.1 recorder that every bench run passed, because the state of the region buffer rows is not seen at the ports. R22 survived the sign-off command's mutant draw of seed 3, and R23 and R24 were applied to the RTL by hand against the other row rules of the Interface Specification, section 6.1. The plan and the specifications were corrected for every finding except R12 and R20, and R22 to R24 are covered by a check of the rows. Findings R25 to R27 are points of the release 1.2 hand-off that a chip team would return, and release 1.3 closes them. Finding R28 is such a point of the release 2.1 hand-off, and release 2.1.1 closes it. Findings E1 to E5 come from a review of the plan for release 1.4, the metal-only revision that adds CTRL.WALK_IND (Design Specification, section 7.6, and Interface Specification, section 7.6). It was made in one pass that had the statement of work, the plan and the documents and RTL of release 1.3, and the plan was corrected for every one of them. Release 1.5 merges revision 2 into the design's sources, so rows E1 to E5 name the tests that cover them on the merged design. Findings S1 to S4 come from a review of the plan for release 1.5, which builds revision 2 at full layers, and for a later 900 MHz grade of it. That pass had the statement of work, the plan, the timing study of revision 2 (run r19) and the released documents, RTL and patches. The plan was corrected for S1, S2 and S4, and S3 is answered without a change.

The findings are listed below with the fix, or the reason for none, and the test or run that covers each.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 31 25

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - The queue took at most four candidates a cycle, the walker's first. A walker burst of four direct records in the same cycle as a line with two calls lost both of the line's candidates with 12 entries free, and no counter saw it. With ``LANES`` at 5 or 6 the extra lanes could never deliver.
     - high
     - The queue has ``LANES`` + 1 write ports and the walker offers one candidate a cycle. A candidate is dropped only when no entry is free, and the drop is counted in DROP_QUEUE. Each lane is costed with its write port at about 3,500 cells.
     - Bench run review cases (full-width line with a walker burst, checked against the model and DROP_QUEUE). Cell count by unit at the chosen ``LANES``.
   * - R2
     - A function-pointer call through C.JALR gave an indirect insert that could not state its 16-bit length, and the BTB's length bit was always 0, because every RV64GC direct call is 32 bits long (C.JAL exists only in RV32C, and its encoding is C.ADDIW here).
     - high
     - A record's ``aux`` bit holds the 16-bit flag for indirect kinds and the x5 link for direct kinds. The BTB payload carries ``btb_far``, ``btb_link`` and a parity bit and no length bit. Predecode treats the C.JAL encoding as C.ADDIW.
     - Bench run review cases (C.JALR, C.JR, C.ADDIW, JAL through x5), checked against the model.
   * - R3
     - A core reset alone cleared the core's copy of the configuration while the APB registers kept the written value. A core reset one or two cycles after an acknowledge could be caught or missed by the ``pclk`` synchronizer, with two different outcomes. A counter read pending across a core reset never completed.
     - high
     - The APB domain holds the only authoritative configuration, and a core reset ends only after the core has reloaded it, with ``line_ready`` low. An APB reset sends the reset values. The core's reset is synchronized into ``pclk``, a pending transfer is abandoned and a counter read ends with ``pslverr``.
     - Bench run resets (each reset alone and both together, in each cycle of a configuration write and of a counter read, then a read-back and an access in the first cycle after the reset). Bench phase ``apb_first_access`` (a setup phase in the first ``pclk`` cycle after ``presetn`` rises), in the ``reset_apb`` run and alone. The reset, meet, record, apb, directed and random runs compare ``line_ready`` and ``pready`` in the first cycle of a reset.
   * - R4
     - In the test modes ``pclk`` registers on a tree of about 100 ps launch into ``clk`` registers on a tree of about 300 ps. Shift steps from the west edge and capture paths between the domains missed hold by 170 to 200 ps, the lockup latch was planned for the other direction only, and the functional crossing exceptions hid these paths from hold repair.
     - medium
     - Every chain step between the two clocks, in either direction, passes through a lockup latch on the launching clock. The ``pclk`` tree is built to the ``clk`` insertion delay within 30 ps, and hold is repaired in every mode.
     - Sign-off hold in shift and capture at both corners. Scan shift simulation through every chain of the routed netlist.
   * - R5
     - A 32-bit JAL at parcel 31, or an AUIPC and JALR pair starting at parcels 29 to 31, was lost or recorded as an indirect call, because nothing of the previous line was kept. About 3% of direct calls and 9% of far calls are placed so.
     - medium
     - The scanner keeps the last three parcels of a line with their boundary state and completes such sites from the sequential successor entered at parcel 0. A site belongs to the region of its first parcel.
     - Bench run review cases (every straddling position, sequential and after a taken branch).
   * - R6
     - With one region buffer, call-dense code that changed region on most lines needed two table accesses a line against one a cycle, with the walker first. About one bundle was lost for each predicted call, indefinitely, while the line rate still read 100%.
     - medium
     - The region buffer holds the two most recently used rows and writes a row back on eviction. The workload reports ``record_rate_pct``.
     - Bench run workload (``record_rate_pct`` in the table of results). Bench run review cases (alternating caller and callee lines).
   * - R7
     - A CGT block in the middle of a core about 180 um wide left strips of 42 um on each side. The east strip had to hold the ITT and filter macros and about 14,500 cells and came to 91% when placed, while the west strip held 7%.
     - medium
     - The CGT block is placed about 10 um from the west edge, which leaves about 75 um on the east side.
     - Flow run floorplan check (placed utilization by region). Congestion map at global route.
   * - R8
     - The 300 ps insertion budget was that of an ungated tree. A clock gate adds 29 to 41 ps at SS and the 5% derate adds more, about 352 ps in all. A gated line register would arrive about 35 ps from the other port registers.
     - medium
     - The 300 ps budget is counted through the gates with the derate, and the clock buffers are SLVT. Port registers are never gated, and the line register loads through a data enable.
     - Clock insertion check at SS on every routed run. Sign-off clocks check.
   * - R9
     - The two ITT macros side by side put 4.75 mW into one 50 um bump cell, about 1.9 W/mm2, for an estimated drop of 3.4% against 3%. A 50 um bump grid common to both rails would space each rail's bumps 71 to 100 um apart.
     - medium
     - Bumps are on a 50 um pitch for each rail, each modelled as its pad footprint on M9. The ITT macros are at least 20 um apart, and the M8 and M9 straps are denser over the macros.
     - Sign-off IR check with these sources. The source model of the integration notes.
   * - R10
     - Every macro input needs 50 ps of hold at every corner. Balanced clocks left each input 30 to 45 ps short, which would cost 2,000 to 7,500 delay cells in the bank-mux channel, and scan shift needed about 1,900 more hold cells. The planned growth of 25% could not hold them.
     - medium
     - The macros are clocked 50 ps ahead of the registers that drive them. Growth is planned at 35%, and ``LANES`` is set only after synthesis and placement have been counted.
     - Hold buffers and cell growth per stage in the runs table. Sign-off hold at the fast corner.
   * - R11
     - A 31-bit signed displacement in parcels missed the ends of the AUIPC and JALR range (AUIPC 0x80000 with a JALR offset of -2048), so the walker would insert a target about 2 GiB away.
     - low
     - The displacement is 32 bits and the partial tag 20 bits.
     - Bench run review cases (both ends of the far-call range).
   * - R12
     - The locked cell setting of 100,000 lets a synthesized netlist of 150,000 cells pass the size check, three times the planned size.
     - low
     - Not changed. The setting is a ceiling against a runaway synthesis, at twice the estimate, because synthesis settings alone move the count by half. The planned size is held by the project's placed-cell count and by ``LANES``.
     - Cell count by unit at each synthesis and placed cells on every run, in the runs table.
   * - R13
     - The core's internal reset lasts until the configuration has arrived. Had the APB side abandoned transfers while it saw that internal reset, the core would wait for the configuration and the APB side for the end of the reset, forever.
     - high
     - The APB side watches only the synchronized pin reset, and the core's handshake logic is released with it. A configuration transfer has priority over a counter read. (Interface Specification, sections 7.3 and 7.4.)
     - Bench run resets (core reset alone, with a counter read waiting and with a CTRL write in flight, until ``line_ready`` rises and the configuration reads back).
   * - R14
     - A reset of one domain could change the transfer data or the counter snapshot while the other domain was sampling it.
     - high
     - The transfer data register and the snapshot register have no reset and load only while their own side is idle. No transfer starts while the APB reset is 1, so the word of a request that the reset cleared stays in place while a core slower than ``pclk`` can still take it. The minimum reset lengths cover the other side's synchronizer. (Interface Specification, sections 3.2, 3.4 and 7.3.)
     - Bench run resets (each reset at its minimum length in each cycle of a configuration transfer and of a counter read). Bench phase ``apb_reset_abandon`` (``clk`` at 10.4 ns, ``presetn`` falling in the setup phase of a CTRL write), in the ``reset_apb`` run and alone. Sign-off crossings check.
   * - R15
     - ``btb_pc`` of a far call was not defined. The natural reading, the AUIPC's address, lies four bytes below the JALR's address, which is the one that the predictor looks up, so a far-call insert would never be hit.
     - medium
     - ``btb_pc`` is the JALR's address for both the scanner and the walker, and the record keeps the AUIPC's offset. (Interface Specification, sections 4.4 and 6.2.)
     - Bench run review cases (far calls found by the scanner and by the walker, checked against the model).
   * - R16
     - The rule that a merge dirties its row only when it "raised a conf or replaced a record" left open whether a site at a known offset with new kind, aux or disp dirties it, since that update sets conf to 1. Two readings then differ at the ports: the one that keeps the row clean loses the new displacement at eviction, and a later walker lookup offers the old target, with every later grant one cycle earlier.
     - high
     - The row becomes dirty when the merge applies rule 2 or 3 to any site, or rule 1 to a record below conf 3 (Interface Specification, section 6.1). The Design Specification, section 3.1, says the same.
     - Bench run recorder (a merge that leaves its row clean, and that row's eviction without a write-back), and the workload and random runs, where rule 2 updates occur, all checked against the model cycle by cycle.
   * - R17
     - Section 6.1 said that only a valid idle row holds its set, while section 6.3 served the walker from a row with a fill in progress. The outcome table covered a lookup of a victim's set only after its write-back. A lookup of a dirty victim's set before its write-back, the one case in which the table is stale, had no row, so a reader of the outcome table could read the table and offer stale records.
     - medium
     - Section 6.3 serves a lookup from any valid row that has the set as its set, with or without a fill, and reads the table only for a set that no valid row has. The outcome table gains the row for a victim's set before its write-back.
     - Bench run recorder (lookups of a victim's set before and after its write-back, of a fill set in the victim row and in the table, and in the install cycle).
   * - R18
     - The table's grant order in section 5.1 listed the recorder's write-back ahead of its fill read, while section 6.1 presents the older fill's request first, so an older fill's read goes before a younger fill's write-back.
     - low
     - Section 5.1 names the walker's lookup and then the recorder's one request (section 6.1).
     - Bench run recorder (both fills requesting in one cycle, and a read of a set that the other fill wrote back).
   * - R19
     - The units table gave the recorder 5,000 cells, but the total stayed at 42,000 cells and 57,000 placed cells.
     - low
     - The totals read 43,000 and 58,000.
     - Cell count by unit at synthesis in run r08.
   * - R20
     - The oldest bundle's victim ignores the needs of later bundles: it may evict a dirty row that the next bundle needs while a clean row that no bundle needs stands idle, which costs a write-back and a read.
     - low
     - No change. A replay of the bundle streams of the sustained and dense runs through a cycle model of the recorder, with and without a preference for such a row, gave the same sustained record rate and 0.3 points more on the dense run, which does not justify a further rule.
     - Figures of the workload and dense runs (record rate and drop causes).
   * - R21
     - The Integration Notes and the README still said that no target is set for the record rate and gave the dense rate as about 27%.
     - low
     - Both state the 85% floor and the measured rates of release 1.1.
     - README and Integration Notes, section 9, at release 1.1.
   * - R22
     - A recorder whose victim choice never takes an invalid row 0 first (``victim_ok[0] && !row_valid[0]`` in the choice of ``start_row`` stuck at 0) passed every bench run and survived as mutant 29 of the seed-3 draw. After a core reset its first fill takes row 1 and its second row 0, the mirror image of the model's rows, and both rows are served alike.
     - low
     - The row check, ``make check-rows``, binds a checker into the recorder that compares the valid, dirty, set and LRU state of both rows with the model's in every cycle of every bench run, and ``make signoff`` runs it. ``make test-check-rows`` applies this mutant to a copy of the RTL and must see the check fail. The sign-off command's mutant check still counts mutant 29 of the seed-3 draw as survived, because its flat build has no recorder instance for the checker to bind to. The draw still passes its bar with 29 of 30 caught (96.667% against at least 85%).
     - Row check: all 12 bench runs pass on the RTL with unchanged figures (record rate 94.48%, dense 61.54%, line rate 100%, latency 7 cycles), and 12 of 12 fail on this mutant. ``make test-check-rows``: the workload and recorder runs stop with ROWS MISMATCH at 400.00 ns and 847.50 ns.
   * - R23
     - A recorder that makes the merged row most recently used when an install and a merge end in one cycle, instead of the installed row (Interface Specification, section 7.5), passed every bench run. Its LRU bit then differs from the model's, which can change the victim of a later fill.
     - medium
     - The row check, ``make check-rows``, compares the LRU bit with the model's in every cycle.
     - Row check on this fault applied by hand: 10 of 12 runs fail with ROWS MISMATCH, and the meeting-points and review-case runs pass.
   * - R24
     - A recorder that leaves a row dirty after its write-back is granted passed every bench run. The bit is wrong only until the install clears it and is read only at a fill start, so no port differs, but the rule of the Interface Specification, section 6.1, step 3, is broken.
     - low
     - The row check, ``make check-rows``, compares the dirty bits with the model's in every cycle.
     - Row check on this fault applied by hand: 12 of 12 runs fail with ROWS MISMATCH.
   * - R25
     - The block had no spare cells, so a functional fix after tape-out could be made only by moving base-layer cells, which means new masks for every layer of the chip.
     - high
     - Release 1.3 places 85 clusters of ten spare cells on a tie cell each, fixed and dont_touch, within 20 um of every row point (Design Specification, section 7.5, and Integration Notes, section 9).
     - Floorplan check (whole clusters, reach, utilization with the spares), with a missing cluster as its bad input; ``make spare-report``; runs r14 and r15.
   * - R26
     - The setup repair of release 1.2 gave 944 port and repair buffers the HB2xp67 delay cell for its area (run r11). The hold buffer report did not count them, so its figures understated the delay cells in the layout, and the cells gave away drive that a later fix would want.
     - medium
     - The delay cells are free in hold repair alone, and the port buffers are held while it runs (Design Specification, section 8.2).
     - Hold buffer report, which fails on a delay cell outside hold repair: 641 delay cells in run r14, every one a hold buffer.
   * - R27
     - The Liberty abstract at FF read the setup slack of the lookahead inputs 2.20 ps below the layout's, beyond the view check's 2 ps (run r12). The placer's timing repair had buffered ``look_valid`` away from its pin, and the abstract cannot model the resistive port net that was left: it lumps the net's 9.41 fF at the driver and adds the wire's delay inside the arc.
     - medium
     - The input port nets are held during timing-driven placement, so every input port gets its buffer at the pin (Integration Notes, section 8.2).
     - View check and ``make test-check-views``; run r15.
   * - R28
     - The Liberty abstracts were written with the router's own delays, which part from the sign-off timer's where two inputs of one gate carry one signal. In release 2.1 the SS abstract read the line inputs' hold 12.7 ps worse than the layout (run r25), and the view check let the ready inputs read up to 20 ps worse for a cause of the same kind. An abstract whose delays part from sign-off can hide a violation at chip level as easily as it adds margin.
     - medium
     - The router's timer times each gate input alone when it writes the abstracts, as the sign-off timer does (tools/README.rst, section 7). The ready allowance is taken out, so every group must agree within 2 ps, and the check covers the resets and the scan ports as well (Integration Notes, section 8.2).
     - View check over 14 port groups at SS and FF, and ``make test-check-views``, whose bad inputs include an SS abstract with the hold of ``btb_ready`` raised by 3 ps; development runs d26 and run r26.
   * - E1
     - WALK_IND was planned as a term on the inputs of the walker's four eligible registers, but the walker prepares its next candidate one cycle early from the ungated hit bits. With the bit at 0 and a set holding an indirect record 0 ahead of a direct record 1, record 1 was cleared as offered while its candidate's valid was 0, so it never reached the BTB port.
     - high
     - Each record's hit bit is gated where it enters the eligibility logic, ahead of every use. In releases 1.4 and 1.4.1 the spares' delay on this path was checked against its slack. In release 1.5 the gating is synthesized in the walker and timed with the rest of the design.
     - Bench run directed, phase ``walk_ind`` (WALK_IND at 0 and at 1 over sets with an indirect record ahead of a direct one), checked against the model on the RTL, and on the final netlist in the sign-off command's gate simulation, both passed in run r20.
   * - E2
     - A new flip-flop joined to a gated leaf near the walker, such as that of the result row gate, is clocked only in lookup cycles. It captures neither its reset nor the configuration load and keeps its power-up value.
     - medium
     - In releases 1.4 and 1.4.1 each new spare flip-flop joined an ungated register leaf of its own clock, named in the change list and checked by the revision's layout stage. In release 1.5 the three registers are synthesized flip-flops with synchronous resets, and no clock gate drives them.
     - The four-state reset simulation and the equivalence check on the final netlist of release 1.5. Bench phases ``walk_ind_ctrl`` (APB run) and ``walk_ind_reset`` (the three reset runs), which check the reset values and the load of the core's copy, on the RTL and in the gate simulation. All passed in run r20.
   * - E3
     - Routing the changed nets again can move neighbouring wires and clock trunks, and the frozen check of the clock tree compares its cells, places and sinks but not its wires. In run r13 route changes alone delayed the latest clock leaf by 6 ps and took the skew over the ``clk`` registers to 27.0 ps, over the 25 ps limit.
     - medium
     - The clock insertion and skew check also ran on the revised layout of releases 1.4 and 1.4.1, at the same 25 ps limit. Release 1.5 has a new clock tree, which the same check holds to 25 ps as on every routed run.
     - Clock insertion check (``scripts/clock_insertion.tcl``) on the routed layout of release 1.5, 20.8 ps at SS in run r20.
   * - E4
     - Read data bit 9 has no ID term in release 1.3, because bit 9 of ID and of STATUS is 0. Moving gate inputs to a constant can only take terms away, so rewiring alone could clear bit 8 but not set bit 9, and ID would read revision 8'h00.
     - low
     - In releases 1.4 and 1.4.1 bit 8 lost its ID term through two gate inputs moved to a tie-low net, and bit 9 gained it through one spare OR2. In release 1.5 the ID value is a constant of the RTL.
     - Bench run apb, phase ``id``, on the RTL and on the final netlist of release 1.5 in the sign-off command's gate simulation, with the equivalence check of that netlist, passed in run r20.
   * - E5
     - The WALK_IND transfer bit is a spare instance. Named in the crossing entry or the constraints of release 1.3, it matches nothing there and fails that level. Left out, its crossing is unlisted and its hold is timed in the capture mode.
     - low
     - In releases 1.4 and 1.4.1 the bit had a crossing entry of its own in the revision's sign-off configuration and exceptions of its own in patched constraints. In release 1.5 it is bit 8 of the transfer word ``u_cdc.transfer_q``, so the transfer word's crossing entry and exceptions cover it, and nothing names it alone.
     - The crossing entry of ``u_cdc.transfer_q`` in ``signoff/cpf.toml`` and the transfer word's exceptions in ``constraints/cpf.sdc``, judged by the crossings check and the timing in every mode, passed in run r20. Bench run meet, phase ``walk_ind_transfer``: WALK_IND is written while a transfer is open, with ``clk`` slowed below ``pclk``, and walks over sets with an indirect record ahead of a direct one load between the end of that transfer and the load of the next. ``make test-walk-ind-transfer`` runs the meet run on a copy whose transfer bit loads at every ``pclk`` edge, which must fail in that phase.
   * - S1
     - Comparing a bundle with the region buffer rows one cycle ahead, which was considered for the 900 MHz grade, breaks the merge. Two bundles of one region (a direct call X, then Y on the next line) reach the head of the bundle buffer in cycles n and n + 1. The present recorder writes X to record 0 and then Y to record 1. With the compare made in cycle n, Y misses with record 0 as its victim and overwrites X, so a later walk inserts only Y where the model inserts X and Y. The same line offered twice installs X again at conf 1 instead of raising it to 2. Forwarding the row does not help unless the compare returns to the loop.
     - high
     - The loop from the rows through the compare and the merge back to the rows stays in one cycle. Only the work on the bundle alone moves into the bundle write, the gated bundle entries are clocked at the row registers' arrival, and synthesis runs at the new period. Any change to the merge must give the same rows in every cycle as the present recorder.
     - Directed bench cases added in release 1.5, before the bench is locked: the record run's phases ``region_pair`` (two bundles of one region that reach the head of the bundle buffer in consecutive cycles, both sites recorded, the second in the next free record) and ``line_twice`` (the same line offered twice, the sites' confidence rises to 2, and no site is installed again), checked against the model, each printing 8 of 8 at 1.25 and 10/9 ns. The row check (``make check-rows``) on every bench run. ``make test-record-stale`` runs both phases on tests/cases/record_stale_row.patch, whose merge compares with the rows as they stood a cycle earlier, and both fail at both periods. In release 2.0 the recorder keeps the compare and merge on the rows of the same cycle and registers only the head set match and the merge's source row (Design Specification, section 3.2). Its bench passes at 10/9 ns and 1.25 ns with the same phase results and workload, the row check passes with those registers compared in every cycle, the stale-row copy (brought up to the new recorder) fails both phases at both periods, and a copy whose set match misses the row install fails the row check (``make test-check-match``). Run r22 gives the same results in the sign-off run, with the gate simulations of the final netlist. Release 2.1 keeps the recorder's RTL. Run r24 passed the bench, the row check and the gate simulations on its new netlist, and the faulty copies failed as they must on release 2.1's RTL in the development runs d24.
   * - S2
     - In ``func`` the scan inputs into ``pclk`` registers and the lockup latch steps between the clocks were timed over the common period of the two clocks. At 1,111 ps the clocks have none, and the scan inputs read -923.5 ps. At 1,201 ps the lockup steps read -287.7 and -407.4 ps. The +186.5 ps at exactly 10/9 ns rests on a phase relation that asynchronous clocks never have (run r19).
     - medium
     - From release 1.5 each scan input is timed against the clock of the register that it feeds, and each chain step between the clocks is bounded through its lockup latch as a crossing of one core period with no hold check, with the reason written in the constraints (Design Specification, section 5). The core period of a faster grade is still stated exactly.
     - The ``func`` constraints of release 1.5. ``make timing-study`` on the routed layout of release 1.5 at 1,201 and 1,111 ps, with no scan class failing, and the sign-off command's constrained and exceptions checks in every mode. Run r20's record gives the scan inputs +472.7 ps at 1,201 ps and +418.7 ps at 1,111 ps, and its sign-off passed both checks.
   * - S3
     - With one level and the locked limits moved to 900 MHz for a faster grade, a later rebuild of release 1.5 at 800 MHz fails the locked period and crossing ceilings. It was also thought to fail the lock check when rebuilt without the locked folder.
     - low
     - Not changed. A run without the locked folder reports the lock check as not applicable, and the rest of the run stands, so each release is rebuilt from its own commit with the limits that its files hold (Design Specification, section 11). One level keeps one design.
     - The README's rebuild of an earlier release from its commit, in which the lock check is not applicable without the locked folder beside the checkout.
   * - S4
     - The bench clock's half period of 0.5556 ns rounds to 0.556 ns, so runs meant for 10/9 ns ran at 1.112 ns and drifted 8 ps against ``pclk`` in each ``pclk`` cycle. The plan also gave the configuration load of about 16 core cycles at 1.25 ns as eight ``pclk`` periods, where it is two.
     - low
     - The bench's core clock averages the stated period, one run keeps a period that does not divide 10 ns, and the plan's text is corrected (Design Specification, section 10.1).
     - The bench at 10/9 ns (``make bench``) and at 1.25 ns (``make bench-slow``) in CI, each run printing its clock period. ``walk_ind_change`` measures the configuration load in core cycles (18 at 1.25 ns, 22 at 10/9 ns). The second random run keeps a half period rounded to 1 ps (``+clk_whole_ps=1``).
