r11 make signoff from a clean checkout
======================================

Commit de74115 (the fitted wire RC and three global-route repair rounds of
r10) was cloned afresh, with an empty build folder, and ``make signoff
THREADS=8`` ran every stage from synthesis to GDS, the full ``signoff run
signoff/trk.toml --record``, and the project's checks of the final layout.
This is run G of the README. It took 5,932 s (05:27 to 07:06 UTC, 2026-12-23).

1. Flow
-------

========================= ======== =============================================
Stage                     Time (s) Result
========================= ======== =============================================
Synthesis                 59       49,788 cells (46,784 logic)
Floorplan to scan stitch  60       8 chains
Placement and repair      201      setup -0.339 ns on 18 endpoints, ideal clocks
Clock tree                79       setup -0.372 ns (6), hold +0.044 ns
Global route              421      -1.014, -0.701, -0.220 ns after the rounds
Detailed route            1,874    0 violations, three antenna rounds
ECO                       915      13 buffers, 2 resized, 3 hold buffers
Final                     63       database, DEF, netlists, GDS, extraction
========================= ======== =============================================

Timing with the flow's own parasitics (slow corner for setup, fast for hold):

=================================== ============== ======== ============
Stage                               Setup (ns)     Failing  Hold (ns)
=================================== ============== ======== ============
Global route                        -0.222         1        +0.049
Routed, extracted (before the ECO)  -0.383         11       -0.039
After the ECO, extracted            +0.019         0        -0.051
=================================== ============== ======== ============

Against r09, the step from global route to extracted wires fell from
-2.07 ns to -0.16 ns, and the failing endpoints of the routed block from 247
to 11.

2. Sign-off
-----------

The verdict line of the run:

::

    SIGNOFF FAIL trk (not signed off): 25 passed; failed: drc, slack; open:
    mutants, electrical; not applicable: frozen, rebuilt, levels, faults, record

Lines of the failing and open checks:

::

    FAIL  slack        59 of 64 items passed, 196 s
            fail hold/func/typ_1p20V_25C: -0.00029 ns (at least 0), u_delay_buffer/mem_addr[1]$_DFF_P_/Q to u_delay_buffer/g_macro[0].u_sram/u_macro/A_ADDR[1]; 1 of 13405 endpoints miss
            fail hold/func/fast_1p32V_m40C: -0.034983 ns (at least 0), (the same path)
            fail hold/shift/typ_1p20V_25C, hold/shift/fast_1p32V_m40C: the same path
            fail pending/setup/*: nothing fails under the pending row trk:slack:setup/*: remove the row
    OPEN  electrical   13 of 28 items passed, 174 s
            fail slew/func/slow_1p08V_125C: 7 pins over; worst u_coef_store/g_macro[1].u_sram/u_macro/A_MEN 1.27 ns (at most 0.5952), u_coef_store/_2748_/C 2.718 ns (at most 2.507)
            fail capacitance/func/slow_1p08V_125C: 18 pins over; worst fanout10446/X 351.7 fF (at most 300), u_passthrough/east_stage[175]$_DFF_P_/Q 651 fF (at most 600)
    FAIL  drc          3 of 4 items passed, 1893 s
            fail rule/M2.b: 1 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 um.' at (2220.48, 544.99) in trk

Setup is met in every mode and corner (+0.013 ns at the slow corner, func
and bist), so the pending row for setup no longer holds and the slack check
failed on it as well as on hold. Every other check passed: lock, design,
size, structure, placement, antenna, equiv, crossings, parasitics, corners,
bench (8 of 8, 125.0 MS/s), grid, clocks (sample_clk latency 1.84 ns at the
slow corner, skew 0.30 ns), constrained, exceptions, gatesim (16 of 16), sdc,
coverage (99.0% lines, 97.4% branches), routing (0 router violations,
3.60 m of wire), macros, power (105.4 mW, 1.8 mW in macros), ir (0.42%,
5.0 mV), lvs, rtl and goals. ``--record`` wrote the run's figures to
runs/signoff.csv.

The project's checks after it: check_final passed every item (61.5% of the
core placed, 552 ports on their edges, 8 chains), scan_shift_final returned
every chain's stream, current_density passed, and bist_power wrote the BIST
run's power (section 4).

3. Causes of the misses
-----------------------

- Hold: the ECO's hold repair (margin 0.02 ns) ended at +0.024 ns on this
  SRAM address pin in its own timing; the incremental route of the ECO's
  nets took 0.075 ns of it back.
- Slew at the store macro's A_MEN: a hold delay cell (dlygate4sd3_1) placed
  north of store macro 1 drives the macro's south-edge pin round the macro,
  149 fF. The other slew pins sit on nets of size-1 gates across the store
  row (o21ai_1 driving 190 fF).
- Capacitance: the passthrough registers (east_stage) are placed in the west
  half by global placement, so their Q pins drive the east ports across the
  die (up to 651 fF against 600 fF); input buffers at the west edge drive
  the west_stage registers 1,160 um away (336 fF against 300 fF); a buf_1
  fanout buffer drives five loads spread over 1 mm (352 fF).
- DRC M2.b: two Metal2 pads of one net, 0.20 and 0.21 um wide, stacked with a
  5 nm offset, leave a corner gap of 0.205 um; the router reported no
  violation there.
