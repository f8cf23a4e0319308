r17 Spare cells
===============

The layout gains 40 logic groups and two delay groups of spare cells for
metal-only ECOs (Specification, section 10.5). The plan was reviewed before
the layout work, and its nine findings are DR-28 to DR-36 of the design
review. Run M is ``make signoff THREADS=8`` from a clean clone of 9e1c8b4, the
first commit with the spare cells, with an empty build folder. Two later
builds of the same database from the routed ECO on, in the working build,
tried to win back the timing that the spare cells cost. Run N is ``make
signoff THREADS=8`` from a clean clone of d038380, whose flow is that of the
second working build, with an empty build folder. It passed sign-off and the
release bars, and release 1.1 is its database.

1 Spare cells
-------------

Stage ``3_3_spares`` (``flow/spares.tcl``) runs after global placement and
scan stitching and before legal placement. It places 32 logic groups on an
8 × 4 grid over the core, two beside the cell centre of each of
``u_ahb_regs``, ``u_sample_regs``, ``u_mbist`` and ``u_tap``, and one delay
group in front of the address and control pins of each macro of the store
row. Each group goes to the nearest free row place outside the halos, the
store row's channel and the fixed read capture flops. The placed database's
timing is that of release 1.0.1 within 20 ps of TNS.

The floorplan check and ``check_final`` hold the spare cells to the plan.
The following lines come from ``build/flow/results/6_final_spares.txt`` of
the working build at commit b94f18c, whose spare cells are those of run M.

::

    group  kind     instance                 cell                         x_um       y_um orient
    d00    tie      spare_d00_tie_0          sg13g2_tielo               983.52     608.58 MX
    d00    delay    spare_d00_delay_0        sg13g2_dlygate4sd3_1       985.44     608.58 MX
    g00    tie      spare_g00_tie_0          sg13g2_tielo               163.20     257.04 R0
    g00    flop     spare_g00_flop_0         sg13g2_sdfrbpq_1           165.12     257.04 R0
    g00    mux2     spare_g00_mux2_0         sg13g2_mux2_1              181.92     257.04 R0
    g32    flop     spare_g32_flop_0         sg13g2_sdfrbpq_1          1487.04    1118.88 R0

    groups                          42
    cells                          780
    area (um2)                 9725.18
    share of cell area (%)        1.02
    leakage, typical (nW)       135.08
    largest distance (um)        298.6

    PASS  spare_kinds  42 groups (d 2 g 40), 780 free and 0 taken cells, contents as planned
    PASS  spare_fixed  780 free cells FIRM and dont_touch, 0 taken cells FIRM
    PASS  spare_connections  1176 inputs tied in their own group, outputs open
    PASS  spare_keep_outs  no spare cell in a placement blockage
    PASS  spare_spread  nearest group at most 298.6 um from a logic cell, limit 400 um;
          groups within 150 um: u_ahb_regs 2, u_sample_regs 2, u_mbist 3, u_tap 3,
          g_macro[0].u_sram pins 21 um, g_macro[1].u_sram pins 21 um

``make check_floorplan_case`` opens one nand2 input, frees one spare flop and
removes group g12 (``tests/cases/spare_faults.tcl``), and the check fails
spare_kinds, spare_fixed and spare_connections on it. Sign-off's structure
check finds nothing on the spare cells, and an ``[[allow]]`` entry that names
them fails as a name that matches no finding, so the configuration has none.

2 Run M
-------

Run M took 7,632 s. Every check passed but ``rebuilt``, since the committed
timing models were still those of release 1.0.1 (2,144 and 2,312 entries
differ; the abstract is equal). The project's own checks passed.

::

    PASS  slack        63 of 63 items passed, 303 s
    PASS  electrical   28 of 28 items passed, 300 s
    PASS  drc          3 of 3 items passed, 1954 s
    SIGNOFF FAIL trk (not signed off): 29 passed; failed: rebuilt; not applicable: frozen, levels, faults, record

The spare cells cost setup and hold margin, as the following table shows.
The worst setup path runs from the store sequencer's state register to the
store's write data (an a21oi_2 on 0.29 pF), and the worst hold is at the mask
pins of store macro 0, which the ECO had repaired to 0.06 ns on its own
estimate of the new nets.

=============================== ==================== ====================
Figure                          Run L (1.0.1)        Run M
=============================== ==================== ====================
Utilization, placed             58.6%                58.9%
Utilization, final              61.6%                62.0%
Setup, sign-off (ns)            +0.216               +0.196
Hold, sign-off (ns)             +0.060               +0.051
Setup, flow final (ns)          +0.221               +0.204
Hold, flow final (ns)           +0.060               +0.046
DRC markers                     0                    0
Slew, capacitance, fanout       28 of 28             28 of 28
Power, workload (mW)            110.4                110.4
Leakage (µW)                    14.73                14.87
IR drop, workload and BIST      0.44%, 0.45%         0.43%, 0.42%
Current density, worst          54.1%                53.7%
=============================== ==================== ====================

3 Margin repair
---------------

A trial in the working build repaired setup to 0.26 ns and hold to 0.075 ns
in the last ECO round, on run M's extracted wires of round two. It resized
one driver, added 62 hold buffers and read +0.389 ns and +0.064 ns after
extraction. Built from commit 32c3ba1 (margins of 0.26 and 0.085 ns in the
last round), the database read +0.368 ns and +0.064 ns in the flow and
+0.374 ns and +0.065 ns in sign-off, which failed ``electrical`` on one pin:

::

    fail slew/func/slow_1p08V_125C: 1 pins over; worst u_coef_store/g_macro[0].u_sram/u_macro/A_BIST_ADDR[4] 0.7096 ns (at most 0.5952)

The last round's reroute left a driver buffer on 0.28 pF between the pin
and a buf_8 further on, and no round followed to buffer it. The margins
moved to the second round (``ECO_REPAIR=margin``), and the last round only
buffers drivers again, as in release 1.0.1. That build, of commit d6987f9's
flow, read +0.195 ns of setup and +0.062 ns of hold in the flow, and a partial
sign-off run on it (structure, equiv, parasitics, electrical, corners and
slack) passed with +0.199 ns and +0.062 ns and 28 of 28 electrical items. Its
timing models are the committed views. Round two saw its worst setup path
at +0.389 ns, but after its routing the broadcast of ``csgn_plus_i_s9`` to
the tap slices through chains of buf_1 on 0.13 pF nets reads +0.195 ns.

The last round now also resizes cells, on extracted wires, up to the same
setup margin of 0.26 ns, without buffering, cloning or removing buffers, so
it adds no net. In the working build at commit b94f18c it resized one cell,
and the worst setup path is now a multiplier path of tap slice 2 (x_s5 to
ii_high_s6) at +0.372 ns in the flow. The DRC repair stage found no marker,
and a partial sign-off run passed:

::

    PASS  structure    7 of 7 items passed, 17 s
    PASS  equiv        6 of 6 items passed, 22 s
    PASS  parasitics   3 of 3 items passed, 125 s
    PASS  electrical   28 of 28 items passed, 125 s
    PASS  corners      15 of 15 items passed, 126 s
    PASS  slack        63 of 63 items passed, 126 s
    figures: period_ns=8 setup_slack_ns=0.3778 hold_slack_ns=0.062323

=============================== ============ ============ ============ ============
Figure                          Run L        Run M        d6987f9      b94f18c
=============================== ============ ============ ============ ============
Setup, sign-off (ns)            +0.216       +0.196       +0.199       +0.378
Hold, sign-off (ns)             +0.060       +0.051       +0.062       +0.062
Setup, flow final (ns)          +0.221       +0.204       +0.195       +0.372
Hold, flow final (ns)           +0.060       +0.046       +0.062       +0.062
Electrical items                28 of 28     28 of 28     28 of 28     28 of 28
Utilization, final              61.6%        62.0%        62.0%        62.0%
=============================== ============ ============ ============ ============

The full sign-off run followed on the same build, without ``--record``, in
2,072 s. It failed only ``record``, whose row in runs/signoff.csv is still
run L's, and the project's own checks (check_final, check_views,
scan_shift_final, bist_power, current_density) passed.

::

    PASS  drc          3 of 3 items passed, 2063 s
    FAIL  record       19 of 20 items passed, 0 s
            fail setup_slack_ns: 0.3778, recorded as 0.21561 (within 0.16)
    SIGNOFF FAIL trk (not signed off): 30 passed; failed: record; not applicable: frozen, levels, faults

Power was 110.45 mW for the workload and 109.13 mW for the BIST run, leakage
14.90 µW, IR drop 0.43% for both, and the worst current density 53.8% of the
limit (VSS, Metal1 cell pin). The committed views are those of the b94f18c
build. Both working builds took round one of run M's database, whose code
those commits leave unchanged, and ran the later stages at eight threads.
They are not clean-checkout runs.

4 Run N and the release run
---------------------------

Run N took 8,008 s: 27 minutes of detailed routing, 44 minutes for the three
ECO rounds (992, 800 and 874 s) and 31 minutes for sign-off's drc check. It
rebuilt the database of the b94f18c working build: the final netlist has the
same MD5 sum (b38b4cdc82baa1622852686ed68357b9), the abstract and both timing
models equal the committed views, and every figure equals the working
build's. Its lines:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      3 of 3 items passed, 0 s
    PASS  electrical   28 of 28 items passed, 201 s
    PASS  slack        63 of 63 items passed, 207 s
    PASS  drc          3 of 3 items passed, 1846 s
    SIGNOFF PASS trk: 30 passed; not applicable: frozen, levels, faults, record

The project's own checks passed: check_final (21 items, the spare checks
with the same lines as section 1), check_views, scan_shift_final (8 chains),
bist_power and current_density, for the workload and for the BIST run.

::

                                    workload            BIST
    power_mw                         110.453         109.133
    macro_power_mw                     6.820          16.478
    leakage_power_mw                   0.015           0.015
    drop VDD, VSS (%)           0.427, 0.432    0.433, 0.409
    VSS  Metal1  cell pin  worst density    53.8%           45.6%

``make views_commit`` on run N's build, with every stage up to date, copied
files equal to the committed views, so git found no change.

After its record had been committed (runs/signoff.csv), ``signoff run
signoff/trk.toml --release -j 12`` on the same build gave, in 730 s:

::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS trk: 31 passed; not applicable: frozen, levels, faults

Its mutant draw set aside mutants 5, 13 and 20 (all) and 95 and 109
(control) by rule. The design's own testbench caught 26 of 30 (86.7%, bar
85%) and 17 of 20 in control logic (85%, bar 70%), as at release 1.0.1.

``make bist_final`` ran on the final netlist of the b94f18c working build,
byte for byte run N's, in 4,266 s (build 1,511 s, run 2,755 s). Its summary
lines are those of r15, and it passed:

::

    [511236.3 ns] BIST ran about 61576 cycles
    [1235956.3 ns] BIST ran about 61711 cycles
    [1302048.4 ns] 1072 register reads and 0 windows checked against the model
    BENCH PASS

=============================== ==================== ====================
Figure                          Run L (1.0.1)        Run N (1.1)
=============================== ==================== ====================
Utilization, placed             58.6%                58.9% (run M)
Utilization, final              61.6%                62.0%
Setup, sign-off (ns)            +0.216               +0.378
Hold, sign-off (ns)             +0.060               +0.062
Clock latency, skew (ns)        1.84, 0.30           1.85, 0.32
DRC markers                     0                    0
Slew, capacitance, fanout       28 of 28             28 of 28
Power, workload (mW)            110.4                110.5
Leakage (µW)                    14.73                14.90
IR drop, workload and BIST      0.44%, 0.45%         0.43%, 0.43%
Current density, worst          54.1%                53.8%
=============================== ==================== ====================

Run N's flow up to placement is run M's, so its placed utilization is run
M's figure from the floorplan check, which make signoff does not run.

5 Open
------

Nothing of the spare-cell work is open. The two points that release 1.0.1
left open (sign-off's over-estimate of the BIST power, and the RTL comparison's
random cycles for 846 points) are unchanged. The structure check reports
nothing on the spare cells, so sign-off's configuration lists none under
``[[allow]]``.
