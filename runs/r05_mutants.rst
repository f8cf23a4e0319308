r05 Mutants
===========

The first mutation run on the passing bench caught 23 of the 30 mutants drawn
over all modules, under the bar of 26, and 14 of the 20 drawn in control logic:

::

    FAIL  mutants      1 of 2 items passed, 244 s
            fail all: 76.667 % (at least 85), 23 of 30 caught (3 others proved equivalent, 2 set aside)

Each survivor was traced to the behaviour it changes at the ports, and the
bench got new stimulus and checks where such a behaviour exists. The tags run
now drives EPS to both rails in all four sign pairs, which shows a wrong
saturation constant in the divider, and sends bursts of tag jumps against the
write holding buffer, which shows a word held back from the macro. The resets
run writes STORE_ADDR last before a sample reset. The setchange run places set
changes next to a window close, which shows a window counted as fresh one
window early. [[inserted]] now holds scan_en at 0, so a mutant on a clock
gate's test enable is set aside.

=============== ========== ========== ========== ==========
Draw            a0c1bfa    8c964f5    0e4ed58    9985048
=============== ========== ========== ========== ==========
All modules     23 of 30   26 of 30   25 of 30   28 of 30
Control logic   14 of 20   16 of 20   16 of 20   16 of 20
=============== ========== ========== ========== ==========

The timing fixes of run r06 changed the RTL's text, so the draw at 0e4ed58
holds other mutants. It caught 25 of 30, one under the bar. Its five
survivors were the BIST fail-macro field (fail_macro[2] stuck at 0), the
buffer macros' BIST read enable stuck at 1, a store macro's BIST select stuck
at 1, an inverted clock on a store macro, and the closing state of the AHB-Lite
BIST request handshake stuck at 0.

Faults and macro pins
---------------------

Three of those survivors act only inside the block, on the macro pins, so a
test at the ports cannot see them. The testbench of design.json may not reach
inside the design (the design check's bench/inside item fails on any such
reference, a bind included), so the new checks stand in a second bench,
trk_fault_tb, which wraps trk_tb and runs its bist run. signoff/trk.toml lists
it as an extra bench, which counts for coverage and mutants. Its probes are
bound to the two macro cells, whose names are the same in the RTL and in the
flat netlist of the mutant runs, where the instance paths differ. Each probe
takes its macro number from its instance path, and a path without one fails
the run.

In the first complete BIST run, bit 5 of A_DOUT of buffer macro 7 is forced
to 1 for that macro's pass, and in the second, bit 41 of store macro 3
(number 13). The testbench then expects BIST_FAIL and the failing macro in
STATUS, in BIST_CTRL and in the TAP's BIST register, with the encoding of the
Interface, sections 4 and 7 (STATUS reads 0x7D after the first run). At every
falling sample_clk edge the fault bench checks these rules at the pins:

* at most one A_BIST_EN is high (Specification, section 8, and design review
  DR-10),
* A_MEN and A_BIST_MEN are low in the cycle before and the cycle after every
  change of A_BIST_EN,
* no functional read or write is made while any A_BIST_EN is high, nor in
  the three cycles after the last one falls,
* each pass is March C− with 10 operations per word, each operation decoded
  by the macro datasheet's operation table as a read, or as a write of all-0
  or all-1 data, at the element's address.

A_BIST_REN high on a write makes it a write-through in that table, not the
write of the element. The testbench's own bist run also sends a TAP start
about 28 cycles and a BIST_CTRL start about 14 cycles before the predicted end
of its second complete run, and reads STATUS back to back across the end. Both
starts are acknowledged and ignored, BIST_DONE rises and stays set, and no
second run follows.

The sign-off run on 9985048 (--only lock,design,bench,coverage,mutants) gave:

::

    PASS  bench        13 of 13 items passed, 175 s
    PASS  coverage     3 of 3 items passed, 174 s
            lines: 99.242 % (at least 90), 1178 of 1187 covered
            branches: 97.586 % (at least 90), 485 of 497 covered
    PASS  mutants      2 of 2 items passed, 394 s
            all: 93.333 % (at least 85), 28 of 30 caught (3 others proved equivalent, 2 set aside)
            control: 80 % (at least 70), 16 of 20 caught (2 others proved equivalent)
            note: all: 80.0% by the design's own bench alone, which is what binds at a release
            note: control: 70.0% by the design's own bench alone, which is what binds at a release

The eight runs of the testbench take 3.0 s of simulation together, and the
fault bench's run 1.0 s. Most of the bench time is the build.

The fault bench caught the fail-macro field, the BIST read enable (a
write-through where the element writes), the store macro's BIST select (two
A_BIST_EN high in the passes of store macros 1 to 3) and, new in this draw,
buffer_bist_men stuck at 1 at one macro's pin. In control logic it caught
buffer_bist_men and mem_enable stuck at 1, which earlier draws had set aside
as idle RAM pins. Both bars are met, and the pending row is removed.

Two survivors stay in all modules. An inverted clock on a store macro is
invisible in zero-delay simulation, because its inputs come from rising-edge
flops and its data is taken two edges later. The closing state of the AHB-Lite
BIST request, and in control logic that of the TAP's, only keeps BIST_BUSY at 1
while the acknowledge of a start returns low. That differs at the ports only
when a start ignored in the last cycles of a run is still closing after the run
has ended. The specification has BIST_BUSY read 1 while a start is crossing to
the sample domain, which ends with the acknowledge, so no specified behaviour
tells the two apart. The late starts exercise that state but cannot catch it.
The other control survivors are unchanged: access_write reloaded in every
cycle is the same at its only use, the slot-ready term of the window check is
redundant under the range and refill rules, and settle[0] inverted only makes
the responder ready one cycle early after a reset of at least 200 ns.

Each new check was seen to fail on a bad input. make bist_cases builds the
fault bench with tests/cases/trk_bist_cases_tb.sv, which passes with no case
selected and fails on every case:

::

    select       A_BIST_EN 0x0404: more than one macro under BIST
    read_enable  buffer macro 0: BIST operation 0 is a write-through, expected a write
    guard        buffer macro 0: A_BIST_EN changes with A_MEN 00 and A_BIST_MEN 01 over the cycle before and after
    access       functional macro access 0x03ff during BIST
    no_failure   STATUS 0x7d after BIST, expected done with fail 0 and failing macro 0
    tap_macro    TAP BIST register 0x66 after BIST, expected fail 1 and failing macro 7
    second_run   BIST_DONE falls after the run: a late start began a second run

Some things remain open. At a release only the design's own bench counts, and
by it alone all modules reach 80.0%, under the bar, because the survivors that
the fault bench catches act only inside the block. The release run on the
final database of run K (``signoff run --release``) draws without the fault
bench and caught 25 of 30 (83.3%), also under the bar. The fault bench does
not run in gatesim; its bist run on the final netlist is ``make bist_final``
(r15_bist_final_netlist.rst). The testbench passed gatesim on the synthesized netlist of
the flow build (files.synth pointed at it in a copy of the configuration),
all eight runs from three random starts and from all ones, while the final
netlist, which has no routed database here, was not
simulated. The delay buffer's last functional access can be taken at the edge
one cycle before the first A_BIST_EN rises, while section 8 of the
specification holds the macros from two cycles before that rise, so the check
covers only the cycle before, which the macro datasheet requires.

Closing state at the ports
--------------------------

The fourth attempt at the two closing-state survivors tests them at the ports.
The Interface now states that BIST_BUSY holds from a start until its
four-phase handshake has closed (Mangosteen-TRK Interface, section 4.1), which
takes 9 to 11 hclk cycles from AHB-Lite and 7 tck cycles from the TAP. A start
that is ignored in the last cycles of a run therefore keeps BIST_BUSY at 1 for
a few cycles after the run has ended. With closing stuck at 0, BIST_BUSY falls
as soon as req is low once the end of the run has shown, up to 5 hclk cycles
(3 tck cycles at the TAP) early.

The testbench's new run busy starts three runs from AHB-Lite and predicts the
end of each from its start. The start is seen in the sample domain on the
second sample_clk edge after req rises, and the run ends 61,477 cycles later
(Specification, section 8), so the end is known to within 4 ns. In each run a
BIST_CTRL start is taken 46, 52 or 58 ns before the predicted end and a TAP
start 112, 137 or 162 ns before it, so both are ignored and the run ends while
their handshakes are still open. STATUS is then read in 16 data phases back to
back, and the TAP's BIST register is captured on tck edge 5, 6 or 7 after the
start and in three more scans after that. Every read inside the least
handshake must show BIST_BUSY 1, and the later ones must show the run done
with nothing pending. The run also fails when BIST_DONE has not been read by
data phase 9 or by the first capture, so a start that misses its place does
not pass unnoticed.

Both checks were seen to fail. Two copies of the RTL outside the repository,
one with closing held at 0 in the AHB-Lite BIST request and one with it held
at 0 in the TAP's, were built with Verilator as the bench is and run with
seeds 1 to 8:

::

    BENCH FAIL: busy: STATUS 0x05 in data phase 7 after a BIST_CTRL start, BIST_BUSY must hold until the handshake has closed (at 492215.5 ns)
    BENCH FAIL: busy: TAP BIST register 0x02 captured 5 tck after a TAP start, BIST_BUSY must hold until the handshake has closed (at 492836.8 ns)

Every seed failed at the first offsets, and the second and third offsets alone
also failed both copies with seeds 1 to 3. The bist run passes on both
copies. The sign-off run on commit ce0b7c9 gave:

::

    PASS  bench        14 of 14 items passed, 129 s
    PASS  coverage     3 of 3 items passed, 83 s
            lines: 99.242 % (at least 90), 1178 of 1187 covered
            branches: 97.586 % (at least 90), 485 of 497 covered
    PASS  mutants      2 of 2 items passed, 249 s
            all: 96.667 % (at least 85), 29 of 30 caught (3 others proved equivalent, 2 set aside)
            control: 85 % (at least 70), 17 of 20 caught (2 others proved equivalent)
            note: all: 83.3% by the design's own bench alone, which is what binds at a release
            note: control: 75.0% by the design's own bench alone, which is what binds at a release

The draw holds the same mutants with the testbench of 2e064eb, which was run
for comparison. The figures are given in the following table.

=============================== ========== ==========
Testbench                       2e064eb    ce0b7c9
=============================== ========== ==========
All modules, with fault bench   28 of 30   29 of 30
All modules, own testbench      24 of 30   25 of 30
Control logic, with fault bench 16 of 20   17 of 20
Control logic, own testbench    14 of 20   15 of 20
=============================== ========== ==========

Both closing mutants are caught by the busy run. The survivors are the
inverted clock on a store macro in all modules, and access_write reloaded,
the slot-ready term and settle[0] inverted in control logic, as described
above. The nine runs of the testbench take 2.7 s of simulation together, of
which the busy run takes 0.49 s for 1.48 ms simulated, against 2.1 s for the
eight runs before.

Some things remain open. By the design's own testbench this draw reaches 25
of 30, one under the bar, because the four mutants that only the fault bench
catches act on the macro pins. The release draw, which gave 25 of 30 on run
K's database, was not repeated, since a release run needs every check and the
routed database. The busy run was not simulated on a netlist, because this
checkout holds no synthesized netlist.

Release 1.0.1
-------------

The release run on the database of run L (r16_release_1_0_1.rst) drew its
mutants for the design's own testbench and caught 26 of 30 (86.7%) in all
modules and 17 of 20 (85%) in control logic, so the release bar is met:

::

    PASS  mutants      2 of 2 items passed, 572 s
            all: 86.667 % (at least 85), 26 of 30 caught (3 others proved equivalent, 3 set aside)
            control: 85 % (at least 70), 17 of 20 caught (2 others proved equivalent, 2 set aside)

Four attempts were made at that bar. Hierarchical forces in the testbench and
a bind are refused by the design check, and the separate fault bench counts
only in the runs that are not releases. The busy run at the ports caught both
closing-state mutants. The release draw sets aside the mutants that change
only a RAM's idle pins, A_BIST_MEN of buffer macro 6 among them, and draws
others in their place, so its figures differ from those of a run with the
fault bench. Its four survivors are the failing-macro field stuck at 0 in a
run where no macro fails, the buffer macros' BIST read enable stuck at 1, a
store macro's BIST select stuck at 1 and the inverted clock of store macro 1.
The first three act only on the macro pins and the fourth is invisible in
zero-delay simulation.

The fault bench's check of the BIST hold interval, which covered only the
cycle before the first A_BIST_EN rises, now covers every macro from that cycle
to three cycles after the last A_BIST_EN falls, the interval that section 8
of the specification now gives (design review DR-26).
