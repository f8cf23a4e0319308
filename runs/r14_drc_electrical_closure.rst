r14 DRC repair stage and electrical closure
==========================================

Run H left two layout misses in signoff/pending: one M2.b marker of the kit's
deck and one pin over the 300 fF capacitance limit. Both were fixed at their
cause in the flow. Run J is the full sign-off of a build of commit 7d9a669,
rerun from detailed routing; the ECO's margin and buffer names of section 2
followed it in commit 0a9b63a, which run K built from a clean checkout.

1 Metal2 notch
--------------

The marker sits on net ``u_equalizer/g_tap[1].u_slice/_04425_``. Its Metal2
wire runs at x = 2220.475 um, 5 nm off the centre of the Via1 and Via2 pads
that it joins, so the merged Metal2 shape has a 5 nm jog on each side. The
deck measures 0.2099 um between the jog's corner and the opposite corner of
the wire, against 0.21 um:

::

    <category>'M2.b'</category>
    <value>edge-pair: (2220.375,544.97;2220.375,544.97)|(2220.58,545.015;2220.58,545.015)</value>

The technology LEF gives Metal2 a spacing table but no notch rule, so the
detailed router does not see a gap inside one net, and the class can return
on any net after any reroute. A new stage, 5_6_drc (``flow/drc_repair.sh``),
streams the last ECO's layout, runs the kit's deck on its routing tables
(metal1, metaln, via1, vian, topvia1, topmetal1; about 110 s on six
threads), and hands each marker to ``scripts/drc_nets.py``. A notch marker
inside one net whose corner is a jog of 10 nm or less gets the jog squared
off by a patch of the net's own metal (``flow/drc_repair.tcl``); any other
marker has the nets within 0.5 um of it destroyed and routed again. The deck
then runs again, for up to three rounds.

On 5_2_route of this build, which carries the same marker, the stage
reported:

::

    round 0: 1 markers
    marker M2.b 2220.375 544.970 2220.580 545.015 u_equalizer/g_tap\[1\].u_slice/_04425_
    patch u_equalizer/g_tap\[1\].u_slice/_04425_ Metal2 2220.580 544.725 2220.585 545.305
    round 1: 0 markers

A first patch over the marker's own box changed nothing, because that box is
already metal; the jog fill is what removes the corner. A reroute of the net
alone on the same database gave another route without the jog, which would
also have served, but it moves the net's timing, and the patch does not. The
stage gave the same two rounds on the final ECO's layout, and the full deck
of run J found no marker.

2 Capacitance
-------------

The pin over the limit in run H was a fanout buffer that the second ECO round
had added. The resizer counts antenna diodes in a net's fanout, and sign-off
does not. A net with eight loads and two diodes got a buffer, and the buffer's
new net, timed on wire-load models (EST-0027), was routed round the store
row. Each ECO round now disconnects the diodes of nets that pass the limit of
eight only through them (47 in the first round) while ``repair_design`` and
``repair_timing`` run, and joins them again after. A third round,
5_5_eco, only buffers drivers, on the extraction of the second round's
layout, so no net that a repair built goes unchecked on extracted wires.

Run J still showed one pin, ``u_passthrough/east_stage[124]$_DFF_P_/Q`` at
300.9 fF, where the flow's extraction had read 299.9 fF. The driver-buffer
pass now acts from 90% of a pin's slew or capacitance limit, the margin of
the global route's repair, and skips nets that an earlier round's buffer
already drives. On the final database of 0a9b63a's flow the first round
buffered 67 nets, the second 7, and the third found none.

The ECO's first names for these buffers began with the stage name
(``5_3_eco_drv_*``). Verilog does not allow a bare name that begins with a
digit, and sign-off's netlist readers stopped on the final netlist of run J
(``final.v:58732: ERROR: syntax error, unexpected TOK_CONSTVAL``), so
gatesim, equiv, rtl, structure, crossings, power and ir did not run there.
The buffers are now named ``eco_drv_<stage>_<n>``.

3 Results
---------

Run J is ``signoff run signoff/trk.toml`` on the first final database of the
new stages (diodes out of the fanout repair, no margin). The flow's own timing
of 0a9b63a's final database follows it.

========================== ================= ================= =====================
Figure                     Run H             Run J             Flow, 0a9b63a
========================== ================= ================= =====================
Setup, slow (ns)           +0.032            +0.205            +0.221
Hold, fast (ns)            +0.059            +0.057            +0.060
DRC markers                1 (M2.b)          0                 0 (deck's routing
                                                               tables, 5_6_drc)
Capacitance pins           1 (377.7 fF)      1 (300.9 fF)      none above 90%
                                                               (flow extraction)
Slew and fanout pins       0                 0                 0
trst_n recovery, fast (ns) not timed         +4.198            --
========================== ================= ================= =====================

Run J also timed ``trst_n`` with the TAP budget in place of the 8 ns bound:
recovery at the TAP registers is +4.198 ns at the fast corner in ``func`` and
``bist`` and the sdc, constrained and exceptions checks pass without the
crossing entry of scheme "other". Its drc check passed on the layout and
failed only on the stale pending row. The figures of the clean-checkout run
K are in section 4.

4 Clean-checkout run K
----------------------

Run K is ``make signoff THREADS=8`` from a fresh clone of 0a9b63a with an
empty build folder.
Its flow rebuilt the final database of the flow build above exactly (the
same router statistics, and abstract and timing models byte-identical to the
committed views), in 7,716 s with the project's own checks. The kit's deck
found the same M2.b marker on the last ECO's layout, and the DRC repair stage
patched it in one round:

::

    round 0: 1 markers
    patch u_equalizer/g_tap\[1\].u_slice/_04425_ Metal2 2220.580 544.725 2220.585 545.305
    round 1: 0 markers
    SIGNOFF PASS trk: 30 passed; not applicable: frozen, levels, faults, record

========================== =========================================
Figure                     Run K
========================== =========================================
Setup, slow (ns)           +0.216 (func and bist)
Hold, fast (ns)            +0.060 (shift)
DRC markers                0 (full deck, 1,780 s)
Slew, capacitance, fanout  28 of 28 items pass
Power, workload            110.4 mW (6.82 mW in macros)
IR drop                    0.44% (5.27 mV) workload, 0.45% BIST
Current density            54.1% workload, 54.0% BIST (bar 70%)
Mutants                    28 of 30, 16 of 20
Coverage                   99.2% lines, 97.6% branches
========================== =========================================

check_final, check_views (84 figures a corner within 10 ps or 2%),
scan_shift_final (8 chains), bist_power and current_density passed. The
release run (``signoff run --release``) on the same build is given in the
README's release section; it judges mutants by the design's own testbench
alone, 25 of 30.
