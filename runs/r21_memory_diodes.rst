r21 Antenna diodes at the memories (releases 1.1.1 and 1.2.2)
==============================================================

The flow judges antennas with ``check_antennas``, which reads the LEF
abstracts: a memory's abstract gives each input's gate area and its own wire
as a partial metal area on Metal2, but not the metal and gates of the macro
as drawn. This record covers the diodes at the memories (Specification,
section 10.7), the project's check of antenna ratios on the final GDS, the
stages that the first runs with the diodes called for, and the builds of
both releases with them. The RTL, constraints, floorplan, bench and
revision 2's patches are unchanged.

Before this work, the GDS of commit ``9fe5e3d``'s build had two memory
address inputs over the ratio by the measure of ``scripts/antenna_gds.py``:
``A_ADDR[7]`` of ``u_coef_store/g_macro[3]`` at 241 on Metal5 and of
``u_delay_buffer/g_macro[7]`` at 230 on Metal3, in both releases. Those two
figures come from a measurement that this record did not repeat; that build
is not on this machine.

1 The check
-----------

``scripts/antenna_gds.py`` writes a copy of the kit's ``antenna.drc`` beside
its report, outside the repository, with three changes: the net-wide diode
flag is 0, each layer's ratio is evaluated with the net's diffusions
(``nactiv_con`` and ``pactiv_con``, which take in drivers as well as diodes),
and a layer's ratio counts as 0 where a diffusion of more than 0.16 µm² is
joined to the gate by that layer. The cumulative ratio of each layer is then
held against Ant.b (200) for every gate. The kit's deck as shipped counts a
net as protected on every layer once any layer joins a diffusion to it. The
check fails on any marker, on a substitution that did not apply once, on a
rule missing from the report, and on an error or time-out of KLayout; it
keeps the report with the SHA-256 of the GDS, the kit's deck and itself, and
prints that report again for the same inputs.

``make antenna_gds_case`` builds ``tests/cases/antenna_plates.py``'s layout:
three gates of 0.4 µm² on Metal1 plates of 200 µm² (ratio 500), A with no
diffusion, B with a diffusion joined only through Metal2, C with one joined
by Metal1. The check fails with markers on A and B from Metal1 up and none
on C, as the case requires (in ``make ci``; commit ``b12cfa7``'s CI, rc 0 in
1,122 s while run S shared the machine).

A probe that is not part of the project, the same copy of the deck with
Ant.b set to 20, on a layout of one buffer macro alone: 44 gates inside the
macro at or above 20, the highest at 122.0 on Metal2, so the deck reads the
macros' own metal and gates.

2 The diodes
------------

``flow/macro_diodes.tcl`` gives each of the 2,048 signal inputs of the
macros (92 on each buffer macro, 282 on each store macro) a
``sg13g2_antennanp`` placed in front of its pin just outside the halo, and
each of the 576 standard-cell inputs on nets that macro outputs drive one
beside its cell; legal placement moves each to the nearest free site. The
global routing stage adds them after its three repair rounds and routes the
legal placement afresh. Each diode holds its pin in the property
``macro_diode_pin``, and each round of the routed ECO joins it again to its
pin's net: in run S the rounds joined 6, 2 and 2 diodes again, on nets that
their repairs had split.

In run S's global routing database (``5_1_grt.odb``) the diodes lay, centre
to pin centre, Manhattan:

=============  ======  ======  ======  =======
Diodes         Count   Median  90%     Largest
=============  ======  ======  ======  =======
Memory inputs  2,048   37.6    53.2    85.7 µm
Driven gates   576     26.7    47.5    70.3 µm
=============  ======  ======  ======  =======

The halo is 12 µm, and the rows in front of the store macros' 282 pins hold
the pins' own drivers, so most diodes sit two to four rows out.

3 Run S: the first builds with the diodes
-----------------------------------------

Run S is ``make signoff THREADS=8`` in the project's checkout at commit
``b12cfa7``, with an empty build folder on a new machine (``make cts`` and
``make rev2_synth`` ran first in the same folder, from the same commit). The
stages took: synthesis 59 s, placement through the clock tree 349 s, global
routing 495 s, detailed routing 1,702 s, the three ECO rounds 1,292, 1,421
and 959 s, DRC repair 119 s, final 58 s, views 117 s, revision 2's ECO
stage 551 s.

Global routing read sample_clk setup at -0.979 ns before the diodes and
-0.747 ns after the fresh route with them (hold +0.026 and +0.036 ns), and
``repair_antennas`` then added 64 diodes. The router's antenna check found no
violation after detailed routing.

An early read: the DEF of ``5_2_route`` streamed to GDS (no fillers) gave 0
markers in the check, and 0 again with the 2,624 memory diodes taken out of
that GDS and their wires left: that route had no net over the ratio with or
without them. The diodes guard the routes that the later stages and any ECO
make, which the flow's check cannot judge at the memories.

The final layout of run S gave, in the flow's own report, setup +0.328 ns
and hold +0.020 ns, and two mask pins of store macro 1 over their slew
limit. ``signoff run signoff/trk.toml --only electrical`` (own output
folder) gave

::

    FAIL  electrical   25 of 28 items passed, 164 s
            fail slew/func/slow_1p08V_125C: 2 pins over; worst u_coef_store/g_macro[1].u_sram/u_macro/A_BM[33] 0.5988 ns (at most 0.5952), ...
            note: antenna diodes count as capacitance, and not as fanout

The net ran from a ``sg13g2_buf_4`` on the north side of the macro, the last
of three driver buffers that the three ECO rounds had each put beside the
driver, round the macro to its pins on the south edge (0.228 pF of wire).
``make antenna_gds`` gave

::

    gates over the limit: 2
      gate polygon: (1492.66,603.47;...): Metal4 202.097922193, Metal5 202.097922193, TopMetal1 202.097922193, TopMetal2 202.097922193
      gate polygon: (1493.545,601.74;...): Metal4 202.097922193, ...
    ANTENNA GDS FAIL

both gates of one input, the scan data input of
``u_coef_store/macro_din[8]``, on ``store_dout[66]``, which
``check_antennas`` read at 199.65 of 200 on Metal4 (cumulative), from the
LEF's figures for the cells' own metal.

Stage ``5_5_rep`` (``flow/eco_repeaters.tcl``) was added after the last ECO
round. At commit ``ec79337`` it put a repeater beside the far loads of each
net with a load pin above 90% of its slew limit (11 pins, 4 repeaters) and
called ``repair_antennas -ratio_margin 10``, which found 2 nets and gave
``store_dout[66]`` no diode: the check read 202.1 on it again. A full
sign-off run of that layout ended SIGNOFF PASS trk, but the next stages
rewrote the final files while it ran, so its verdict is not counted here;
the full sign-off run of run S's first layout was stopped. At commit ``e97932f`` the stage instead reads
``check_antennas -verbose`` on 5_5_eco's wires and puts a diode beside each
gate pin above 90% of a partial or cumulative ratio it must meet: 32 pins,
among them ``store_dout[66]``'s at 199.65. Its routing then left one inverter,
``u_coef_store/_2807_/A`` on ``store_dout[165]``, at 314 of 200 on Metal4
after three rounds of ``repair_antennas``, whose diode stood 375 µm from it.
At commit ``04e8c6a`` the DRC repair stage gives a pin that
``check_antennas`` still finds over the ratio a diode beside its own cell and
routes its net again: one diode, one net, 0 violations, and the deck's
routing tables found 0 markers.

4 Run T: both databases with the diodes
---------------------------------------

Run T is the working build of commit ``04e8c6a``, continuing run S's build
folder: the stages up to the last ECO round (5_5_eco) were up to date by the
content of their inputs, which commit ``b12cfa7`` and ``04e8c6a`` share, and
``make views rev2_views rev2_synth THREADS=8`` ran the repeater stage
(1,447 s, at commit ``e97932f``'s script, equal to ``04e8c6a``'s), the DRC
repair stage (412 s), the final stage (65 s), the views (134 s), revision
2's ECO stage (623 s) and its views (139 s). The steps of ``make signoff``
then ran side by side on that build, with ``THREADS=4`` for the own checks:
``signoff run signoff/trk.toml --record -j 12``, ``signoff run
signoff/trk_rev2.toml --record -j 12`` (after ``make views_commit``), and
each own check of the target.

The final database of release 1.1's sources holds 2,988 diodes: the 2,624 at
the memories, 331 from ``repair_antennas``, 32 beside pins above 90% of
their antenna ratio and 1 beside a pin over it. The flow's final report read
setup +0.327 ns and hold +0.019 ns, no slew or capacitance miss, and
``check_antennas`` 0 violations. Sign-off:

::

    SIGNOFF PASS trk: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

    PASS  electrical   28 of 28 items passed, 262 s
            note: antenna diodes count as capacitance, and not as fanout
    PASS  drc          3 of 3 items passed, 1828 s

with setup +0.335 ns (slow corner, func and bist), hold +0.021 ns (fast
corner, every mode), 111.30 mW for the workload (6.83 mW in macros),
leakage 14.99 µW, static drop 5.17 mV (0.43%), 3.661 m of wire, utilization
62.6% and 63,048 placed cells (run N: +0.378 ns, +0.062 ns, 110.45 mW,
3.594 m, 62.0%). Its ``--record`` wrote 18 figures to ``runs/signoff.csv``.

``make antenna_gds``: 0 markers, ANTENNA GDS PASS. ``check_final`` 21
passed, ``check_views`` 9 passed (84 figures within 10 ps or 2%),
``scan_shift_final`` SCAN PASS (chains of 1,015 ×5, 1,011, 138 and 79
flops).
``bist_power``: 109.93 mW for the BIST run in sign-off (16.48 mW in macros),
static drop 5.23 mV (0.44%); ``current_density`` passed on both runs, the
worst 52.0% of the limit for the workload and 43.9% for BIST (VSS, Metal1
cell pin), 47.2% on the grid (VSS, Metal1 rail).

5 Revision 2 on the database with the diodes
--------------------------------------------

The ECO stage ran unchanged on run T's database of release 1.1's sources.
It took 46 spare cells, routed 101 nets whose pins change and 26 freed from
the taken spares' pins in its first round (5 violations), freed 5 more
(``hwdata[22]``, ``hrdata[16]``, ``u_ahb_regs/_080_``, ``u_tap/_115_``,
``u_ahb_regs/_114_``), routed 132 nets without violation in the second, and
routed the 2 nets over the antenna ratio again on Metal2 and Metal3
(``eco_rev2_rounds.txt``). Sign-off:

::

    SIGNOFF OPEN trk_rev2 (not signed off): 30 passed; open: goals; not applicable: levels, faults, record

    PASS  frozen       11 of 11 items passed, 201 s
    PASS  rebuilt      3 of 3 items passed, 0 s
    OPEN  goals        6 of 7 items passed, 0 s
            fail cells_removed: 56 (at most 46) [open: tool: ...]

with cells_added 46, cells_resized 0, cells_moved 0 and nets_rerouted 142
(at most 145). The ``rebuilt`` items compare the views that ``make
views_commit`` copied from this build, which are now in ``views/``. Where
its figures differ from section 4: 6,306 scan flops (chain 6 has 141),
49,543 cells in the synthesis of the patched RTL, 3.673 m of wire, power
111.32 mW; setup +0.335 ns, hold +0.021 ns, drop 5.17 mV and utilization
62.6% are section 4's.

Own checks: ``check_final_rev2`` 21 passed (734 free and 46 taken spares),
``check_views_rev2`` 9 passed, ``scan_shift_final_rev2`` SCAN PASS,
``eco_paths`` (worst new path ``u_ahb_regs/state[1]`` +0.392 ns at the slow
corner, +0.379 ns in run Q), ``eco_names`` passed and ``eco_names_fault``
failed on the changed name as it must, and ``make antenna_gds_rev2``: 0
markers, ANTENNA GDS PASS.
``bist_power_rev2``: 109.96 mW for the BIST run, and ``current_density_rev2``
passed on both runs.

6 Not run
---------

* ``make bist_final`` (the fault bench's BIST run on the final netlist) was
  not run on either of run T's netlists; the last such run is run R's, on
  revision 2's netlist without the diodes (runs/r19_rev2_masks.rst, section
  9).
* No ``make signoff`` from a clean checkout of commit ``04e8c6a`` or later
  was run. ``signoff run signoff/trk.toml --release`` (own output folder) ran
  on run T's build after its ``--record`` run and gave, in about 790 s,
  ``SIGNOFF PASS trk: 30 passed; not applicable: frozen, rebuilt, levels,
  faults``, with the record (20 of 20 figures) and the release draw of
  mutants (86.7% of 30 and 85% of 20 in control, by the design's own
  testbench) passed. The release run of ``signoff/trk_rev2.toml`` was not
  run: its goals check fails under the release bars on the ``tool:`` row,
  as in run Q.
* The probe of section 1 and the early read of section 3 are not project
  checks and are not repeated by ``make``.

7 Open
------

* Revision 2 is not signed off: cells_removed reads 56 against 46 under the
  ``tool:`` row of ``signoff/pending`` (runs/r19_rev2_masks.rst, section 1),
  as in runs Q and R.
* No release holds the diodes: run T is a working build that continued run
  S's folder, and its figures stand for the current commit only through the
  content of the stages' inputs.
* Hold slack fell from +0.062 ns (run N) to +0.021 ns at the fast corner.
  In run S the flow read +0.060 ns on the extracted wires before the last
  ECO round (``5_5_eco_before.txt``) and +0.020 ns in the final report; that
  round resizes cells for setup and adds driver buffers without a hold
  repair. The cause was not traced further. Hold is met in every mode and
  corner.
* The diodes beside pins above 90% of their ratio rest on
  ``check_antennas``' figures, which read a cell's own metal from the LEF;
  ``make antenna_gds`` is the measure on the GDS.
* As before: the RTL comparison rests on random cycles for 846 of 21,220
  points, the Liberty views carry no OCV derate or clock uncertainty,
  sign-off's BIST power is an over-estimate, and no bench case covers the
  clocks' tolerance.

8 CI
----

``make ci`` through ``.ci/run`` from a clean clone with an empty HOME and
build folder: commit ``b12cfa7``, rc 0 in 1,122 s while run S shared the
machine; commit ``04e8c6a``, rc 0 in 976 s while run T's sign-off runs
shared it.
