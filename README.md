# Mangosteen-TRK

Mangosteen-TRK is the tracking correlator of a gateway's tracking receiver. It
equalizes the feed's higher-order-mode channel (TE21 or TE01) with a complex FIR
whose taps adapt by sign-error LMS, correlates the result against the sum signal
that the demodulator rebuilds, and reports the complex pointing error. A 4,096-sample
delay buffer in ten SRAM macros aligns the two streams by a tag on each sum sample,
and 256 tap sets live in a coefficient store of four SRAM macros. The channelizer's
192-bit bus crosses the block through two registers. Software reaches it over
AHB-Lite, test over full scan and an IEEE 1149.1 TAP that also starts memory BIST.

The block is one flat level, `trk`, in IHP SG13G2 at 125 MHz. It is built with
NTAPS = 3 adaptive taps, so store macro 3 holds no coefficient: a save writes
zeros to it and a load never passes its contents to the taps. It is still
placed, wired and tested by BIST, because the specification defines the store
as four macros and keeps NTAPS a parameter up to 6, whose packing uses all four
(Specification, section 8).

![Revision 2 layout, coloured by unit, free spare cells in black, the spare cells that the ECO took in red](doc/layout_final.png)

The picture is revision 2's final database with the memory diodes, the
metal-only ECO on the database of release 1.1's sources with the diodes,
from run T (`make picture`, `scripts/layout_picture.py`). The diodes stand
in the rows in front of each macro's pin edge. The red marks
are the six spare groups whose cells the ECO took, near the AHB-Lite
registers at the north edge. The delay buffer's
ten SRAMs stand on the west half of the south and north edges. Store macros 0
and 1 form a row at mid-height that faces south, split by a 100 um channel,
and macros 2 and 3 sit on the south and north edges at the east. The delay
buffer logic (blue) is at the west, the equalizer (green) fills the south band
and the north-east corner, the correlator (orange) lies in the north band, with
the AHB-Lite slave and TAP (olive) at the north edge and the store sequencer
(purple) along the macros. The black marks are the spare-cell groups, 32 on a
regular grid, eight more beside the AHB-Lite registers, the sample-domain
registers, BIST and the TAP, and two delay groups in front of the store row's
pins.

## Status

Every input of the 14 memories now has an antenna diode of its own in front
of its pin, and every gate that a memory drives has one beside its cell
(2,048 and 576 diodes, Specification, section 10.7, `flow/macro_diodes.tcl`).
`check_antennas` reads the LEF abstracts, which hold neither the macros'
metal nor their gates as drawn, so `make signoff` also measures the antenna
ratios of both final GDS with them (`make antenna_gds`, `make
antenna_gds_rev2`, `scripts/antenna_gds.py`: the kit's antenna deck with a
diffusion counted on a layer only where that layer joins it to the gate,
against Ant.b's 200), and `make antenna_gds_case` shows that check failing
on a layout with two gates over the limit. A repeater stage after the last
ECO round (`flow/eco_repeaters.tcl`) puts a repeater beside the far loads
of nets near their slew limit and a diode beside every gate pin above 90%
of its antenna ratio, and the DRC repair stage puts a diode beside any pin
still over it (`runs/r21_memory_diodes.rst`).

Run T built both databases with them, in the working build of commit
`04e8c6a`: release 1.1's sources through the diodes, the ECO rounds, the
repeater and DRC repair stages, final layout and views, and revision 2's
ECO on that database (the stages up to the last ECO round came from run S,
`make signoff` at commit `b12cfa7` from an empty build folder, whose inputs
they share). Sign-off runs and the own checks of `make signoff` were run
side by side on that build:

    SIGNOFF PASS trk: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN trk_rev2 (not signed off): 30 passed; open: goals; not applicable: levels, faults, record

Revision 2's frozen check passed all 11 items against that database, and
its one open goal is cells_removed, 56 against 46, under the `tool:` row
below (nets_rerouted 142 of at most 145). `make antenna_gds` and `make
antenna_gds_rev2` found no gate over the limit on either GDS (ANTENNA GDS
PASS), and every other own check passed (`runs/r21_memory_diodes.rst`,
sections 4 and 5). The release bars on run T's build, `signoff run
signoff/trk.toml --release` after the record run, gave

    SIGNOFF PASS trk: 30 passed; not applicable: frozen, rebuilt, levels, faults

with the release draw of mutants at 86.7% and 85% in control. No release has
been made from run T: the
layouts of releases 1.1 and 1.2.1 below do not have the diodes, and a
release needs `make signoff` from a clean checkout of its commit.

Revision 2 adds the register IRQ_TEST (0x014), which forces `irq` for
bring-up, and reads 0x54524B02 from ID (Interface, sections 4, 6.1 and 8). It
is a metal-only ECO on release 1.1's final database: the stage
`flow/eco_rev2.sh` takes 46 spare cells, connects them, and routes the 100
nets whose pins changed and 33 nets whose wires lay on the taken spares'
pins or met a new wire, on Metal2 to Metal4, in a scratch session read from
the DEF where every other net is held as special wires; the wiring is
spliced back, so every other net keeps release 1.1's wiring and the masks
of Metal5, TopMetal1, TopMetal2 and Via4 to TopVia2 are reused. The RTL and
bench changes are patches in `eco/rev2/`, and release 1.1's RTL is
unchanged; `make` builds its database, now with the memory diodes. The plan
and its review are in the Specification, section 10.6, and the design
review (DR-37 to DR-49). Revision 2 was released as 1.2.1
(`runs/r19_rev2_masks.rst`), without the diodes; the counts above are that
release's, and section 5 of `runs/r21_memory_diodes.rst` gives run T's.

Run Q built and signed off both releases with `make signoff THREADS=8`
from a clean clone with an empty build folder. The clone was made at commit
`669c419` and built release 1.1 there (`make views`); it was then brought to
commit `0a8abcb`, which changes none of release 1.1's inputs, and `make
signoff` found every release 1.1 stage up to date by content and built
revision 2, both sign-off runs and every own check
(`runs/r19_rev2_masks.rst`, section 5):

    SIGNOFF PASS trk: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN trk_rev2 (not signed off): 30 passed; open: goals; not applicable: levels, faults, record

Run R then built both releases in one `make signoff THREADS=8` from a clean
clone of commit `140e05f` with an empty build folder, on a new machine and
with `signoff` 1.6d, in 11,354 s. It gave the same two verdicts, left
`runs/signoff.csv` unchanged and passed every own check, and `make
bist_final` passed on its revision 2 netlist (`runs/r19_rev2_masks.rst`,
section 9).

The frozen check passed all 11 items: no cell added, removed, moved or
resized, the base layers, pins and outline kept, and every shape of Metal5,
TopMetal1, TopMetal2, Via4, TopVia1 and TopVia2 kept (release 1.2: 10
changes on Metal5 and Via4). Equivalence, timing in every mode and corner
(+0.378 ns setup and +0.062 ns hold, as in release 1.1), routing (0 router
violations), DRC with the kit's full deck, LVS, antenna, power and the views
passed, and so did the project's own checks and `make bist_final` on the
working build's netlist of the same joining (the record, section 5, shows
why it equals run Q's). One goal stays open: cells_removed reads 56 against the plan's
46 renamed spares, because sign-off's frozen check lists revision 2's
database through its layout export, which drops the backslash of the 117
escaped names that both databases hold byte for byte; that row of
`signoff/pending` starts with `tool:`, and `make eco_names` stands in. The
release run on run Q's build, `signoff run signoff/trk_rev2.toml --release`,
gave

    SIGNOFF FAIL trk_rev2 (not signed off): 31 passed; failed: goals; not applicable: levels, faults

in 683 s, with frozen (11 of 11), DRC, the record (20 of 20 figures) and the
release draw of mutants (26 of 30 and 17 of 20 by the design's own
testbench) passed. Revision 2 is therefore not signed off: under the
release bars no pending row holds an item open, and the one item that fails
is the check's own count.

Release 1.2 (commit `3a9d137`, run P) was revision 2 routed by the detailed
router on the whole database, which changed 10 shapes of Metal5 and Via4 and
rerouted 44 nets that it was not asked to route; it was handed off without
sign-off (`runs/r18_rev2_eco.rst`).

Release 1.1 adds spare cells for metal-only ECOs: 40 logic groups and two
delay groups (780 cells, 1.02% of the standard-cell area, Specification,
section 10.5), placed by stage `3_3_spares` and held to the plan by the
floorplan check in CI and by `check_final`. The block passed sign-off at its
targets in run N: `make signoff THREADS=8` from a clean checkout of commit
`d038380` with an empty build folder gave, in 8,008 s,

    SIGNOFF PASS trk: 30 passed; not applicable: frozen, levels, faults, record

and the project's own checks of the final layout passed (`check_final`,
`check_views`, `scan_shift_final`, `bist_power`, `current_density`). After
run N had recorded its figures, the release run on the same build,
`signoff run signoff/trk.toml --release`, gave in 730 s

    SIGNOFF PASS trk: 31 passed; not applicable: frozen, levels, faults

Setup and hold are met in every mode and corner with extracted parasitics and
5% OCV (+0.378 ns and +0.062 ns, against +0.216 ns and +0.060 ns in release
1.0.1), DRC is clean with the kit's full deck, and no pin breaks a slew,
capacitance or fanout limit. The spare cells took 0.4 points of utilization
(61.6% to 62.0% final) and add 135 nW of typical leakage. The ECO's second
round now repairs to setup and hold margins and its last round resizes cells
to a setup margin on extracted wires, which won back and passed the margin
that the spare cells first cost (run M, `runs/r17_spare_cells.rst`). The fault
bench's BIST run passed on the final netlist of the working build of commit
`b94f18c` (`make bist_final`), which is byte for byte run N's.

Two points stay open, as in release 1.0.1. Sign-off's BIST power of
109.1 mW is an over-estimate: the kit Liberty's access conditions on the
macros' BIST clock do not name `A_BIST_EN`, and the BIST enables and clock
reach every buffer macro, so each is charged with the accesses of the one
under test (96.1 mW for the block with the counted accesses, derived in the
Specification, section 11.2, from run C of `runs/r13_grid_peak.rst`). The
grid passes its drop and current density at the higher figure. The RTL comparison rests on 20,000 random cycles for 846
of 21,220 compare points.

## Targets and results

The table gives each target of the specification against the figure of the
last run that measured it. Run T is the build with the memory diodes
(Status above, `runs/r21_memory_diodes.rst`): the rows give its database of
release 1.1's sources, and its revision 2 database, whose views are
committed, differs from them only where that record's section 5 lists it.
No release holds run T's figures yet. Run N is `make signoff THREADS=8` from
a clean checkout of commit `d038380` with an empty build folder, release 1.1
(`runs/r17_spare_cells.rst`), and runs A to D are the power and drop runs of
`runs/r13_grid_peak.rst`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Adaptive taps (NTAPS) | planned 4, 3 to 6 | 3 (nearest 32,000 cells) | first synthesis, `runs/r01_first_synthesis.rst` |
| Synthesized cells | about 32,000, at most 64,000 | 49,788 (46,784 logic cells by sign-off's count); 63,048 placed cells with the diodes | run T (size) |
| Scan flops, chains | eight chains, one clock each | 6,303 flops in 8 chains, all shift on the final netlist | run T (`scan_shift_final`) |
| Spare cells | about 1% of the standard-cell area, in groups | 780 cells in 42 groups, 9,725 um2 (1.02%), nearest group at most 298.6 um from a logic cell | run T (`check_final`) |
| Die outline | at most 3,090,000 um2, near 2:1 | 2,454.24 x 1,258.74 um = 3,089,250 um2 (core 2,393.76 x 1,198.26 um) | run T (size) |
| Utilization | 52% at the start, at most 70% | 62.6% final | run T (size) |
| Throughput | 125 MS/s | 125.0 MS/s | run T (bench) |
| Setup, every mode and corner | met | +0.335 ns (slow corner, func and bist) | run T (slack) |
| Hold, every mode and corner | met | +0.021 ns (fast corner, every mode) | run T (slack) |
| Slew, capacitance, fanout | Liberty's limits | met in every mode and corner (28 of 28; diodes count as capacitance, not as fanout) | run T (electrical) |
| Clocks | skew and latency limits | sample_clk latency 1.85 ns, sign-off's clock skew figure 0.54 ns, 33 of 33 items | run T (clocks) |
| Bench, gate-level runs, coverage | every run passes, 90% lines and branches | 9 of 9 runs on RTL and on the synthesized and final netlists; 99.2% lines, 97.6% branches | run T |
| BIST on the final netlist | faults reported | both injected faults reported, 28 passes checked at the pins | `make bist_final` on the netlist of run N, `runs/r17_spare_cells.rst`; not run on run T's netlist |
| Mutants | 85% of 30, 70% of 20 control | 96.7% (29 of 30) and 85% (17 of 20) with the fault bench (run T); 86.7% (26 of 30) and 85% (17 of 20) by the design's own testbench at the release | run T (mutants), release run of 1.1 |
| Equivalence, RTL comparison | proved | pass (846 of 21,220 points on random cycles) | run T (equiv, rtl) |
| Power, sustained workload | sets the grid's load | 111.3 mW (6.83 mW in macros, counted from their accesses), leakage 14.99 uW | run T (power) |
| Power, BIST run | below the functional peak | 109.9 mW in sign-off (16.48 mW in macros, which charges every buffer macro with the one under test); 96.1 mW with the macros counted (run C), below the workload; the sign-off figure is kept as an over-estimate | run T (`bist_power`), `runs/r13_grid_peak.rst` |
| Static IR drop | 1.6% at the run's power | 0.43% (5.17 mV) workload, 0.44% (5.23 mV) BIST | run T (ir, `bist_power`) |
| Current density | 70% of the LEF limit at 1.25 times the run's power | 52.0% worst for the workload and 43.9% for BIST (VSS, Metal1 cell pin), 47.2% on the grid (VSS, Metal1 rail); cut limits per via (SG13G2 Process Specification, section 2.15) | run T (`current_density`) |
| DRC | clean, no waiver | 0 markers (full deck) | run T (drc) |
| LVS, antennas, routing | clean | pass (0 router violations, 3.66 m of wire) | run T |
| Antenna ratios on the GDS, macros' metal and gates included | technology LEF's 200 (Ant.b) | 0 gates over the limit on either final GDS | run T (`antenna_gds`, `antenna_gds_rev2`) |
| Hand-off views | equal to the rebuilt ones | LEF and slow and fast Liberty equal (rebuilt), pins, taps and port timing within 10 ps or 2% | run T (rebuilt, `check_views`, `check_views_rev2`) |

Timing is flat: the block is one level, so sign-off's timing is the whole design's.

### RTL freeze

RTL freeze is declared at commit `0e4ed58`, the last commit that changed
`rtl/`. No run since then called for an RTL change. The testbench gained the
fault bench and the busy run after the freeze; the design did not change.

## Releases

Each release is built by `make signoff` from a clean checkout of its commit,
and the views committed at that commit come from the same database. No tag marks them, so this
section is their record.

| Release | Commit | Run | Sign-off | Release bars |
|---|---|---|---|---|
| 1.2.1 (revision 2) | `0a8abcb` | run Q | SIGNOFF OPEN (goals: cells_removed, a `tool:` row) | SIGNOFF FAIL on goals (cells_removed, the `tool:` row) |
| 1.2 (revision 2) | `3a9d137` | run P | SIGNOFF OPEN (frozen, goals) | SIGNOFF FAIL on frozen and goals |
| 1.1 | `d038380` | run N | SIGNOFF PASS | SIGNOFF PASS |
| 1.0.1 | `86845be` | run L | SIGNOFF PASS | SIGNOFF PASS |
| 1.0 | `0a9b63a` | run K | SIGNOFF PASS | SIGNOFF FAIL on mutants |

### 1.2.1

Release 1.2.1 is revision 2 routed again with the masks above Metal4 held,
commit `0a8abcb`, the commit that run Q built and checked; the later commits
change documents, run records and `runs/signoff.csv` (written by run Q's
`--record`) only. Its function, RTL and bench patches and release 1.1's
database are release 1.2's. What changed is the ECO stage
(`flow/eco_rev2.sh`): a scratch route from the DEF with every other net held
as special wires and patches, 33 nets of release 1.1 freed and routed again
with the 100 changed ones, no net with shapes on Via4 or above loaded (the
ID select's inverse feeds `hrdata[1]`, the new flops' reset comes from
another copy of `hresetn`), an antenna pass on Metal2 and Metal3, and the
final database encoded from the spliced DEF. The goals count what the plan
changes: 46 renamed spares, 145 nets. Run Q gave SIGNOFF PASS for release
1.1 and SIGNOFF OPEN for revision 2, with every frozen item passed and one
goal open under a `tool:` row, and the release run SIGNOFF FAIL on that goal alone (Status above,
`runs/r19_rev2_masks.rst`). It used 46 spare cells (3 flop, 3 mux2, 7 nor2,
5 aoi21, 10 nand2, 6 oai21, 11 inv, 1 tie) in groups g28, g29, g32, g33, g38
and g39, and leaves 734. Against the targets table (run N), its sign-off
figures differ in these: 6,306 scan flops (chain 6 has 141), 49,543 cells in
the synthesis of the patched RTL, 3.606 m of wire, power 110.48 mW, hold
+0.062 ns (0.061911), and the shift mode's setup slack (+5.437 ns against
+6.122 ns); the comparison by mode and corner is in the record, section 7.

The views are built by `make rev2_views` into `build/rev2/flow/views/`, and
the abstract and both timing models committed in `views/` at `0a8abcb` equal
run Q's (sign-off's rebuilt check); `views/` now holds run T's (Status). The abstract equals release 1.2's; the timing
models differ in the AHB-Lite arcs that the new routes changed. The sizes
below are run Q's.

| View | File | Size (bytes) |
|---|---|---|
| Layout | `trk.gds` | 72,569,192 |
| Abstract | `trk.lef` (also `views/trk.lef`) | 120,598 |
| Timing model, slow corner | `trk_slow.lib` (also `views/`) | 417,576 |
| Timing model, fast corner | `trk_fast.lib` (also `views/`) | 417,582 |
| Netlist | `trk.v` | 15,438,054 |
| Netlist with supply pins | `trk_pg.v` | 19,537,438 |
| Parasitics, slow corner | `trk_slow.spef` | 58,462,867 |
| Parasitics, fast corner | `trk_fast.spef` | 58,710,532 |
| Constraints by mode | `trk_func.sdc`, `trk_shift.sdc`, `trk_bist.sdc` | 240,033, 239,591, 239,963 |
| Constraints of the timing models | `trk_model.sdc` | 197,617 |

### 1.2

Release 1.2 is revision 2, commit `3a9d137`, the commit that run P built and
checked; the later commits change documents, run records, the pending rows'
text and report scripts only. It keeps release 1.1's RTL, tests, flow scripts
and database, and adds IRQ_TEST and the new ID (Interface, sections 4, 6.1
and 8) as a metal-only ECO: the patches in `eco/rev2/`, the stage
`flow/eco_rev2.tcl` on release 1.1's final database, and the configuration
`signoff/trk_rev2.toml` with its `[frozen]` table and goals. `make signoff`
builds both releases and signs off both configurations. Run P gave
SIGNOFF PASS for release 1.1 and SIGNOFF OPEN for revision 2, and the release
run SIGNOFF FAIL on frozen and goals (Status above). It is handed off
without sign-off, with those items open in `signoff/pending`: 10 changed
shapes on Metal5 and on Via4, the renamed spares counted as added and
removed cells (46 and 55), and 144 nets rerouted against 100. It used 46
spare cells (3 flop, 3 mux2, 8 nor2, 5 aoi21, 10 nand2, 5 oai21, 11 inv, 1
tie) in groups g28, g29, g32, g33, g35, g38 and g39, and leaves 734. Against
the targets table (run N), revision 2's sign-off figures differ in these:
6,306 scan flops (chain 6 has 141), 49,543 cells in the synthesis of the
patched RTL that equivalence compares with, 99.4% lines and 98.8% branches
covered by revision 2's bench, 3.606 m of wire, and the shift mode's setup
slack (+5.532 ns against +6.122 ns). Setup and hold in the other modes,
power, drop, current density, utilization and DRC are as in the table; the
comparison by mode and corner is in `runs/r18_rev2_eco.rst`, section 7.

Release 1.2's views were built by `make rev2_views` from run P's database,
and its abstract and timing models are in `views/` of commit `3a9d137`;
`views/` now holds release 1.2.1's. The sizes below are run P's.

| View | File | Size (bytes) |
|---|---|---|
| Layout | `trk.gds` | 72,534,360 |
| Abstract | `trk.lef` (also `views/trk.lef`) | 120,598 |
| Timing model, slow corner | `trk_slow.lib` (also `views/`) | 417,575 |
| Timing model, fast corner | `trk_fast.lib` (also `views/`) | 417,583 |
| Netlist | `trk.v` | 15,438,098 |
| Netlist with supply pins | `trk_pg.v` | 19,537,488 |
| Parasitics, slow corner | `trk_slow.spef` | 58,438,573 |
| Parasitics, fast corner | `trk_fast.spef` | 58,686,057 |
| Constraints by mode | `trk_func.sdc`, `trk_shift.sdc`, `trk_bist.sdc` | 240,225, 239,783, 240,155 |
| Constraints of the timing models | `trk_model.sdc` | 197,809 |

### 1.1

Release 1.1 is commit `d038380`, the commit that run N built and checked. The
later commits change documents, the picture and `runs/signoff.csv` only. It
keeps the RTL and the floorplan of release 1.0.1 and adds the spare cells of
the Specification, section 10.5, through stage `3_3_spares`
(`flow/spares.tcl`), the spare checks of `scripts/check_floorplan.tcl` with
their failing case (`tests/cases/spare_faults.tcl`), the list of every spare
cell in `build/flow/results/6_final_spares.txt`, the ECO's margin round and
the last round's resizing, and the metal-only ECO procedure of the
integration notes, section 8. Run N, `make signoff THREADS=8` from a clean
checkout with an empty build folder, gave in 8,008 s

    SIGNOFF PASS trk: 30 passed; not applicable: frozen, levels, faults, record

and the project's own checks passed. After run N had recorded its figures,
`signoff run signoff/trk.toml --release` on the same build gave in 730 s

    SIGNOFF PASS trk: 31 passed; not applicable: frozen, levels, faults

The design's own testbench caught 26 of 30 mutants (86.7%) and 17 of 20 in
control logic, as at release 1.0.1. The views committed at `d038380` are run
N's: the abstract and both timing models equal the files that run N rebuilt.
Their sizes and those of the other views of run N are below. The views now
committed in `views/` are revision 2's from run T (Status), and `make views`
rebuilds release 1.1's sources into `build/flow/views`, with the memory
diodes; the views of release 1.1 itself are those of `d038380`.

| View | File | Size (bytes) |
|---|---|---|
| Layout | `trk.gds` | 72,471,218 |
| Abstract | `trk.lef` (also `views/trk.lef`) | 120,598 |
| Timing model, slow corner | `trk_slow.lib` (also `views/`) | 417,575 |
| Timing model, fast corner | `trk_fast.lib` (also `views/`) | 417,583 |
| Netlist | `trk.v` | 15,436,041 |
| Netlist with supply pins | `trk_pg.v` | 19,535,485 |
| Parasitics, slow corner | `trk_slow.spef` | 58,364,739 |
| Parasitics, fast corner | `trk_fast.spef` | 58,612,051 |
| Constraints by mode | `trk_func.sdc`, `trk_shift.sdc`, `trk_bist.sdc` | 242,085, 241,643, 242,015 |
| Constraints of the timing models | `trk_model.sdc` | 199,669 |

Release 1.0.1 is still built by a clean checkout of commit `86845be`, whose
`views/` hold its own timing models.

### 1.0.1

Release 1.0.1 is commit `86845be`, the commit that run L built and checked.
The later commits change documents and run records only. It keeps the design
and the layout of release 1.0 and adds the busy run to the testbench, the
handshake lengths of BIST_BUSY (Interface, section 4.1), the BIST hold
interval as the design holds it, checked at every macro by the fault bench
(Specification, section 8), the over-estimate of sign-off's BIST power in
place of a pending row, and a shorter CI (`runs/r16_release_1_0_1.rst`). Run
L, `make signoff THREADS=8` from a clean checkout with an empty build folder,
gave

    SIGNOFF PASS trk: 29 passed; not applicable: lock, frozen, levels, faults, record

and the project's own checks passed. After run L had recorded its figures,
`signoff run signoff/trk.toml --release` on the same build, from a checkout
with the locked limits beside it, gave in 692 s

    SIGNOFF PASS trk: 31 passed; not applicable: frozen, levels, faults

At a release only the design's own testbench counts for the mutant score, and
the release draw sets aside, by rule, mutants that change only a RAM's idle
pins and draws others in their place. The testbench caught 26 of 30 (86.7%,
bar 85%) and 17 of 20 in control logic, where release 1.0 caught 25 of 30.
The busy run catches the closing state of both BIST request handshakes at the
ports (`runs/r05_mutants.rst`). The lock check of run L had nothing to compare
in its checkout, which had no locked limits beside it, and passed in the
release run.

The views are those of release 1.0, rebuilt by run L. The abstract and the
timing models equal the committed files (sign-off's rebuilt check), and every
view has the size that the 1.0 table below gives. A second build of the same
flow on the same machine, from commit `ae787dd`, gave the same netlists and
constraints byte for byte, a GDS that KLayout's layout comparison finds equal,
and SPEF files that differ only in their date line.

### 1.0

Release 1.0 is commit `0a9b63a`, the commit that run K built and checked. The
later commits up to `2e064eb` change documents, run records and
`runs/signoff.csv` only. After run K had recorded its figures, `signoff run signoff/trk.toml
--release` on the same clean build gave

    SIGNOFF FAIL trk (not signed off): 30 passed; failed: mutants; not applicable: frozen, levels, faults

An earlier release run, started before run K's record was written, also
failed its record check against run H's row; the run above supersedes it.
The release bars hold the block back on one item: the mutant score
of the design's own testbench, 25 of 30 (83.3%) against 85%. Every other
check, DRC with the kit's deck and the views' rebuilt check included, passed.
The block is released as 1.0 from this database, signed off at its targets by
run K, and not signed off for release on that one bar (`runs/r05_mutants.rst`).

The views are built by `make views` into `build/flow/views/`. The abstract and
the timing models are committed in `views/`; the rest are rebuilt and never
committed. The sizes below are those of run K.

| View | File | Size (bytes) |
|---|---|---|
| Layout | `trk.gds` | 71,916,122 |
| Abstract | `trk.lef` (also `views/trk.lef`) | 120,598 |
| Timing model, slow corner | `trk_slow.lib` (also `views/`) | 417,572 |
| Timing model, fast corner | `trk_fast.lib` (also `views/`) | 417,582 |
| Netlist | `trk.v` | 15,375,515 |
| Netlist with supply pins | `trk_pg.v` | 19,470,669 |
| Parasitics, slow corner | `trk_slow.spef` | 57,874,980 |
| Parasitics, fast corner | `trk_fast.spef` | 58,120,375 |
| Constraints by mode | `trk_func.sdc`, `trk_shift.sdc`, `trk_bist.sdc` | 245,813, 245,387, 245,743 |
| Constraints of the timing models | `trk_model.sdc` | 203,397 |

`doc/integration.rst` gives the pins, supplies, clocks, resets, port budgets,
scan and BIST protocols and power by mode for this database.

## Use

The tools the project needs are installed on the machine: the `signoff` command
(the project's sign-off), OpenROAD-flow-scripts in `$FLOW_HOME` with the
`ihp-sg13g2` kit in `$PDK_ROOT`, OpenROAD, Yosys, KLayout with the kit's DRC
deck, Verilator and Icarus Verilog.

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off checks of the lock, design, bench, coverage and mutants
(with the fault bench, `tb/trk_fault_tb.sv`), the fault bench's failing cases
(`make bist_cases`), the four-state reset check (`scripts/xcheck.sh`) and its
failing case, the flow through placement with the floorplan check
(`scripts/check_floorplan.tcl`) and its failing case, `signoff run --early` on
the placed database, sign-off's crossings and structure checks on the placed
netlist, and the scan shift simulation through all eight chains
(`scripts/scan_shift.sh`) with its failing case, and the failing case of the
GDS antenna check (`make antenna_gds_case`). From a clean clone with an
empty HOME and an empty build folder, on an otherwise idle machine, it took
946 s at commit `ae787dd`: 4.1 minutes for the sign-off checks (mutants 247 s),
1.5 for `bist_cases`, 8.8 for synthesis through placement and the checks on the
placed database, and 1.4 for the scan shift. At commit `2e064eb` it took 1,558 s,
of which 11.5 minutes went to gcc at `-Os` on one 19 MB C++ file of the
`bist_cases` bench, now compiled at `-O0` in split files. With the busy run
and two more failing cases it took 996 s at commit `d804625`.

`make ci` also applies the revision 2 patches (`make rev2_source`) and runs
the sign-off checks of the lock, design and bench of
`signoff/trk_rev2.toml` on the patched RTL. With them it took 1,169 s at
commit `32e5764`, from a clean clone with an empty HOME and build folder,
while one BIST simulation shared the machine.

    make signoff

builds the block to GDS: synthesis, floorplan, global placement, scan
stitching, the spare cells (`flow/spares.tcl`), legal placement, clock tree,
global routing with an antenna diode at every memory input and at every gate
that a memory drives (`flow/macro_diodes.tcl`, Specification, section 10.7),
detailed routing, the routed ECO in three rounds on extracted
wires (a repair, a repair to setup and hold margins of 0.26 ns and 0.085 ns,
and a last round that buffers drivers near their slew or capacitance limit
and resizes cells to the setup margin without adding a net), the repeater
stage (`flow/eco_repeaters.tcl`: a repeater beside the far loads of each
net with a load pin above 90% of its slew limit, and a diode on each net
within 10% of its antenna limit), the DRC
repair stage (`flow/drc_repair.sh`: the kit's deck
on the routing layers, notch jogs squared off, other markers' nets routed
again, and checked again), the final database with its GDS, and the hand-off
views. It then runs the full `signoff run signoff/trk.toml --record` and the
project's own checks of the final layout: `check_final` (outline,
utilization, macro places and orientation, keep-outs, pin sides, scan chains,
spare cells, and the list of every spare cell in
`build/flow/results/6_final_spares.txt`),
`check_views` (the abstract's pins and taps and the timing models against the
layout's own timing), `scan_shift_final`, `bist_power` (the BIST run's power
and static drop) and `current_density` (`scripts/current_density.py`, every
grid segment and via of both runs' currents against the technology LEF's DC
limits at 1.25 times the run's power) and `antenna_gds`
(`scripts/antenna_gds.py`: the kit's antenna deck on the whole GDS with the
macros' metal and gates, a diffusion counting on a layer only where that
layer joins it, against Ant.b's 200). It then builds revision 2 from that
database (`make rev2_source rev2_synth rev2_final rev2_views`: the patched
sources, their synthesis for equivalence, the ECO stage `flow/eco_rev2.sh`
with its GDS, extraction and timing, and the views; the stage joins the
spares, cuts the ID select's lost branch from its wiring, routes the changed
and freed nets in rounds with every other net held, routes nets over the
antenna ratio again on Metal2 and Metal3, and splices the wiring back) and runs `signoff run signoff/trk_rev2.toml
--record` with the same own checks on the ECO's database
(`check_final_rev2`, `check_views_rev2`, `scan_shift_final_rev2`,
`bist_power_rev2`, `current_density_rev2`), `eco_paths`, the slack of every
path that the ECO made or rewired, and `eco_names` (`scripts/eco_names.py`:
every instance's name, master, place and orientation of both databases as
odb returns them, equal but for the renamed spares) with its failing case
`eco_names_fault`, and `antenna_gds_rev2`. Run Q's `make signoff`, with release 1.1's stages up to
date, took 106 minutes: 16 in the ECO stage, and 32 to 34 in each
sign-off run, which ends with its drc check. Run P, with both releases, took 209
minutes on eight threads (run N, release 1.1 alone, 133 minutes), with
detailed routing (30 minutes), the three ECO rounds of release 1.1 (53
minutes) and the drc check of each sign-off run (35 and 34 minutes) the
longest steps. After it, `make eco_compare` writes the table of worst slack by mode
and corner and of the layout, power and frozen figures of both sign-off
runs (`scripts/eco_compare.py`, into `build/rev2/flow/reports/`);
`ECO_COMPARE_PREVIOUS=REPORT` adds a column of an earlier run's figures
where they differ.

Other targets: `make synth`, `make place`, `make cts`, `make global_route`,
`make route`, `make eco`, `make drc_repair`, `make final`, `make views`,
`make views_commit` (copies revision 2's rebuilt abstract and timing models
into `views/`), `make picture`, `make bist_final` (the fault bench's bist run
on revision 2's final netlist with revision 2's bench; release 1.1's with
`BIST_NETLIST=build/flow/results/6_final.v BENCH_SOURCE=.`), `make layer_rc LAYER_RC_SOURCE=...` (fits the flow's wire RC by
layer to the final layout's extraction) and the failing cases
`make check_views_case`, `make current_density_case`, `make antenna_gds_case`. `FLOW` and `THREADS` on
make's command line move the build folder (default `build/flow`) and the
thread count (default 8). `build/` holds every result and can be deleted at
any time.

## Contents

| Path | Contents |
|---|---|
| `rtl/` | Verilog of the block, one module per file, with wrappers for macros, clock gates and synchronizers |
| `model/` | Bit-exact reference model of the sample path and the store |
| `tb/` | Self-checking top-level testbench, the fault bench, the four-state reset bench and the scan bench |
| `constraints/` | SDC by mode (`func`, `shift`, `bist`) and the flow's own SDC |
| `flow/` | ORFS synthesis settings and the project's OpenROAD stages |
| `scripts/` | The project's own checks, the DRC marker reader and the layout picture |
| `signoff/` | Sign-off configuration, locked limits and the BIST power run |
| `views/` | Abstract (LEF) and slow and fast timing models (Liberty) of revision 2's database with the memory diodes (run T), generated by `make rev2_views` and copied by `make views_commit` |
| `eco/rev2/` | RTL and bench patches of revision 2, applied by `make rev2_source` to a copy in `build/rev2/src` |
| `doc/` | Specification, interface, integration notes and design review |
| `runs/` | Table of runs and a record of each run that decided something |
| `tests/cases/` | Inputs that the project's own checks must fail on |
