r09 First full sign-off
=======================

The block was built from commit 254487b to GDS with eight threads and the
whole sign-off was run on the final database (``signoff run signoff/trk.toml
-j 12``). This is run F of the README.

1. Back end
-----------

Detailed routing with the Metal4 blockages and the TopMetal1 tracks of r08
converged to no violation in eight iterations (14,952 after the first).
Three antenna rounds added diodes for 64, 8 and 1 nets, each followed by
detailed routing that again ended with no violation, and the stage ended with
no antenna violation in 1,496 s. The routed ECO read parasitics extracted with the kit's rules, 12%
up for the slow corner and 12% down for the fast one, as sign-off uses them.
It split the roots of the hclk tree (32 loads) and the tck tree (16 loads)
to meet the fanout limit of 8, repaired 102 nets for slew and capacitance,
resized 37 cells for setup and added 23 hold buffers, then routed 611 nets
again in 683 s. The final stage wrote the database, DEF, netlist and GDS in
66 s.

The table gives timing at the stages of the run, slow corner for setup and
fast corner for hold, with the flow's parasitics.

============================ =============== ============== ============
Stage                        Setup WNS (ns)  Failing        Hold WNS (ns)
============================ =============== ============== ============
Clock tree                   -0.154          9              +0.043
Global route                 -0.696          227            -0.187
Routed, extracted            -2.763          247            -0.047
After the ECO, extracted     -1.025          72             +0.025
============================ =============== ============== ============

2. Sign-off
-----------

Every check ran. The following lines are from the run.

::

    PASS  routing      6 of 6 items passed, 338 s
    PASS  power        5 of 5 items passed, 361 s
    PASS  ir           2 of 2 items passed, 471 s
    PASS  lvs          11 of 11 items passed, 578 s
    FAIL  slack        61 of 63 items passed, 195 s
            fail setup/func/slow_1p08V_125C: -1.0393 ns (at least 0), u_coef_store/tap_load$_DFFE_PN0P_/Q to u_correlator/pending_q[3]$_DFFE_PN0P_/D; 60 of 13438 endpoints miss, by 26.08 ns in all
    FAIL  electrical   16 of 28 items passed, 193 s
            fail slew/func/slow_1p08V_125C: 71 pins over; worst u_coef_store/fanout6128/A 3.846 ns (at most 2.507), ANTENNA_62/A 3.846 ns (at most 2.507)
            fail capacitance/func/slow_1p08V_125C: 31 pins over; worst fanout10529/X 596.1 fF (at most 300), u_passthrough/east_stage[3]$_DFF_P_/Q 375.6 fF (at most 300)

The run took 31 minutes, most of it in the DRC deck's extra rules (1,884 s for
drc, which passed). It ended in ``SIGNOFF FAIL trk (not signed off): 26 passed;
failed: slack, electrical, record; open: mutants``. The record failed because
runs/signoff.csv had no row yet. A second run of every check but drc, lvs and
rtl with ``--record`` wrote the file and, with the new rows of
signoff/pending, ended in ``SIGNOFF PARTIAL``, with mutants, slack and
electrical open.

Hold is met at every corner in every mode (+0.004 ns worst). The static drop at the workload's
power is 0.43% of the supply (5.2 mV), against the limit of 1.6%. The BIST
run on the same database (``make bist_power``) gives 109.2 mW, 16.5 mW of it
in the macros. It is near the workload's power because the bench runs BIST in
mid-traffic, so the pass-through bus and the mode input keep switching.

3. Causes of the misses
-----------------------

The worst setup paths carry the store sequencer's tap_load from the south
band to the correlator in the north band. The net runs through three
sg13g2_buf_1 fanout buffers on nets of 210 to 230 fF, which take 2.8 ns of
the cycle. The slew and capacitance misses lie on the same kind of long net
across the store row. The ECO's repair_design found them but inserted and
resized nothing on its second pass, and its setup repair resized 37 cells and
inserted no buffer. A second ECO round, with only unchanged cells locked
around legalization, gave the same repair figures and was stopped. The next
step is to buffer these nets with strong cells at global route, or to hold
the correlator's control inputs near the store row.

4. Not run or open
------------------

The mutant score stays at 25 of 30 (r05). The current-density check of the
run's grid currents at 1.25 times the workload's power passes, with 52.5% of
the limit at worst (VSS, Metal1 cell pins) and 36.7% on the grid's own
Metal1 rails. The BIST run's power exceeds the workload's by 3.4%, so the
plan's statement that BIST stays below the functional peak does not hold for
the bench's BIST run, which keeps the pass-through traffic running. The grid
meets its drop limit with that margin (0.43% at the workload's power).
