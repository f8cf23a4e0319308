r12 Routed ECO in two rounds
============================

Run G (r11) left hold 0.035 ns short on one SRAM address pin, 7 slew and 18
capacitance pins, all on the routed ECO's watch. The ECO of commit f446eab
adds three things, and this run (run H of the README) measured them on run
G's own routed database.

1. Change
---------

- The ECO's ``repair_design`` times the nets it creates with wire-load
  models (EST-0027), and left the extracted misses of run G in place. Before
  it, the ECO now reads ``report_check_types -max_slew -max_capacitance
  -violators`` from the extracted timing and puts a ``sg13g2_buf_4`` beside
  the driver of each such net, which then drives only the buffer. An unparsed
  line of that report, or a pin it names and the database lacks, stops the
  stage.
- The hold margin of the ECO's repair is 0.06 ns (was 0.02 ns), since the
  incremental route took 0.075 ns of it back in run G.
- The ECO runs twice (stages 5_3_eco and 5_4_eco), each on parasitics
  extracted in their own session from the database before it.

2. Run
------

Run G's results folder was copied to a kept build folder, whose content
stamps matched commit f446eab up to detailed routing, and ``make final
THREADS=6`` ran the two ECO rounds and the final stage (6 threads, where
run G used 8; detailed routing is the same database). The full ``signoff run
signoff/trk.toml --record -j 12`` then ran on the final database, with the
project's checks after it.

=================================== ============ ======== ========== ============
Step (flow timing, extracted)       Setup (ns)   Failing  Hold (ns)  Nets routed
=================================== ============ ======== ========== ============
Routed (run G), before the ECO      -0.383       11       -0.039     --
After ECO round 1 (1,851 s)         +0.034       0        +0.053     1,229
After ECO round 2 (973 s)           +0.037       0        +0.060     180
=================================== ============ ======== ========== ============

Round 1 added 23 driver buffers, 13 repair buffers and 81 hold buffers and
resized 2 cells; round 2 added 3 driver buffers, 6 repair buffers and 6 hold
buffers.

After round 1, the extracted timing showed 3 capacitance pins and no slew
pin; after round 2, one capacitance pin: fanout10560/X, a fanout buffer that
round 2's ``repair_design`` added for a fanout count that includes antenna
diodes, whose net was then routed round the store row.

3. Sign-off
-----------

::

    PASS  slack        63 of 63 items passed, 157 s
    OPEN  electrical   19 of 28 items passed, 153 s
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst fanout10560/X 377.7 fF (at most 300)
            fail capacitance/func/typ_1p20V_25C: 1 pins over; worst fanout10560/X 339.4 fF (at most 300)
            fail capacitance/func/fast_1p32V_m40C: 1 pins over; worst fanout10560/X 301.2 fF (at most 300)
            (the same pin in shift and bist)
    FAIL  drc          3 of 4 items passed, 1729 s
            fail rule/M2.b: 1 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 um.' at (2220.48, 544.99) in trk
    SIGNOFF FAIL trk (not signed off): 26 passed; failed: drc; open: mutants,
    electrical; not applicable: frozen, rebuilt, levels, faults, record

Setup is met in every mode and corner (+0.032 ns at the slow corner in func
and bist), and hold too (+0.059 ns at the fast corner). Every check passed
but drc, electrical and mutants: lock, design, size, structure, antenna,
placement, grid, equiv, bench (8 of 8, 125.0 MS/s), parasitics, corners,
slack, crossings, coverage (99.0% lines, 97.4% branches), macros, gatesim
(16 of 16), exceptions, clocks (sample_clk latency 1.84 ns, skew 0.30 ns at
the slow corner), constrained, sdc, power (105.4 mW, 1.8 mW in macros),
routing (0 router violations, 3.61 m of wire, 402,038 vias), ir (0.43%,
5.2 mV), lvs, rtl and goals. ``--record`` wrote runs/signoff.csv.

The DRC marker is the one of run G, on a net that neither ECO round touched:
``u_equalizer/g_tap[1].u_slice/_04425_`` has a Via1_YY and a Via2_YX stacked at
(2220.48, 545.0) with Metal2 pads 0.20 and 0.21 um wide and a Metal2 segment
5 nm off their centre, which leaves a corner gap of 0.205 um against 0.21.
The router reported no violation. It was added to signoff/pending after the
run, with the capacitance pin's figures at all three corners. A run of
``--only drc,electrical,slack,mutants`` on the same database with the new rows
ended ``SIGNOFF PARTIAL trk (not signed off): 1 passed; open: mutants, drc,
electrical``, so with them every failing check of run H is on the pending
list.

The project's checks on the final database: check_final passed all 16 items
(61.6% of the core placed, 552 ports on their edges, 8 chains), the scan shift
returned every chain's stream, current density passed (51.4% of the limit at
worst, VDD Metal1 cell pins; 35.7% on the Metal1 rails, 14.8% on TopMetal2),
and the BIST run drew 109.1 mW (16.5 mW in macros) against the workload's
105.4 mW.

4. The same from a clean checkout (run I)
-----------------------------------------

Commit e939dc2 (the flow of f446eab and the pending rows before the drc row)
was cloned afresh with an empty build folder, and ``make signoff THREADS=8``
ran in 6,395 s: detailed routing 1,803 s, the ECO rounds 1,247 s and 569 s,
the full sign-off with ``--record`` and the project's checks. The flow's
final timing, the sign-off figures and runs/signoff.csv came out the same as
run H's: setup +0.032 ns, hold +0.059 ns, power 105.4 mW, the one
capacitance pin (fanout10560/X, 377.7 fF) and the same M2.b marker. Its
verdict line, written before the drc row was on the pending list:

::

    SIGNOFF FAIL trk (not signed off): 26 passed; failed: drc; open: mutants,
    electrical; not applicable: frozen, rebuilt, levels, faults, record

check_final passed all 16 items, the scan shift every chain, current density
51.4% at worst, and the BIST run drew 109.1 mW (16.5 mW in macros). The
commits after e939dc2 change documents, the pending list and runs/signoff.csv
only.
