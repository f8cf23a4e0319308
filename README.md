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

![Placed layout, coloured by unit](doc/layout_placed.png)

The picture is the placed database of commit `0e4ed58` (`make picture`): SRAM rows
of the delay buffer on the west half of the south and north edges, the coefficient
store on the spine, the delay buffer logic (blue) at the west, the equalizer's tap
slices (green) on both faces of the spine, the correlator (orange) and the store
sequencer (purple) along the spine.

## Status

The block is not signed off. The RTL, the testbench, the constraints and the flow
through detailed placement are in, and placed setup timing meets the milestone
bar. The clock tree and global routing stages exist and were run once on an
earlier netlist (`runs/r04_clock_tree_global_route.rst`): timing met after the
clock tree, and global routing had no overflow but missed setup by 1.9 ns where
nets and clock trunks detour around the coefficient-store row, so detailed
routing was not started. Detailed routing, GDS, power, IR drop, current density,
DRC, LVS and the full sign-off run have not been run, and RTL freeze has not
been declared. Misses of the checks that CI runs stand in `signoff/pending`.

## Targets and results

The table gives each target of the specification against the last measured
figure, with the run that produced it.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Adaptive taps (NTAPS) | planned 4, 3 to 6 | 3 (nearest 32,000 cells) | first synthesis, `runs/r01_first_synthesis.rst` |
| Synthesized cells | about 32,000, at most 64,000 | 46,810 without ABC buffers | `make synth` at `0e4ed58` |
| Scan flops, chains | eight chains, one clock each | 6,303 flops in 8 chains, all shift | `make scan_shift` at `0e4ed58` |
| Starting utilization | 52% | 52.8% (58.6% placed) | `make check_floorplan` at `0e4ed58` |
| Core outline | near 2:1, long side east-west | 2,393.76 x 1,198.26 um | `make place` at `0e4ed58` |
| Throughput | 125 MS/s | 125.0 MS/s (`FIGURE throughput_msps`) | `signoff --only bench` at `0e4ed58` |
| Setup, sample_clk, slow corner, placed | WNS within -0.40 ns at placement | -0.043 ns (6 endpoints) | `make place` at `0e4ed58`, `runs/r06_placement_timing.rst` |
| Setup, hclk and tck, slow corner, placed | met | +1.37 ns and +4.08 ns | `make place` at `0e4ed58` |
| Hold, fast corner | met after the clock tree | -0.27 ns before the tree (ideal clocks) | `make place` at `0e4ed58` |
| Bench, coverage | every run passes, 90% lines and branches | 8 of 8 runs pass, coverage passes | `signoff --only bench,coverage` at `0e4ed58` |
| Mutants | 85% of 30, 70% of 20 control | 83.3% (25 of 30) and 80% (16 of 20) | `signoff --only mutants` at `0e4ed58`, `runs/r05_mutants.rst` |
| Static IR drop | 1.6% at the workload's power | not run | |
| Current density | 56% of the LEF limit at the workload's power | not run | |
| DRC, LVS, antennas | clean | not run | |

Timing is flat: the block is one level, so sign-off's timing is the whole design's.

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
failing case. A clean-clone run takes about 9 minutes. Other
targets: `make synth`, `make floorplan`, `make place`, `make cts`,
`make global_route`, `make picture`. `FLOW` and `THREADS` on make's command
line move the build folder (default `build/flow`) and the thread count (default 8).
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
