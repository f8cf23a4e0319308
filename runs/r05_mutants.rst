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

=============== ========== ========== ================
Draw            a0c1bfa    8c964f5    0e4ed58
=============== ========== ========== ================
All modules     23 of 30   26 of 30   25 of 30
Control logic   14 of 20   16 of 20   16 of 20
=============== ========== ========== ================

The timing fixes of run r06 changed the RTL's text, so the draw at 0e4ed58
holds other mutants. It catches 25 of 30, one under the bar, and the item
stands in signoff/pending. The new survivor holds the buffer macros' BIST read
enable at 1, which only makes each BIST write also read the written word back;
the compare takes read data only from read operations.

The survivors left change nothing at the ports under legal stimulus, so no run
can catch them. The BIST fail-macro field stays 0 because the kit's macro
models never miscompare and no port can corrupt a macro during a run. A store
macro's BIST enable stuck at 1 while a buffer macro is tested leaves that macro
on an idle BIST port while every functional store access is refused. An
inverted clock on a store macro is invisible in zero-delay simulation, because
its inputs come from rising-edge flops and its data is taken two edges later.
The closing state of the BIST request handshakes only differs for a start
ignored in the last cycles of a run. access_write reloaded in every cycle is the
same at its only use, the slot-ready term of the window check is redundant
under the range and refill rules, and settle[0] inverted only makes the
responder ready one cycle early after a reset of at least 200 ns.
