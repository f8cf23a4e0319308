r18 Revision 2, metal-only ECO
==============================

Revision 2 adds the register IRQ_TEST at 0x014 and changes ID to 0x54524B02
(Interface, sections 4, 6.1 and 8). It is made with spare cells on release
1.1's final database, the database of run N (r17), by the stage
``flow/eco_rev2.tcl``, which ``make rev2_final`` runs into ``build/rev2``.
The RTL and bench changes are ``eco/rev2/rtl.patch`` and
``eco/rev2/tb.patch``, applied by ``make rev2_source`` to a copy in
``build/rev2/src``. Its sign-off configuration is ``signoff/trk_rev2.toml``.
The plan (Specification, section 10.6) was reviewed before the database was
used, and the findings are DR-37 to DR-43 of the design review.

Run O is the working build of the ECO described below, on the release 1.1
database of run N rebuilt unchanged in the working build folder, signed off
with ``signoff run signoff/trk_rev2.toml -j 12``, then again with
``--record`` and once more to compare with the recorded figures. Run P is
``make signoff`` from a clean checkout of commit ``3a9d137``, which built
both databases and ran both configurations and every own check (section 5),
followed by the release run on its build (section 6).

1 Equivalence
-------------

The first ECO took 41 spare cells, kept the taken flops' names
``eco_spare_gNN_flop_0``, decoded idle as neither ERROR_FIRST nor WAIT, and
made the ID bit 0 with an xor2. Sign-off's equivalence against the patched
RTL's synthesis failed:

::

    FAIL  equiv        4 of 6 items passed, 92 s
            fail outputs: 1 of 228 outputs differ from the synthesised netlist: hrdata[0]
            fail registers: 5 of 6303 registers' next states differ from the synthesised netlist:
                 u_ahb_regs.hreadyout, u_ahb_regs.hresp, u_ahb_regs.state[0], u_ahb_regs.state[2], u_ahb_regs.irq
            note: 3 registers of the synthesised netlist have no partner: u_ahb_regs.irq_force, ...

Equivalence pairs registers by name and compares next states for any
content of the other registers, not only the one-hot codes of the recoded
state machines. Four changes made it pass, each tried on an unrouted copy
of the ECO (20 to 50 s a trial):

* Each taken flop is named like a synthesized register, its RTL name, then
  ``$_`` and its name as a taken spare
  (``u_ahb_regs/irq_force$_eco_spare_g32_flop_0``). A name of
  ``u_ahb_regs/irq_force$eco_spare_g33_flop_0`` was not paired.
* idle is OKAY or ERROR_SECOND, as the patched RTL's synthesis decodes it.
* The ID select's input to the ``hrdata[0]`` logic is tied low by a tie cell
  that the ECO freed. That is the RTL's new function exactly, since the old
  bit 0 is the ID select ORed with the other terms. The xor2 differed where
  more than one read select bit is set.
* The RTL patch forces the state machine to OKAY on an IRQ_TEST access,
  after its case statement, and the ECO forces all four state bits. Forcing
  only the idle branch, as the first patch did, left the WAIT state's
  terms, which the gates cannot separate.

::

    PASS  equiv        6 of 6 items passed, 20 s

2 Spare choice and timing
-------------------------

Three ways of taking the spares were routed and timed with the flow's
constraints (``build/rev2/flow/reports/6_final_timing.txt``).

+--------------------------------------------------+----------------+---------------+-----------------------+
| Spares taken                                     | hclk setup, ns | Antenna nets  | Metal5 and Via4       |
|                                                  | (flow)         | (sign-off)    | changes (frozen)      |
+==================================================+================+===============+=======================+
| In netlist order, each nearest its inputs        | +0.005         | 2 (ratio 242, | 14                    |
|                                                  |                | 218 of 200)   |                       |
+--------------------------------------------------+----------------+---------------+-----------------------+
| From the path's end, each nearest its placed     | −0.639         | 1 (flow)      | not run               |
| neighbours                                       |                |               |                       |
+--------------------------------------------------+----------------+---------------+-----------------------+
| From the path's end, nearest the centre of the   | +0.733         | 0             | 10                    |
| state flops and the bus input buffers (run O)    |                |               |                       |
+--------------------------------------------------+----------------+---------------+-----------------------+

The first put the forcing gates of ``hresp`` and ``hreadyout`` in groups
g38 and g28, 280 µm from their flops, and their nets broke the antenna
ratio. The second left the decode's last gates for groups g39 and g35:

::

    haddr[10] (in) 5.022  input3489/X 5.317  eco_spare_g39_aoi21_0/Y 6.481  eco_spare_g35_nand2_0/Y 7.396
    ...  u_ahb_regs/test_write$_eco_spare_g33_flop_0/D 10.270   slack -0.639 (VIOLATED)

The third takes every gate of the path from the bus inputs to the state
flops nearest one point between them, in the order of the path from its
end. Its worst new path is ``haddr[5]`` to ``state[1]``, +0.733 ns. The
slack of every path that the ECO made or rewired is given below
(``make eco_paths``, the flow's constraints on extracted parasitics, slow
corner setup and fast corner hold). Release 1.1 has no flags.

+----------------------------------+--------------+--------------+--------------+--------------+
| Endpoint                         | Setup, run N | Setup, run O | Hold, run N  | Hold, run O  |
+==================================+==============+==============+==============+==============+
| ``state[0]`` (OKAY)              | +2.445       | +1.180       | +0.301       | +0.403       |
+----------------------------------+--------------+--------------+--------------+--------------+
| ``state[1]`` (ERROR_SECOND)      | +8.932       | +0.733       | +0.171       | +0.356       |
+----------------------------------+--------------+--------------+--------------+--------------+
| ``state[2]`` (ERROR_FIRST)       | +2.660       | +0.735       | +0.241       | +0.455       |
+----------------------------------+--------------+--------------+--------------+--------------+
| ``state[3]`` (WAIT)              | +2.419       | +0.931       | +0.272       | +0.473       |
+----------------------------------+--------------+--------------+--------------+--------------+
| ``hresp``                        | +2.681       | +0.781       | +0.228       | +0.465       |
+----------------------------------+--------------+--------------+--------------+--------------+
| ``hreadyout``                    | +2.467       | +0.833       | +0.262       | +0.416       |
+----------------------------------+--------------+--------------+--------------+--------------+
| test_write                       |              | +0.852       |              | +0.360       |
+----------------------------------+--------------+--------------+--------------+--------------+
| test_read                        |              | +1.467       |              | +0.386       |
+----------------------------------+--------------+--------------+--------------+--------------+
| FORCE                            |              | +4.327       |              | +0.183       |
+----------------------------------+--------------+--------------+--------------+--------------+
| ``irq``                          | +8.379       | +7.071       | +0.274       | +0.389       |
+----------------------------------+--------------+--------------+--------------+--------------+
| ``hrdata[0]`` (port)             | +3.282       | +2.824       | +0.289       | +0.331       |
+----------------------------------+--------------+--------------+--------------+--------------+
| ``hrdata[1]`` (port)             | +3.017       | +1.719       | +0.484       | +0.484       |
+----------------------------------+--------------+--------------+--------------+--------------+

3 Masks
-------

Cells, places, pins and outline are release 1.1's, and TopMetal1, TopMetal2,
TopVia1 and TopVia2 keep every shape. Metal5 and Via4 do not:

::

    FAIL  frozen       9 of 11 items passed, 254 s
            fail layer/Metal5: 10 changes: clknet_0_hclk (Via4_YX new at 1502.4 1131.06),
                 clknet_4_14__leaf_tck (Via4_YX new at 1452 1152.06), clock_split_310442 (Via4_YX new at
                 1655.52 1076.46), eco_rev2_hrdata1 (Via4_YX new at 1617.12 993.3), eco_rev2_hresp_d
                 (Via4_YX new at 1576.8 1173.48) and 5 more
            note: placement: frozen.except allows 46 changes
    figures: cells_added=46 cells_removed=55 cells_resized=0 cells_moved=0 nets_rerouted=144

The ECO routes 100 nets whose pins changed. Global routing gives them guides
on Metal2 to Metal4 only, but the detailed router, which must be given the
range up to TopMetal1 because the other nets' guides reach it (DRT-0155),
still takes some ECO nets up to Metal5 and moves the wires of nets that it
was not asked to route, clock trunks among them. Two nets that the change
must load, the ID select and the ``hresetn`` net ``net9340``, had Metal5
segments in release 1.1. Three attempts to keep the masks above Metal4 were
made:

* Guides on Metal2 to Metal4 with the router's full range, spares in
  netlist order: 14 changes, among them the trunk ``clknet_0_hclk``.
* The same with spares taken near the path and clock leaves that feed only
  register clocks (run O): 10 changes.
* The router held to Metal2 to Metal4, first with every other net's guides
  cleared (64 router violations from the eighth iteration on, stopped), then
  with every other net held as fixed special wires of its own shapes during
  the route (59,627 nets held, 15 mm of new wire, 27 violations at the 60th
  iteration, stopped).

A fourth attempt, after run O, held the other nets as routed (not fixed)
special wires of their own shapes in the ECO's session, with the router on
Metal2 to Metal4 (scratch runs of ``flow/eco_rev2.tcl`` with a changed
routing section, 4 threads; not committed):

* Every other net held (59,627): 35 violations after three iterations, 32
  of them Metal2 shorts. The router's report places them on the taken
  spares' input pins, where a held Metal2 wire of another net crosses the
  pin, for example ``clknet_5_23__leaf_hclk`` against ``eco_rev2_word_n`` at
  (1687.58, 1080.10) and ``clknet_5_14__leaf_hclk`` against
  ``eco_rev2_hreadyout_keep_n`` at (1498.46, 1124.20). A new net must land
  a Via1 on the pin, so some Metal2 neighbours have to move, and a held
  neighbour cannot.
* Only the nets with shapes on Via4 or above held (3,716), the others free
  with their guides: 5,587 spacing violations over the whole die after the
  first iteration (Metal2 2,032, Metal3 3,167), between nets that the ECO
  did not touch, for example ``bus_in[183]`` and ``bus_in[58]`` at the west
  edge. Clearing the free nets' guides gave 5,815, and cutting only their
  guides above Metal4 stopped the router with DRT-0218 (guides not
  connected). Stopped.

The route in a separate session from the DEF, with the held nets written as
special nets and the new wiring spliced back, was not tried.

Run O's 10 changes stand in ``signoff/pending``. The cells_added and
cells_removed figures count the 46 taken spares, which are renamed as the
Specification, section 10.5, requires; the frozen placement and base layers
pass with the renamed spares excepted. nets_rerouted counts 44 nets that the
router moved on its own beside the 100.

4 Sign-off and own checks of run O
----------------------------------

::

    SIGNOFF FAIL trk_rev2 (not signed off): 29 passed; failed: frozen, goals, record; not applicable: levels, faults
            fail cells_added: 46 (at most 0)
            fail cells_removed: 55 (at most 0)
            fail nets_rerouted: 144 (at most 88)
            error run: runs/signoff.csv has no row for trk_rev2: run once with --record, and commit it

The run had the nets_rerouted goal at 88, the count of an earlier spare
choice; the configuration now holds it to the plan's 100. A second run on the
same database with ``--record`` wrote run O's figures to runs/signoff.csv
(18 rows for trk_rev2, release 1.1's rows unchanged):

::

    SIGNOFF FAIL trk_rev2 (not signed off): 29 passed; failed: record; open: frozen, goals; not applicable: levels, faults
            fail pending/*: nothing fails under the pending row trk_rev2:record: remove the row

and the pending row of the record was removed. A third run on the same
database, without ``--record``, compared its figures with those rows:

::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF OPEN trk_rev2 (not signed off): 30 passed; open: frozen, goals; not applicable: levels, faults

In each run every other check passed: bench (14 of 14), coverage (99.4% lines, 98.8% branches), mutants
(96.7% and 85%), gate simulation on the synthesized and final netlists,
equivalence, RTL comparison, structure, crossings, timing in every mode and
corner (setup +0.378 ns, hold +0.062 ns, both on ``sample_clk`` paths that
the ECO does not touch), electrical (28 of 28), placement, grid, routing (0
router violations), antenna, power (110.47 mW), IR drop (0.43%), DRC with the
kit's full deck (0) and LVS, and the rebuilt views. The project's own checks
of the ECO's database:

::

    PASS  spare_kinds  42 groups (d 2 g 40), 734 free and 46 taken cells, contents as planned
    PASS  scan_chains  8 chains, one clock each: ... scan_in[6]:141 scan_in[7]:79
    SCAN chain 6: 141 flops, stream returned after 140 cycles
    SCAN PASS
    CHECK VIEWS PASS
                                workload            BIST
    power_mw                         110.475         109.155
    macro_power_mw                     6.820          16.478
    53.8% VSS    Metal1     cell pin     39442    0.1399    0.2600   53.8%  0.26 um   (1367.925, 604.957)
    CURRENT DENSITY PASS

``make bist_final``, the fault bench's BIST run on revision 2's final
netlist with revision 2's bench, passed in 4,633 s (build 1,580 s, run
3,053 s):

::

    [511236.3 ns] BIST ran about 61576 cycles
    [1302048.4 ns] 1072 register reads and 0 windows checked against the model
    BENCH PASS

``check_final_rev2`` passed all 21 items, ``scan_shift_final_rev2`` shifted
every chain, ``check_views_rev2`` passed, ``bist_power_rev2`` gave 109.15 mW
and 0.43% (5.20 mV) of drop for BIST, and ``current_density_rev2`` passed
with 53.8% for the workload and 45.6% for BIST, as in run N. They were run on
run O's database after its sign-off run, by the same make targets that
``make signoff`` runs.

5 Run P: ``make signoff`` from a clean checkout
-----------------------------------------------

Run P is ``make signoff THREADS=8`` from a clean clone of commit
``3a9d137`` whose build folder was a link to an empty folder. It built
release 1.1's database, then revision 2 (patched sources, synthesis of the
patched RTL, the ECO stage, GDS, extraction, timing and views), and ran
sign-off on both configurations with ``--record`` and every own check of
both. It ended with exit status 0 in 12,551 s. Sign-off's lines:

::

    SIGNOFF PASS trk: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN trk_rev2 (not signed off): 29 passed; open: frozen, goals; not applicable: levels, faults, record

``trk`` has no ``[[rebuilt]]`` since the committed views are revision 2's;
``check_views`` compares release 1.1's rebuilt views with its database, and
passed. ``record`` is not applicable in a ``--record`` run; both runs wrote
figures equal to the committed rows, so ``runs/signoff.csv`` did not change.
The trk_rev2 run's checks and figures are those of run O in section 4
(equivalence 6 of 6, bench 14 of 14, gate simulation 18 of 18, slack 63 of
63 with setup +0.378 ns and hold +0.062 ns, DRC 0 in 2,035 s, LVS, power
110.47 mW, IR drop 0.43%), and the frozen and goals items fail with the same
figures (10 changes on Metal5 and on Via4; cells_added 46, cells_removed 55,
nets_rerouted 144), each under its row in ``signoff/pending``.

The project's own checks passed on both databases:

::

    release 1.1   check_final: 21 items, spare_kinds 780 free and 0 taken cells
                  check_views PASS, scan_shift_final SCAN PASS (chain 6: 138)
                  bist_power 109.13 mW, current_density PASS (53.8% workload, 45.6% BIST)
    revision 2    check_final_rev2: 21 items, spare_kinds 734 free and 46 taken cells
                  check_views_rev2 PASS, scan_shift_final_rev2 SCAN PASS (chain 6: 141 flops,
                      stream returned after 140 cycles)
                  bist_power_rev2 109.15 mW, current_density_rev2 PASS (53.8% workload, 45.6% BIST)
                  eco_paths: the slacks of section 2, unchanged

Run P's revision 2 database is run O's: ``6_final.v``, ``6_final.def`` and
``scan_chains.txt`` are equal byte for byte, and the SPEF files differ only
in their date line. ``make bist_final`` (section 4) was therefore run on the
same netlist and was not run again. The views that ``make rev2_views``
rebuilt equal the committed ones (sign-off's ``rebuilt``: 3 of 3).

6 Release run
-------------

On run P's build, ``signoff run signoff/trk_rev2.toml --release -j 12`` gave
in 742 s

::

    FAIL  frozen       9 of 11 items passed, 245 s
            fail layer/Metal5: 10 changes: clknet_0_hclk (Via4_YX new at 1502.4 1131.06), ... and 5 more [open: ...]
            fail layer/Via4: 10 changes: ... [open: ...]
            note: placement: frozen.except allows 46 changes
    PASS  mutants      2 of 2 items passed, 599 s
            note: all: set aside by rule, without proof, and redrawn: 5, 13, 20. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
            note: control: set aside by rule, without proof, and redrawn: 95, 109. ...
    PASS  drc          3 of 3 items passed, 729 s
    FAIL  goals        4 of 7 items passed, 0 s
            fail cells_added: 46 (at most 0) [open: ...]
            fail cells_removed: 55 (at most 0) [open: ...]
            fail nets_rerouted: 144 (at most 100) [open: ...]
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF FAIL trk_rev2 (not signed off): 30 passed; failed: frozen, goals; not applicable: levels, faults

Under ``--release`` a row of ``signoff/pending`` no longer makes an item
open, so frozen and goals fail with the figures of run P. Every other check
passed, DRC with the kit's full deck, the record (20 of 20 figures within 2%
of run P's rows) and the release draw of mutants among them: the design's own
testbench caught 26 of 30 (86.7%, bar 85%) and 17 of 20 in control logic
(85%, bar 70%), as at release 1.1. The survivors are those of release 1.1
(``fail_macro[2]`` stuck at 0, the buffer BIST read enable stuck at 1, a store
BIST select bit stuck at 1, the inverted store macro clock) and three in
control logic. Revision 2 is therefore handed off as release 1.2 without
sign-off, with the frozen and goals items open (section 9).

7 Before and after
------------------

Worst slack by mode and corner and the layout, power and frozen figures,
written by ``make eco_compare`` from run P's release 1.1 report and the
release run's revision 2 report, both on run P's build:

.. Generated by scripts/eco_compare.py from build/signoff/trk/report.json (trk)
.. and build/signoff/trk_rev2/report.json (trk_rev2); do not edit.

Worst slack in ns, trk before and trk_rev2 after:

+-------+-----------------+--------------+-------------+-------------+------------+
| Mode  | Corner          | Setup before | Setup after | Hold before | Hold after |
+=======+=================+==============+=============+=============+============+
| func  | slow_1p08V_125C | +0.378       | +0.378      | +0.212      | +0.212     |
+-------+-----------------+--------------+-------------+-------------+------------+
| func  | typ_1p20V_25C   | +2.332       | +2.332      | +0.119      | +0.119     |
+-------+-----------------+--------------+-------------+-------------+------------+
| func  | fast_1p32V_m40C | +2.851       | +2.851      | +0.062      | +0.062     |
+-------+-----------------+--------------+-------------+-------------+------------+
| shift | slow_1p08V_125C | +6.122       | +5.532      | +0.212      | +0.212     |
+-------+-----------------+--------------+-------------+-------------+------------+
| shift | typ_1p20V_25C   | +6.900       | +6.536      | +0.119      | +0.119     |
+-------+-----------------+--------------+-------------+-------------+------------+
| shift | fast_1p32V_m40C | +7.310       | +7.087      | +0.062      | +0.062     |
+-------+-----------------+--------------+-------------+-------------+------------+
| bist  | slow_1p08V_125C | +0.378       | +0.378      | +0.309      | +0.309     |
+-------+-----------------+--------------+-------------+-------------+------------+
| bist  | typ_1p20V_25C   | +2.332       | +2.332      | +0.148      | +0.148     |
+-------+-----------------+--------------+-------------+-------------+------------+
| bist  | fast_1p32V_m40C | +2.851       | +2.851      | +0.062      | +0.062     |
+-------+-----------------+--------------+-------------+-------------+------------+

+------------------------+--------+----------+
| Figure                 | trk    | trk_rev2 |
+========================+========+==========+
| Wire length (m)        | 3.594  | 3.606    |
+------------------------+--------+----------+
| Metal5 wire length (m) | 1.0938 | 1.0941   |
+------------------------+--------+----------+
| Vias                   | 405878 | 406256   |
+------------------------+--------+----------+
| Router violations      | 0      | 0        |
+------------------------+--------+----------+
| DRC markers            | 0      | 0        |
+------------------------+--------+----------+
| Utilization (%)        | 62.02  | 62.02    |
+------------------------+--------+----------+
| Registers              | 6303   | 6306     |
+------------------------+--------+----------+
| Power, workload (mW)   | 110.45 | 110.47   |
+------------------------+--------+----------+
| Leakage, typical (uW)  | 14.90  | 14.90    |
+------------------------+--------+----------+
| IR drop, workload (%)  | 0.432  | 0.432    |
+------------------------+--------+----------+
| Clock skew (ns)        | 0.321  | 0.321    |
+------------------------+--------+----------+
| cells_added            |        | 46       |
+------------------------+--------+----------+
| cells_removed          |        | 55       |
+------------------------+--------+----------+
| cells_resized          |        | 0        |
+------------------------+--------+----------+
| cells_moved            |        | 0        |
+------------------------+--------+----------+
| nets_rerouted          |        | 144      |
+------------------------+--------+----------+


The slack of each new or rewired path is in section 2. Further figures:

+-------------------------------------------+----------------+----------------+
| Figure                                    | Run N / P, 1.1 | Run P, rev. 2  |
+===========================================+================+================+
| Worst new path, setup, flow (ns)          |                | +0.733         |
+-------------------------------------------+----------------+----------------+
| Spare cells used / left                   | 0 / 780        | 46 / 734       |
+-------------------------------------------+----------------+----------------+
| Spares used by kind                       |                | 3 flop, 3 mux2,|
|                                           |                | 8 nor2, 5      |
|                                           |                | aoi21, 10      |
|                                           |                | nand2, 5 oai21,|
|                                           |                | 11 inv, 1 tie  |
+-------------------------------------------+----------------+----------------+
| Nets routed by the ECO / rerouted         |                | 100 / 144      |
+-------------------------------------------+----------------+----------------+
| Masks changed                             |                | Metal1 to      |
|                                           |                | Metal5, Via1   |
|                                           |                | to Via4        |
+-------------------------------------------+----------------+----------------+
| Masks kept                                |                | TopMetal1,     |
|                                           |                | TopMetal2,     |
|                                           |                | TopVia1,       |
|                                           |                | TopVia2, and   |
|                                           |                | the base layers|
+-------------------------------------------+----------------+----------------+
| IR drop, BIST                             | 0.43%          | 0.43%          |
+-------------------------------------------+----------------+----------------+
| Current density, workload / BIST          | 53.8% / 45.6%  | 53.8% / 45.6%  |
+-------------------------------------------+----------------+----------------+
| Scan chain 6 (flops)                      | 138            | 141            |
+-------------------------------------------+----------------+----------------+

8 CI
----

``make ci`` also applies the patches and runs the lock, design and bench
checks of ``signoff/trk_rev2.toml`` on the patched RTL (bench 87 s). From
clean clones with an empty HOME and build folder it passed in 1,169 s at
32e5764, while the BIST simulation of section 4 shared the machine, and in
1,064 s at 3a9d137 on an otherwise idle machine.
After run P and its release run, a clean clone of 80d487d, the commit with
these records, passed in 1,169 s on an otherwise idle machine.

9 Open
------

* Revision 2 is not signed off: run P gave SIGNOFF OPEN, and the release
  run SIGNOFF FAIL on frozen and goals. The rows of ``signoff/pending``
  hold the causes: 10 shapes changed on Metal5 and on Via4 (four attempts
  to hold them, section 3; the route in a separate session from the DEF
  with the new wiring spliced back was not tried), cells_added 46 and
  cells_removed 55 (the renamed spares, and 9 names that differ only by
  escapes), nets_rerouted 144 against the plan's 100.
* The RTL comparison rests on random cycles for 845 of 21,229 points, as
  in release 1.1.
