==================================================
Run r02: whole sign-off on the LANES = 4 layout
==================================================

The whole sign-off command ran on the r01 layout (``-D layout=build/cpf_l4``) while the RTL had already moved to 6 lanes. It took 21 minutes. The verdict was SIGNOFF FAIL. The checks that did not depend on the lane count mostly passed.

================ ========= =======================================================================
Check            Result    Note
================ ========= =======================================================================
placement        PASS      4 of 4
grid             PASS      7 of 7
macros           PASS      15 of 15
drc, lvs         PASS      0 judged markers (45,550 in rules that stock blocks break)
slack            PASS      54 of 54; setup +22.8 ps func SS, hold +2.9 ps FF
clocks           PASS      latency 216 ps SS, skew 25 ps, port skew 11 ps, clock slew 32.7 ps
sdc, constrained PASS      33 and 26 items
electrical       PASS      19 of 19
bench, coverage  PASS      100% of lines and branches
mutants          PASS      one survivor, in the predecoder's AUIPC compare
routing          FAIL      4 Metal_Spacing markers on M4 at the filter macros' clock pins
parasitics       FAIL      595 nets unannotated
rtl, equiv,      ERROR     the final netlist could not be read
structure,
crossings, power
gatesim          FAIL      netlist of 4 lanes against a bench of 6; ones start, see below
record           ERROR     no runs/signoff.csv row yet
================ ========= =======================================================================

Causes and fixes.

1. The scan-enable buffer tree and the macro clock buffers were created with the same names as their nets. The final netlist then declared a wire and a cell of one name, which stopped every check that reads it, and the 585 scan-enable nets and 10 macro clock nets lost their parasitics. The stage scripts now name the cells apart from their nets.
2. From an all-ones start, the model's reset read high for one cycle before its synchronizer had sampled the pin, so the bench began comparing before the design had been reset, and ``btb_valid`` read 1 at cycle 2. The bench now counts a reset only once its pin has been low for three edges.
3. The surviving mutant held bit 0 of the AUIPC opcode compare at 1. A C.SLLI with shift amount 5 then reads as AUIPC, and with a JALR through its register two parcels on, the scanner would report a far call. The bench had no such sequence. A directed case now places one at every parcel, and the mutant fails the directed run.
4. The four routing markers are open and are worked in the flow's stage scripts.
