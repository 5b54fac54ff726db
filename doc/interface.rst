=====================================================
Call-Target Prefill Engine: Interface Specification
=====================================================

1. Scope
========

This document specifies everything that can be seen at the ports and registers of ``cpf``, cycle by cycle, so that the block can be verified from it alone. The reference model implements this text for a single 256 x 256 call-graph table. Where this text gives a cycle, the model and the RTL agree on that cycle, so the bench compares every output in every cycle.

The text specifies revision 2 of the block, which has the control bit ``CTRL.WALK_IND``. Section 7.6 lists how revision 1 differs.

Cycle numbers count rising edges of ``clk``. "Edge t" is a rising edge, and "cycle t" is the cycle that ends at edge t. A register "loads at edge t" from values that stand during cycle t. ``LANES`` is the number of scanner extraction lanes (section 5.4).

2. Ports
========

2.1 Port list
-------------

The ports are listed below by interface. Addresses on the redirect and insert ports are virtual addresses in parcels, that is VA[47:1], and are written p[46:0] with p[i] = VA[i+1]. ``line_addr`` is VA[47:6], so the parcel i of a line has p = {``line_addr``, i}.

=================== ===== ===== ========= ====================================================
Port                Dir   Width Clock     Meaning
=================== ===== ===== ========= ====================================================
clk                 in    1               core clock, 10/9 ns
rst_n               in    1               core reset, asynchronous, active low
line_valid          in    1     clk       a line is offered
line_ready          out   1     clk       the engine accepts lines
line_data           in    512   clk       code, parcel i in bits [16i+15:16i]
line_addr           in    42    clk       line address VA[47:6]
line_offset         in    5     clk       parcel at which fetch entered the line
line_carry          in    1     clk       parcel 0 ends a 32-bit instruction of the previous line
look_valid          in    1     clk       a predicted call
look_target         in    48    clk       callee address VA[47:0]
redir_valid         in    1     clk       a resolved control transfer
redir_pc            in    47    clk       address of the transfer instruction, VA[47:1]
redir_target        in    47    clk       its target, VA[47:1]
redir_kind          in    3     clk       kind of transfer (table in 2.3)
redir_rvc           in    1     clk       the instruction is 16 bits long
redir_mispredict    in    1     clk       the predictor's prediction was wrong
redir_parity        in    1     clk       even parity over the 100 redirect bits, ``redir_valid`` not included
btb_valid           out   1     clk       a BTB insert is offered
btb_ready           in    1     clk       the BTB takes the insert
btb_pc              out   47    clk       address of the call instruction, VA[47:1]
btb_target          out   47    clk       call target, VA[47:1]
btb_far             out   1     clk       the call is an AUIPC and JALR pair
btb_link            out   1     clk       the call links through x5
btb_conf            out   2     clk       confidence
btb_walk            out   1     clk       found by the walker
btb_parity          out   1     clk       even parity over the other 99 bits
ind_valid           out   1     clk       an indirect-predictor insert is offered
ind_ready           in    1     clk       the indirect predictor takes the insert
ind_pc              out   47    clk       address of the indirect transfer, VA[47:1]
ind_target          out   47    clk       one learned target, VA[47:1]
ind_call            out   1     clk       the transfer is a call
ind_rvc             out   1     clk       the instruction is 16 bits long
ind_conf            out   2     clk       confidence of the target
ind_slot            out   1     clk       slot of the target in the indirect-target table
ind_parity          out   1     clk       even parity over the other 99 bits
pclk                in    1               APB clock, 10 ns, asynchronous to clk
presetn             in    1               APB reset, asynchronous, active low
paddr               in    12    pclk      byte address
psel                in    1     pclk      APB select
penable             in    1     pclk      APB access phase
pwrite              in    1     pclk      write
pwdata              in    32    pclk      write data
pstrb               in    4     pclk      write byte strobes
prdata              out   32    pclk      read data
pready              out   1     pclk      transfer ends
pslverr             out   1     pclk      transfer fails
scan_en             in    1               scan shift enable
scan_in             in    8               scan chain inputs
scan_out            out   8               scan chain outputs
=================== ===== ===== ========= ====================================================

Every output is driven from a register or from a register and a gate. Every payload output is 0 in a cycle in which its valid output is 0, and ``prdata`` and ``pslverr`` are 0 in a cycle in which ``pready`` is 0. ``scan_en`` is 0 in functional operation, and ``scan_out`` is 0 in the RTL, where no chain is stitched yet.

2.2 Unused input bits
---------------------

The input bits below have no function, for the reason given.

================ ===========================================================================
Bits             Reason
================ ===========================================================================
look_target[0]   instructions are parcel aligned, so bit 0 of a callee address is always 0
pstrb[3:2]       bytes 2 and 3 of the writable register hold no field
pwdata[7:6]      CTRL has no field there
pwdata[31:10]    CTRL has no field there
================ ===========================================================================

``redir_rvc`` and ``redir_mispredict`` are read only by the parity check. The trainer learns from every resolved indirect transfer, predicted or not, and an indirect-target entry stores no instruction length, because the length of an indirect site is taken from its call-graph record.

2.3 Redirect kinds
------------------

The redirect kind is encoded as follows. Only kinds 3 and 4 train the indirect-target table.

===== ===================
Code  Kind
===== ===================
0     conditional branch
1     direct jump
2     direct call
3     indirect jump
4     indirect call
5     return
6, 7  reserved
===== ===================

3. Clocks and Resets
====================

3.1 Reset synchronizers
-----------------------

``rst_n`` and ``presetn`` are asynchronous. Each passes through a two-flop synchronizer in its own domain, and its output is used as a synchronous reset of that domain. Synchronizer flops have no reset and sample at every edge, during a reset too. The core reset ``core_reset`` is high in the cycles after an edge of ``clk`` at which the second synchronizer flop holds 0. Let R be the first edge of ``clk`` after which ``core_reset`` is low again. The APB reset ``apb_reset`` is formed alike on ``pclk``.

3.2 Minimum reset lengths
-------------------------

Both clocks must run during any reset.

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - Reset
     - Minimum low time
     - Why
   * - rst_n
     - 4 ``pclk`` periods and 4 ``clk`` periods
     - the ``pclk`` domain must see the core reset through its synchronizer (section 7.4), and the core synchronizer needs two edges
   * - presetn
     - 4 ``pclk`` periods and 4 ``clk`` periods
     - the APB synchronizer needs two edges, and the core must see the request drop before a new transfer starts

At the nominal clocks both are 45 ns. A shorter pulse may be missed or may reset one domain without the other noticing, and its outcome is not specified.

3.3 Core reset alone
--------------------

A core reset clears every register of the core domain except the counter snapshot (section 7.3), stops all traffic on the line, lookahead, redirect and insert ports, and clears the core's copy of the configuration to 0. The APB registers keep their values. After R the core runs its start-up sequence (section 3.5). The ``pclk`` domain sees the core reset through a synchronizer, abandons a transfer in progress, ends any counter read with ``pslverr``, and sends the configuration again once the core is out of reset.

3.4 APB reset alone
-------------------

An APB reset sets the APB registers to their reset values and abandons a transfer in progress. No transfer starts while ``apb_reset`` is 1, and the transfer data register keeps its word. A configuration transfer whose request the reset cleared can still be loaded by the core with its word. A counter read in progress ends with the reset, without a response. The core keeps running on its configuration until the reset values arrive through the handshake after the APB reset ends.

3.5 Start-up of the core
------------------------

In the 256 cycles after R the core writes every row of its eight macros with zeros (``init``), which leaves every call-graph record, indirect-target entry and filter entry empty. ``init_done`` is 1 from edge R + 256. ``cfg_loaded`` is 0 from the core reset until the edge at which the core accepts a configuration transfer (section 7.3). ``line_ready`` is a register that loads ``init_done & cfg_loaded`` at every edge, gated with ``core_reset``, so it rises at the first edge at which both already stood at 1 during the cycle before. ``line_ready`` is 0 in every cycle in which ``core_reset`` is 1. The engine is said to be "active" while ``line_ready`` is 1. Until then every unit of the engine is held in its reset state, no input is taken, and no insert is offered. ``line_ready`` stays 1 until the next core reset.

3.6 Clocks in the test modes
----------------------------

In the ``shift`` and ``capture`` modes the tester drives both clocks at 10 ns in phase. Nothing in this specification depends on the mode. With ``scan_en`` at 1 (``shift``) the function is not specified, and both resets must follow before functional operation.

4. Line Input and Scanner
=========================

4.1 Acceptance
--------------

A line is accepted at an edge at which ``line_valid`` and ``line_ready`` are both 1. The engine never stalls fetch, so ``line_ready`` is 1 whenever the engine is active. The sites of a line accepted at edge t are offered to the prefill queue and to the recorder at edge t + 4.

4.2 Instruction boundaries
--------------------------

A parcel whose bits [1:0] are 11 starts a 32-bit instruction, and any other parcel a 16-bit one. The scanner keeps the previous accepted line's address, its parcels 29 to 31 and which of them start an instruction. The window is "joined" when the new line's ``line_addr`` is the previous accepted line's address plus one (modulo 2^42) and ``line_offset`` is 0. Nothing is kept after a core reset.

When the window is joined, the scanner works on 35 parcels W[0] to W[34], in which W[0..2] are parcels 29 to 31 of the previous line with their start flags, and W[3..34] are parcels 0 to 31 of the new line. Parcel 0 of the new line starts an instruction unless the previous line's parcel 31 started a 32-bit instruction. ``line_carry`` is not used.

When the window is not joined, W[0..2] are empty and the first instruction starts at parcel ``line_offset``, except that with ``line_offset`` = 0 and ``line_carry`` = 1 it starts at parcel 1. Parcels below the first start are ignored.

From the first start onwards each start is followed by the next one 1 or 2 parcels later, by its length. An instruction is complete when all its parcels lie in W.

4.3 Sites
---------

A site is found at a start s. In the table, rd, rs1 and the immediates are the usual RV64GC fields, and "link" means x1 or x5. The scanner classifies as follows.

.. list-table::
   :header-rows: 1
   :widths: 18 56 14 12

   * - Site kind (code)
     - Instructions
     - aux
     - Parcels
   * - direct call (0)
     - JAL (opcode 1101111) with rd a link register
     - rd is x5
     - 2
   * - far call (1)
     - AUIPC (opcode 0010111) with rd not x0 at s, and at s + 2 a JALR (opcode 1100111, funct3 000) whose rs1 is the AUIPC's rd and whose rd is a link register
     - rd of the JALR is x5
     - 4
   * - indirect call (2)
     - JALR (funct3 000) with rd a link register, not part of a pair, or C.JALR (bits [15:12] 1001, rs1 not 0, rs2 0, bits [1:0] 10)
     - 1 for C.JALR
     - 2 or 1
   * - indirect jump (3)
     - JALR (funct3 000) with rd x0 and rs1 not a link register, not part of a pair, or C.JR (bits [15:12] 1000, rs1 not 0 and not a link register, rs2 0, bits [1:0] 10)
     - 1 for C.JR
     - 2 or 1

An AUIPC followed by a JALR with the matching rs1 and a rd that is not a link register is a pair with no site, and its JALR is no site either. Every other instruction is no site, including C.ADDIW (quadrant 01, funct3 001), which RV64GC has in place of C.JAL, returns (JALR or C.JR through a link register with rd x0), JAL with rd x0 and JALR with another rd.

A site is reported in the line when all its parcels (the pair's four) are complete in W. A site that starts in W[0..2] is reported only if its last parcel lies in W[3] or later, because a site completed in the previous line was reported there. A site whose parcels run past parcel 31 of the line is not reported now, and is reported with the next line if that window is joined.

Each site has these fields.

=========== ====== ===============================================================================
Field       Bits   Value
=========== ====== ===============================================================================
pc          47     p of its first parcel (the AUIPC for a far call)
kind        2      code from the table above
aux         1      from the table above
disp        32     direct kinds: target minus pc, in parcels, signed. JAL: imm[20:1]. Far call: bits [32:1] of sext({imm20, 12'b0}) + sext(imm12), taken as 33-bit values. Indirect kinds: 0
target      47     direct kinds: (pc + sext(disp)) modulo 2^47
=========== ====== ===============================================================================

A site's region is VA[47:8] of its pc, its set is p[14:7], its offset is p[6:0], and its tag is p[34:15] XOR {8'b0, p[46:35]}.

4.4 Picking and candidates
--------------------------

The scanner picks the first ``LANES`` sites reported in the line, in order of their start in W. Sites beyond the first ``LANES`` are not used.

Every picked direct or far call becomes a BTB candidate, in lane order, if ``CTRL.PREFILL`` is 1 in the cycle before edge t + 4. The candidate's fields follow.

============ =====================================================================
Field        Value
============ =====================================================================
btb_pc       pc, plus 2 for a far call, so that it is the address of the JALR
btb_target   target
btb_far      kind is far call
btb_link     aux
btb_conf     ``CTRL.PREFILL_CONF`` in the cycle before edge t + 4
btb_walk     0
============ =====================================================================

4.5 Bundles
-----------

The picked sites whose region is the line's region (VA[47:8] of ``line_addr``) form the line's bundle, which goes to the recorder if ``CTRL.RECORD`` is 1 in the cycle before edge t + 4 and the bundle holds at least one site. A straddling site that started in the previous line belongs to that line's region. When that region differs from the new line's, the site still becomes a candidate but is not recorded.

5. Tables
=========

5.1 Call-graph table
--------------------

The call-graph table holds 256 sets of four 64-bit records. It behaves as a single-port memory that grants one access per cycle, a read or a write of one set. A read granted in cycle c returns the set and four hit bits in a result register that loads at edge c + 1, so the requester uses them in cycle c + 2. A record hits when its conf is not 0 and its tag equals the lookup's tag. Record i of a set occupies bits [64i+63:64i], with these fields.

========= ======== ===========================================================
Bits      Field    Meaning
========= ======== ===========================================================
[1:0]     conf     confidence, 0 marks an empty record
[3:2]     kind     site kind code
[10:4]    offset   parcel of the site within its region
[30:11]   tag      tag of the site's region
[31]      aux      x5 link for direct kinds, 16-bit instruction for indirect kinds
[63:32]   disp     displacement in parcels, signed
========= ======== ===========================================================

In each cycle the access is granted to the first of these that requests it: the walker's lookup, the recorder's request (a write-back or a fill read, section 6.1).

5.2 Indirect-target table
-------------------------

The indirect-target table holds two slots for each of 256 indices. Each slot is 64 bits, with conf in [1:0] (0 is empty), a 15-bit tag in [16:2] and the target p in [63:17]. A site p has index p[7:0] XOR p[15:8] and tag p[30:16] XOR p[45:31] XOR {p[46], 14'b0}. The table grants one access per cycle to both slots of one index, either a read of both or a write of one. A read granted in cycle c delivers both slots during cycle c + 1. In each cycle the access is granted to the first of these that requests it: the trainer's write, the walker's lookup, the trainer's read.

5.3 Recent-insert filters
-------------------------

Each insert port has a filter of 256 entries, 128 rows of two. An entry holds a valid bit and a 31-bit hash h of the candidate's pc and target (both p values):

  h = pc[30:0] XOR {15'b0, pc[46:31]} XOR {target[15:0], target[30:16]} XOR {target[46:31], 15'b0}

The candidate's row is h[6:0] and its entry in the row is h[7]. The candidate hits when that entry is valid and holds h. The filter behaves as if each insert were written before the next candidate of its port is compared.

5.4 Configuration parameter
---------------------------

``LANES`` is 6, the value chosen after the first synthesis (Integration Notes, section 1). It is reported in the ID register.

6. Engine Operation
===================

6.1 Recorder
------------

The recorder holds a bundle buffer of four entries and a region buffer of two rows. Each row has a valid bit, a set number, the set's four records, a dirty bit and a fill state, and one bit marks the least recently used row. A bundle enters the buffer at edge t + 4 if fewer than four bundles are held there, counted before that edge. Otherwise it is dropped and counted in DROP_BUNDLE. Bundles leave the buffer in the order in which they entered.

A row is idle while no fill is in progress in it. A valid idle row is said to hold its set. In each cycle the recorder takes the steps below, each judged on the state at the start of the cycle.

1. Merge. If a row holds the oldest bundle's set, the bundle is merged into that row at the end of the cycle and leaves the buffer. The row becomes most recently used. It becomes dirty if the merge applied rule 2 or 3 below to any site, or rule 1 to a record below conf 3, and otherwise keeps its dirty bit.
2. Fill start. A fill is started for the first held bundle, in buffer order, whose set is neither held by a row nor the fill set of a row with a fill in progress. Only that bundle is considered. Its victim is chosen among the idle rows, leaving out, for a bundle other than the oldest, a valid row whose set is the set of a held bundle. The victim is the first invalid candidate, else the least recently used candidate, else the only candidate. With no candidate, no fill starts in this cycle. The victim's fill set becomes the bundle's set.
3. Write-back. A fill whose victim was valid and dirty at its start first writes the victim's records back to the victim's set. This needs a grant of the table, and the row is then clean.
4. Read. The fill then reads its fill set, which needs a grant. For a read granted in cycle c, the row takes the fill set and the records from the result register at the end of cycle c + 2, and becomes valid, clean, idle and most recently used. Until then the row keeps its set, valid bit and records, but holds no set for the recorder.

A fill makes its first request in the cycle in which it starts, and each request is repeated until granted. The recorder presents one request a cycle to the table: that of the fill that started first, else that of the other fill. A bundle whose set is being filled waits in the buffer and is merged after the install. A later fill of a set that an earlier fill is writing back reads it after the write-back, because the earlier fill's requests go first. When an install and a merge end in the same cycle, the installed row becomes most recently used.

``CTRL.RECORD`` only decides whether bundles enter the buffer. Held bundles, fills in progress and the rows go on as above when it is cleared. A core reset empties the buffer, makes both rows invalid and clean and ends every fill, and a read then in flight is not installed. Records merged into a row and not written back are lost at a core reset, and the table is cleared by the start-up that follows it (section 3.5).

The merge takes the bundle's sites in lane order. For each site:

1. If a record has conf not 0, the site's tag and the site's offset, and its kind, aux and disp equal the site's, its conf rises by 1 and saturates at 3.
2. If such a record differs in kind, aux or disp, it takes the site's fields with conf 1.
3. Otherwise the site goes into the first record with conf 0, or else into the record with the lowest conf (the first of equals), with conf 1.

The merge of each site sees the records as left by the sites before it.

6.2 Walker
----------

A lookahead request is taken into a pin register at edge k when ``look_valid`` is 1 and the engine is active, and enters the walker's two-entry request buffer at edge k + 1 if ``CTRL.WALK`` is 1 in cycle k + 1. A request that finds two requests held there, counted before edge k + 1, is dropped and counted in DROP_LOOK. A request taken while ``CTRL.WALK`` is 0 is ignored and not counted. The request being walked stays in the buffer until its walk ends. The request's set is ``look_target[15:8]``, its tag ``look_target[35:16]`` XOR {8'b0, ``look_target[47:36]``}, its region ``look_target[47:8]`` and its entry offset ``look_target[7:1]``.

The walker steps through the states below, one per cycle.

========= ========================================================================================
State     Action
========= ========================================================================================
IDLE      with a request held, look up its set (always granted) and go to WAIT
WAIT      go to LOAD
LOAD      take the set and hit bits from the result register; a record is eligible when it hits, its offset is not below the entry offset and WALK_IND does not leave it out (below); go to SCAN
SCAN      with no eligible record left, release the request and go to IDLE. Else take the first eligible record. A direct or far call is offered as a BTB candidate in this cycle and is no longer eligible. An indirect kind requests a read of the indirect-target table for the site, and goes to IDATA when granted, else stays in SCAN
IDATA     capture both slots; go to EMIT0
EMIT0     offer slot 0 as an indirect candidate if it is valid; go to EMIT1
EMIT1     offer slot 1 as an indirect candidate if it is valid; the record is no longer eligible; go to SCAN
========= ========================================================================================

A record of an indirect kind (codes 2 and 3) is not eligible in LOAD while the core's copy of ``CTRL.WALK_IND`` is 0 in that cycle. Direct and far calls are walked as before. A walk that loaded its set with the bit at 0 therefore makes no read of the indirect-target table, and the indirect port receives no candidate from it. Eligibility is decided only in LOAD, so a change of the bit applies from the next LOAD. A record that was eligible at its LOAD is walked to its end, and a record that was left out stays out of that walk. The core's copy of WALK_IND is 0 after a core reset until the configuration loads, like the other configuration bits (section 3.3). The engine becomes active only after that load (section 3.5), so no walk sees the reset value of the copy.

A slot is valid when its conf is not 0 and its tag equals the site's. The site's pc is {``look_target[47:8]``, offset}. The walker's candidates carry these fields.

============== =================================================== ============== ================================
BTB field      Value                                               Indirect field Value
============== =================================================== ============== ================================
btb_pc         site pc, plus 2 for a far call                      ind_pc         site pc
btb_target     (site pc + sext(disp)) modulo 2^47                  ind_target     slot target
btb_far        kind is far call                                    ind_call       kind is indirect call
btb_link       aux                                                 ind_rvc        aux
btb_conf       record conf                                         ind_conf       slot conf
btb_walk       1                                                   ind_slot       slot number
============== =================================================== ============== ================================

6.3 Lookup of a buffered set
----------------------------

When the walker looks up a set that a valid row of the region buffer has as its set at the start of the cycle, with or without a fill in progress, the table is not read. A row with a fill in progress keeps its old set until the install. The row's records as they stood at the start of that cycle are compared and delivered through the same result register with the same latency, and the access still takes the cycle's grant. A merge or an install made in the same cycle is not seen by that lookup. A lookup of a set that no valid row has as its set reads the table, also when the set is a row's fill set.

6.4 Trainer
-----------

A redirect is taken into a pin register at edge k when ``redir_valid`` is 1 and the engine is active. In cycle k + 1 its parity is checked over the 100 redirect bits. A redirect with odd parity is dropped and counted in DROP_PARITY at edge k + 1. A redirect of kind 3 or 4 with good parity enters the trainer's two-entry buffer at edge k + 1 if ``CTRL.TRAIN`` is 1 in cycle k + 1, and is dropped and counted in DROP_REDIR if two redirects are held there, counted before that edge. A redirect of kind 3 or 4 taken while ``CTRL.TRAIN`` is 0 is ignored and not counted. Other redirects are ignored.

The trainer takes the oldest held redirect. It requests a read of the site's index, repeated each cycle until granted. In the cycle after the grant it computes the update from both slots, writes one slot at the end of that cycle (the write is always granted) and releases the redirect. The update is the first that applies of:

1. A slot is valid for the site and holds the target: its conf rises by 1 and saturates at 3.
2. A slot has conf 0: the first such slot takes conf 1, the site's tag and the target.
3. Otherwise the victim is the slot with the lower conf (slot 0 of equals). With conf 1 it takes conf 1, the site's tag and the target. With a higher conf, its conf falls by 1 and the rest stays.

6.5 Prefill queue
-----------------

The queue holds 16 entries, each a BTB or an indirect candidate. At each edge it takes the candidates offered in that cycle in this order: the walker's, then the scanner's in lane order. The number of free entries counts before the edge, so an entry that leaves at an edge is free only after it. Candidates beyond the free entries are dropped, and each is counted in DROP_QUEUE. Candidates taken at one edge are ordered in the same order, after every entry taken before.

6.6 Insert ports
----------------

Each insert port has a filter stage P and a two-entry skid buffer, and the two ports work alike and independently. The skid buffer drives the port: its valid output is 1 while it holds an entry, the payload is that of its oldest entry, and the entry leaves at an edge at which the port's ready input is 1.

At each edge, for each port:

1. The candidate in P leaves. If ``CTRL.FILTER`` is 1 and it hits in the port's filter, it is dropped and counted in FILTER_HITS. Otherwise it enters the skid buffer if the buffer holds fewer than two entries or one leaves at this edge, and when ``CTRL.FILTER`` is 1 its hash is written into the filter entry. A candidate that can do neither stays in P.
2. The oldest queued candidate of the port's kind enters P if P is empty or its candidate left at this edge.

A candidate that stays in P is compared again in the next cycle. Without contention, a line accepted at edge 0 gives its first BTB insert at edge 7 (sites offered at edge 4, P at edge 5, skid buffer at edge 6, handshake at edge 7).

The parity bit of each payload is the XOR of its other 99 bits.

7. Registers and Clock-Domain Crossing
======================================

7.1 APB transfers
-----------------

The register file follows the APB protocol with a setup phase (``psel`` 1, ``penable`` 0) and an access phase (``psel`` and ``penable`` 1) that ends at the edge of ``pclk`` at which ``pready`` is 1. Every access is decoded at the edge that ends its setup phase. An access to a register of the APB domain, or one that fails at once, sets ``pready`` at that edge, so it ends after one access cycle. ``pready``, ``prdata`` and ``pslverr`` are registers, gated with ``apb_reset``, and fall to 0 at the edge that ends the access. They are 0 in every cycle in which ``apb_reset`` is 1. An access whose setup phase ends at an edge at which ``apb_reset`` is 1 is decoded at the first edge at which ``apb_reset`` is 0 if ``psel`` is still 1. A write takes effect at the edge that ends its setup phase. An access with ``paddr[1:0]`` not 0, to an address not in the map, or a write to a read-only register ends with ``pslverr`` and changes nothing.

7.2 Register map
----------------

The register map follows. Counters are 32 bits wide, wrap around, are cleared by a core reset and live in the core domain, where they are read through the handshake (type "core"). They are read-only, so a write to a counter ends with ``pslverr`` at once. STATUS shows the ``pclk``-side values that stand in the cycle that ends the setup phase, with bit 1 the "configuration wanted" state of section 7.3 or a configuration transfer whose request is still 1. A transfer is in progress from the edge at which its request rises to the edge at which it falls.

======= ============= ===== ======================================================================
Offset  Name          Type  Content
======= ============= ===== ======================================================================
0x000   ID            RO    {16'h4350, 8'h02, 8'(LANES)}, with the revision in bits [15:8]
0x004   CTRL          RW    [0] RECORD, [1] PREFILL, [2] WALK, [3] TRAIN, [4] FILTER, [5] WALK_IND, [9:8] PREFILL_CONF; reset 0x0000013F; other bits read 0
0x008   STATUS        RO    [0] synchronized core reset, [1] configuration wanted or its request still 1, [2] request flop is 1
0x100   LINES         core  lines accepted
0x104   SITES         core  sites picked
0x108   BTB_INSERTS   core  BTB handshakes
0x10C   IND_INSERTS   core  indirect-port handshakes
0x110   DROP_BUNDLE   core  bundles dropped by a full recorder buffer
0x114   DROP_LOOK     core  lookahead requests dropped
0x118   DROP_REDIR    core  redirects dropped by a full trainer buffer
0x11C   DROP_PARITY   core  redirects dropped for parity
0x120   DROP_QUEUE    core  candidates dropped by a full queue
0x124   FILTER_HITS   core  candidates dropped by a filter
0x128   BUNDLES       core  bundles merged
======= ============= ===== ======================================================================

CTRL bytes 0 and 1 are written where ``pstrb`` bits 0 and 1 are set. WALK_IND is written with byte 0. A counter increments at the edge of the event, by the number of events at that edge: LINES at acceptance, SITES by the picked sites at edge t + 4, BTB_INSERTS and IND_INSERTS at the handshake, DROP_BUNDLE, DROP_QUEUE at edge t + 4 or the walker's offer edge, DROP_LOOK, DROP_REDIR and DROP_PARITY at the buffer edge, FILTER_HITS when the candidate leaves P, BUNDLES when the bundle leaves the recorder's buffer.

7.3 Transfer handshake
----------------------

The two domains share one four-phase handshake. The ``pclk`` side owns a request flop and a transfer data register. The core owns an acknowledge flop and a snapshot register. Each side reads the other's flop through a two-flop synchronizer. The transfer data register and the snapshot register have no reset, and each is loaded only while its handshake side is idle, so that the other side samples a stable value.

A transfer starts at an edge of ``pclk`` at which ``apb_reset`` is 0, the request and the synchronized acknowledge are both 0, the synchronized core reset is 0 and a transfer is wanted. The data register then loads either the configuration word (CTRL) or a counter read with its index, and the request rises. A configuration transfer has priority over a counter read. The core acts at the first edge of ``clk`` at which the synchronized request is 1 and its acknowledge is 0. A configuration word is loaded into the core's copy of CTRL and ``cfg_loaded`` is set. For a counter read the snapshot register loads the counter's value as it stands before that edge. The acknowledge rises at the same edge. At the first edge of ``pclk`` at which the synchronized acknowledge is 1 and the request is 1, the request falls, and a counter read ends with ``prdata`` taken from the snapshot register. The core's acknowledge falls at the first edge at which the synchronized request is 0.

The configuration is wanted after an APB reset, after a write to CTRL, and while the synchronized core reset is 1, and is no longer wanted from the edge at which its transfer starts. A write to CTRL at the same edge keeps it wanted. A counter read is wanted from the edge that ends its setup phase. A new configuration applies in the core from the cycle after the edge at which it is loaded. The configuration word carries every CTRL field, WALK_IND included, and the core loads them together. The handshake assumes no ratio between the two clocks, and it holds when ``clk`` runs slower than ``pclk``.

7.4 Core reset seen from the APB side
-------------------------------------

The core's ``core_reset`` passes through a two-flop synchronizer into the ``pclk`` domain. While the synchronized value is 1, the request is held at 0, no transfer starts, and a counter read that is waiting or started ends with ``pslverr`` at the next edge. A counter read that meets the synchronized core reset in its setup phase ends with ``pslverr`` at once. A counter read whose acknowledge is seen before the core reset is seen returns the snapshot, which the core reset does not clear.

7.5 Outcomes where requests meet
--------------------------------

Requests that meet on one row, entry or port have the outcomes below, which follow from the rules above.

=============================================================== ==========================================================
Case                                                            Outcome
=============================================================== ==========================================================
walker lookup and recorder access in one cycle                  walker first, the recorder repeats its request
walker lookup of a set in a valid row of the region buffer      served from the row as it stood at the start of the cycle
walker lookup of a victim's set before its write-back           served from the victim row, which is newer than the table
walker lookup of a set whose write-back was granted earlier      served from the victim row, which equals the table, until the fill is installed
walker lookup of a set being filled                             served from a row that still holds it as its old set, else read from the table
bundle of a set whose fill is in progress                       waits in the buffer and is merged after the install
fill of a set whose write-back by the other fill is pending     its read follows that write-back, since the older fill's requests go first
recorder's two fills requesting in one cycle                    the fill that started first is presented; the other repeats its request
install and merge ending in one cycle                           the installed row becomes most recently used
bundle pushed at an edge at which the oldest bundle leaves      counted against the four bundles held before that edge
training and lookup of one index in one cycle                   trainer's write first; a lookup against a trainer read goes first
lookup that waits behind a trainer's write of one index          sees the written slot
two inserts of one hash in adjacent cycles                      the second hits the first's entry and is dropped
full queue with an enqueue and a dequeue in one cycle           the freed entry is not used at that edge; the candidate is dropped
two candidates for one port offered at one edge                 walker first, then lanes in order
APB counter read during a core reset                            ``pslverr``
APB counter read while a configuration transfer is waiting      waits behind it, with ``pready`` 0
APB write to CTRL during a transfer                             takes effect in the APB copy at once and is sent afterwards
core reset during a counter read                                ``pslverr``, or the snapshot if its acknowledge was seen first
APB reset during a transfer                                     transfer abandoned, the new reset values are sent afterwards
WALK_IND cleared in the core after a walk's LOAD                records eligible at that LOAD are walked to their end, indirect ones included
WALK_IND set in the core after a walk's LOAD                    records left out at that LOAD stay out of that walk
configuration loaded at the edge that ends a LOAD               that LOAD uses the core's copy of WALK_IND from before the edge
=============================================================== ==========================================================

7.6 Revisions
-------------

Release 1.3 is revision 1 of the block, without WALK_IND. Releases 1.4 and 1.4.1 built revision 2 as a metal-only change of the release 1.3 layout, and release 1.5 builds it from the design's own sources. Both builds of revision 2 follow this specification. Software tells the revisions apart by bits [15:8] of the ID register, and bits [31:16] and [7:0] read the same in both. The behaviours that differ are listed below.

================================= ================================== ==========================================================
Behaviour                         Revision 1                         Revision 2
================================= ================================== ==========================================================
ID bits [15:8]                    8'h01                              8'h02
CTRL bit 5                        reads 0, writes ignored            WALK_IND, read-write, written with byte 0, reset 1
CTRL reset value                  0x0000011F                         0x0000013F
``pwdata[5]``                     not read                           WALK_IND in a CTRL write with ``pstrb[0]`` set
configuration word (section 7.3)  CTRL bits [4:0] and [9:8]          CTRL bits [5:0] and [9:8]
walker LOAD (section 6.2)         eligible as in the state table     indirect kinds left out while the core's copy of WALK_IND is 0
================================= ================================== ==========================================================

With WALK_IND at 1, its reset value, revision 2 behaves at every port and counter exactly as revision 1.
