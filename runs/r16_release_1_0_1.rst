r16 Release 1.0.1
=================

Release 1.0.1 keeps the design database of release 1.0 and changes the
testbench, two statements of the documents, one row of the open items and the
CI build of the fault bench's cases. Run L is ``make signoff THREADS=8`` from
a fresh clone of 86845be with an empty build folder. The release run followed
it on the same build.

1 Changes
---------

The Interface said that BIST_BUSY reads 1 while a start crosses to the
sample domain, but the requesting end of the handshake keeps it at 1 until
the acknowledge has been seen low again. Section 4.1 of the Interface now
gives the whole handshake, 9 to 11 hclk cycles from AHB-Lite and 7 tck cycles
from the TAP, and the testbench's new busy run reads STATUS and the TAP's
BIST register back to back while starts ignored in the last cycles of three
runs close (design review DR-27, r05_mutants.rst).

Section 8 of the Specification held the macros free of functional accesses
from two cycles before the first A_BIST_EN rises. The delay buffer can still
take an access in the first of those cycles, whose result is never used. The
hold now runs from the cycle before the rise, the slip rule and the flags keep
the interval's start, and the fault bench checks every macro over exactly
that span. Two new failing cases (before, after) join make bist_cases
(DR-26).

The BIST power row left signoff/pending, which no check reads. Sign-off's BIST
figure of 109.1 mW stays as an over-estimate, stated with the counted 96.1 mW
where the power figures are given.

make bist_cases compiled its bench at -Os, and gcc took 11.5 minutes on one
19 MB C++ file. At -O0 with split files the build takes 62 s and the ten runs
about 30 s. make ci from a clean clone with an empty HOME and build folder,
alone on the machine, took 1,558 s at 2e064eb, 946 s at ae787dd and 996 s at
d804625, which adds the busy run and two failing cases of the fault bench.

2 Run L
-------

The flow rebuilt run K's database. The DRC repair stage met the same M2.b
marker and patched it in one round, every figure that run L recorded equals
run K's row of runs/signoff.csv, and the abstract and timing models equal the
committed views. It took 8,385 s, with a second flow build of the same
database sharing the machine for the first 80 minutes.

::

    round 0: 1 markers
    round 1: 0 markers
    PASS  drc          3 of 3 items passed, 1975 s
    PASS  mutants      2 of 2 items passed, 650 s
    SIGNOFF PASS trk: 29 passed; not applicable: lock, frozen, levels, faults, record

The lock check had no locked limits beside the clone, so it compared nothing.
It passed in the release run, started from a clone that had them. The
figures are given in the following table.

========================== ==================== ====================
Figure                     Run K                Run L
========================== ==================== ====================
Setup, slow (ns)           +0.216               +0.216
Hold, fast (ns)            +0.060               +0.060
DRC markers                0                    0
Slew, capacitance, fanout  28 of 28             28 of 28
Power, workload (mW)       110.4                110.4
Power, BIST (mW)           109.1                109.1
IR drop                    0.44%, 0.45% BIST    0.44%, 0.45% BIST
Current density            54.1%, 54.0% BIST    54.1%, 54.0% BIST
Bench runs                 8 of 8               9 of 9
Gate-level runs            16 of 16             18 of 18
Coverage (lines, branches) 99.2%, 97.6%         99.2%, 97.6%
Mutants, with fault bench  28 of 30, 16 of 20   29 of 30, 17 of 20
Mutants at a release       25 of 30             26 of 30, 17 of 20
========================== ==================== ====================

check_final, check_views (84 figures a corner within 10 ps or 2%),
scan_shift_final (8 chains), bist_power and current_density passed. The busy
run passed on the synthesized and final netlists from three random starts and
from all ones.

3 Release run
-------------

After run L had recorded its figures, ``signoff run signoff/trk.toml
--release`` ran on the same build in 692 s, from a clone placed where the
locked limits lie beside it:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 572 s
            all: 86.667 % (at least 85), 26 of 30 caught (3 others proved equivalent, 3 set aside)
            control: 85 % (at least 70), 17 of 20 caught (2 others proved equivalent, 2 set aside)
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS trk: 31 passed; not applicable: frozen, levels, faults

A release judges mutants by the design's own testbench alone. Its draw sets
aside, by rule, the mutants that change only a RAM's idle pins (here A_BIST_MEN
of buffer macro 6 stuck at 1, and in control logic buffer_bist_men and
mem_enable stuck at 1) and draws others in their place. The four survivors in
all modules are the failing-macro field stuck at 0 in a run where no macro
fails, the buffer macros' BIST read enable stuck at 1, a store macro's BIST
select stuck at 1, and the inverted clock of store macro 1. The first three
act only at the macro pins, where the fault bench catches them, and the
fourth is invisible in zero-delay simulation. Coverage by the testbench alone
was 99.0% of lines and 97.4% of branches.

Nothing failed in either run. make bist_final was not run on run L's
netlist. Its RTL, flow and netlist size are those of r15, whose netlist came
from commit 0a9b63a.
