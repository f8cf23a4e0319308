r15 BIST on the final netlist
=============================

The fault bench (trk_fault_tb) had run only on the RTL. This run gives its
bist run to the final routed netlist, the build/flow/results/6_final.v that
the final database of commit 0a9b63a's flow wrote. The bench is unchanged.
Its probes and read data faults are bound to the two macro cells, whose names
and macro numbers survive in the netlist's flat instance paths (for example
``\u_delay_buffer/g_macro[7].u_sram/u_macro``). The faults, the
one-macro-at-a-time check, the enable guard around every A_BIST_EN change,
the functional access checks and the March C- decode at the pins are the
same as in the RTL run.

1. Setup
--------

``make bist_final`` runs scripts/bist_final.sh on ``BIST_NETLIST`` (default
``$(RESULTS)/6_final.v``). Neither target has a flow stage as prerequisite,
so the netlist is read as it stands. Here it was read in place from a
read-only copy of the flow build:

::

    make bist_final BIST_NETLIST=<flow build>/results/6_final.v BIST_BUILD=<build folder>

The models are read from the kit at run time, as in make scan_shift:

- the standard cells of sg13g2_stdcell.v with their primitives, less the
  two scan flops, which tb/trk_scan_flop.v replaces with a 0.1 ns
  clock-to-output delay so that a flop behind a clock gate cannot take its
  neighbour's new value in the same time step,
- the 512x16 and 256x64 macros and their behavioral core, under
  ``FUNCTIONAL``.

Everything else is zero-delay, and the specify blocks are not used. The
simulator is Verilator 5.046 (2026-02-28, conda-forge build) with
``--timing``, as in make bist_cases, because Icarus has no ``bind``. The
flat netlist gives four grouped C++ files of about 210 MB of object code
each, and gcc 12.4 needs up to 15 GB for one of them. The script therefore
compiles at -O0 and two files at a time. The target passes only if the log
holds ``BENCH PASS`` and neither ``BENCH FAIL`` nor a Verilator error. A
missing netlist and a build error fail it as well.

``make bist_final_case`` builds the same netlist with
tests/cases/trk_bist_final_case_tb.sv, which clears the bench's expected
fault once buffer macro 7 is corrupted (the no_failure case of make
bist_cases, whose other cases force RTL signals that the netlist lacks). The
target passes only if the check fails with the STATUS message.

2. Results
----------

Both builds passed. The build of the design took about 23 minutes of wall
time in two parts, because the first part ran four gcc processes at once and
two of them were stopped by the memory limit of the machine. Verilation
alone takes about 4 minutes and 15 GB.

The simulation runs at about 460 ns of simulated time per second, against
1.0 s for the whole bist run on the RTL. make bist_final_case ended as
expected (18 min 27 s, 1,106 s of it the run). Its log:

::

    [511236.3 ns] BIST ran about 61576 cycles
    BENCH FAIL: bist: STATUS 0x7d after BIST, expected done with fail 0 and failing macro 0 (at 511236.3 ns)
    FIGURE bist_start_ns 18626.3
    FIGURE bist_end_ns 510226.3
    BENCH FAIL: 1 faults injected, 0 reported and 14 BIST passes checked, expected 2, 2 and 28
    - Verilator: $finish at 511us; walltime 1106.792 s; speed 461.970 ns/s

STATUS 0x7d is BIST_DONE with BIST_FAIL and failing macro 7, so the netlist
found the fault of buffer macro 7 in its first run, and the pin checks of all
14 passes of that run held. The case fails only on the bench's cleared
expectation, as intended.

make bist_final passed. The run took 2,612 s (43.5 min) for 1.30 ms of
simulated time, and the whole target 53 min 34 s with the second part of the
build. Its summary lines:

::

    [511236.3 ns] BIST ran about 61576 cycles
    FIGURE bist_start_ns 18626.3
    FIGURE bist_end_ns 510226.3
    [1234946.3 ns] late starts: BIST_DONE seen 61478 cycles after the resolved start
    [1235956.3 ns] BIST ran about 61711 cycles
    [1302048.4 ns] 1072 register reads and 0 windows checked against the model
    BENCH PASS
    - Verilator: $finish at 1ms; walltime 2612.035 s; speed 498.628 ns/s

The fault bench prints a line only when its count of faults, reports or
passes is short, and it printed none, so both faults (buffer macro 7 in the
first run, store macro 13 in the second) were reported through AHB-Lite and
the TAP, and all 28 passes held the pin checks. The STATUS checks after each
run are part of the pass line.

3. Not checked
--------------

Timing is not checked. The run is zero-delay apart from the scan flops'
0.1 ns, so hold, setup and the macros' own timing checks are outside it.
Verilator is two-state, so X propagation after reset (make xcheck on the
RTL) is not repeated on the netlist. Only the bist run was simulated, from
one random start, and the seven other runs of the testbench were not run on
the final netlist. The kit's scan flop models themselves are not exercised,
because tb/trk_scan_flop.v replaces them.
