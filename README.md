# Mangosteen-TRK

Mangosteen-TRK is the tracking correlator of a gateway's tracking receiver. It
equalizes the feed's higher-order-mode channel (TE21 or TE01) with a complex FIR
whose taps adapt by sign-error LMS, correlates the result against the sum signal
that the demodulator rebuilds, and reports the complex pointing error. A 4,096-sample
delay buffer in ten SRAM macros aligns the two streams by a tag on each sum sample,
and 256 tap sets live in a coefficient store of four SRAM macros. The channelizer's
192-bit bus crosses the block through two registers. Software reaches it over
AHB-Lite, test over full scan and an IEEE 1149.1 TAP that also starts memory BIST.

The block is one flat level, `trk`, in IHP SG13G2 at 125 MHz.

![Final layout, coloured by unit](doc/layout_final.png)

The picture is the final database (`6_final.odb`) of run H (commits
`e939dc2` and `f446eab`, `scripts/layout_picture.py`). The delay buffer's ten
SRAMs stand on the west half of the south and north edges. Store macros 0 and
1 form a row at mid-height that faces south, split by a 100 um channel, and
macros 2 and 3 sit on the south and north edges at the east. The delay buffer
logic (blue) is at the west, the equalizer (green) fills the south band and
the north-east corner, the correlator (orange) lies in the north band, with
the AHB-Lite slave and TAP (olive) at the north edge and the store sequencer
(purple) along the macros.

## Status

The block is not signed off. `make signoff` has run from a clean checkout
(run G, commit `de74115`, `runs/r11_clean_signoff.rst`): every stage from
synthesis to GDS, the full `signoff run signoff/trk.toml --record` and the
project's own checks of the final layout. The routed ECO was then made to
buffer the nets that extracted timing shows over a limit and to run twice
(commit `f446eab`), and run H (`runs/r12_routed_eco.rst`) ran it and the full
sign-off on run G's routed database. Run I, `make signoff` from a clean
checkout of commit `e939dc2` with that flow, rebuilt the block and gave the
same figures as run H in every check (`runs/r12_routed_eco.rst`, section 4).

Run H ended in SIGNOFF FAIL on drc alone, with electrical and mutants open:
setup and hold are met in every mode and corner (+0.032 ns and +0.059 ns), and
lock, design, bench, coverage, gatesim, equivalence, the RTL comparison,
structure, crossings, placement, macros, grid, routing, antennas, power, IR
drop, LVS, clocks and constraints pass. Three items remain, each in
`signoff/pending` with its figure and cause: one Metal2 spacing marker (M2.b,
a via stack of one net that the router passed), one fanout buffer's output
over the 300 fF capacitance limit (377.7 fF at the slow corner), and the
mutant score of 25 of 30 against 26. The drc row was added after run H, so
the run's own verdict line is FAIL; a run of drc, electrical, slack and mutants
on the same database with the row ended with all three open and slack passed. RTL freeze is declared at commit
`0e4ed58` (see below).

## Targets and results

The table gives each target of the specification against the last measured
figure, with the run that produced it. Run H is the full `signoff run
signoff/trk.toml --record` on the final database of run H
(`runs/r12_routed_eco.rst`); run I, `make signoff` from a clean checkout
of commit `e939dc2`, reproduced every one of its figures. Run G is `make
signoff` from a clean checkout at commit `de74115`
(`runs/r11_clean_signoff.rst`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Adaptive taps (NTAPS) | planned 4, 3 to 6 | 3 (nearest 32,000 cells) | first synthesis, `runs/r01_first_synthesis.rst` |
| Synthesized cells | about 32,000, at most 64,000 | 46,810 without ABC buffers (49,788 with them, 46,784 logic cells by sign-off's count) | `make synth` at `0e4ed58`; run H (size) |
| Scan flops, chains | eight chains, one clock each | 6,303 flops in 8 chains, all shift on the final netlist | `make scan_shift_final`, run H |
| Core outline | near 2:1, long side east-west | 2,393.76 x 1,198.26 um core, die 2,454.24 x 1,258.74 um (3.089 mm2) | run H |
| Utilization | 52% at the start, at most 70% | 52.8% at synthesis, 61.6% final | `make check_final`, run H |
| Throughput | 125 MS/s | 125.0 MS/s (`FIGURE throughput_msps`) | run H (bench) |
| Setup, every mode and corner | met | met: +0.032 ns at the slow corner (func, bist) | run H (slack) |
| Hold, every mode and corner | met | met: +0.059 ns at the fast corner (func, shift) | run H (slack) |
| Slew and capacitance | Liberty's limits | slew met; 1 pin over the capacitance limit in every mode (fanout10560/X, 377.7 fF against 300 fF at the slow corner), open | run H (electrical) |
| Bench, gate-level runs, coverage | every run passes, 90% lines and branches | 8 of 8 runs on RTL, synthesized and final netlists from four starts; 99.0% lines, 97.4% branches | run H |
| Mutants | 85% of 30, 70% of 20 control | 83.3% (25 of 30) and 80% (16 of 20), open | run H |
| Equivalence, RTL comparison | proved | pass (846 of 21,220 points on random cycles) | run H |
| Power, sustained workload | sets the grid's load | 110.4 mW (6.82 mW in macros, counted from their accesses; 105.4 mW with the analysis alone) | final database of 7d9a669, runs/r13_grid_peak.rst, run B (power, with `power.macro_mw`) |
| Power, BIST run | below the functional peak | 109.1 mW in sign-off (16.48 mW in macros, which charges every buffer macro with the one under test); 96.1 mW with the macros counted, 99.8 mW while a store macro is under test; the excess stands in `signoff/pending` | `make bist_power`, final database of 7d9a669, runs/r13_grid_peak.rst, run C |
| Static IR drop | 1.6% at the run's power | 0.45% workload, 0.46% BIST, 0.49% with every store macro at its BIST power | final database of 7d9a669, runs/r13_grid_peak.rst, runs B, C and D (ir) |
| Current density | 70% of the LEF limit at 1.25 times the run's power | 51.7% (VDD, Metal1 cell pin) workload, 46.9% (VDD, Metal1 cell pin) BIST, 61.4% (VSS, Metal1 grid) with every store macro at its BIST power; cut limits per via, as the SG13G2 Process Specification, section 2.15, gives them | `make current_density`, final database of 7d9a669, runs/r13_grid_peak.rst, runs B, C and D |
| DRC | clean | 1 marker (M2.b, Metal2 space 0.205 um against 0.21 um), open | run H (drc) |
| LVS, antennas, routing | clean | pass (0 router violations, 3.61 m of wire) | run H |

Timing is flat: the block is one level, so sign-off's timing is the whole design's.

### RTL freeze

RTL freeze is declared at commit `0e4ed58`, the last commit that changed
`rtl/`. The runs since then (placement, clock tree, routing, the ECO and the
full sign-off) called for no RTL change. From now on an RTL change needs a
reason from a report, a review or a failing test.

## Use

The tools the project needs are installed on the machine: the `signoff` command
(the project's sign-off), OpenROAD-flow-scripts in `$FLOW_HOME` with the
`ihp-sg13g2` kit in `$PDK_ROOT`, OpenROAD, Yosys, Verilator and Icarus Verilog.

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off checks of the lock, design, bench, coverage and mutants, the
four-state reset check (`scripts/xcheck.sh`) and its failing case, the flow
through placement with the floorplan check (`scripts/check_floorplan.tcl`) and
its failing case, `signoff run --early` on the placed database, sign-off's
crossings and structure checks on the placed netlist, and the scan
shift simulation through all eight chains (`scripts/scan_shift.sh`) with its
failing case. A clean-clone run takes about 15 minutes.

    make signoff

builds the block to GDS (synthesis, floorplan, placement, clock tree, global
and detailed routing, the routed ECO in two rounds and the final database
with its GDS),
runs the full `signoff run signoff/trk.toml`, and then the project's own
checks of the final layout: `check_final` (outline, utilization, macro places
and orientation, keep-outs, pin sides, scan chains), `scan_shift_final`,
`bist_power` (the BIST run's power and static drop on the final database
beside the workload's) and `current_density` (`scripts/current_density.py`,
every grid segment and via of the ir checks' currents in the workload's and
the BIST run's sign-off against the technology LEF's DC limits at 1.25 times
the run's power, with its failing cases in `make current_density_case`). `make signoff` records the run's figures in `runs/signoff.csv`
with `--record`. From a clean checkout on eight threads, run G took 99
minutes: 60 for the flow (31 of them in detailed routing) and 33 for the
sign-off run, of which drc took 32. Run I, with the two ECO rounds, took 107
minutes.
`make layer_rc LAYER_RC_SOURCE=...` fits the flow's wire RC by layer to the
final layout's extraction (`scripts/fit_layer_rc.py`, which writes
`flow/layer_rc.tcl`). Other targets: `make synth`,
`make place`, `make cts`, `make global_route`, `make route`, `make eco`,
`make final`, `make picture`. `FLOW` and `THREADS` on make's command line move
the build folder (default `build/flow`) and the thread count (default 8).
`build/` holds every result and can be deleted at any time.

## Contents

| Path | Contents |
|---|---|
| `rtl/` | Verilog of the block, one module per file, with wrappers for macros, clock gates and synchronizers |
| `model/` | Bit-exact reference model of the sample path and the store |
| `tb/` | Self-checking top-level testbench and the four-state reset bench |
| `constraints/` | SDC by mode (`func`, `shift`, `bist`) and the flow's own SDC |
| `flow/` | ORFS synthesis settings and the project's OpenROAD stages |
| `scripts/` | The project's own checks and the layout picture |
| `signoff/` | Sign-off configuration, locked limits and the pending list |
| `doc/` | Specification, interface, integration notes and design review |
| `runs/` | Table of runs and a record of each run that decided something |
| `tests/cases/` | Inputs that the project's own checks must fail on |
