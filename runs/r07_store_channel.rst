r07 Channel through the store row and global routing again
=========================================================

Run r04 sent the nets and clock trunks that cross the coefficient store round
its east end, because TopMetal1 over the 1,574 um spine was the only vertical
layer and was full. On the placed database of 0e4ed58, 472 nets had pins on
both sides of the spine, 345 of them entirely within its x range, 129 of
those the store's read data. The spine is now split into its two columns with
a 100 um channel between them, held free of cells by a placement blockage, so
every layer can cross there. The east clearance of 145 um is kept, and the
west column moved 95 um west. TopMetal1 is offered at full capacity instead
of a 0.15 derate, and repair with global-route parasitics now runs inside the
stage, before antenna repair.

1. Global routing with the channel
----------------------------------

The first run after the change (flow of 0057179 with the channel and the
repair, eight threads) routed with no overflow and showed no detour of the
kind seen in r04. The table compares the two at the same points of the stage.

============================== ================ ================
Figure                         r04              Channel
============================== ================ ================
Setup WNS, before repair (ns)  -1.599           -0.544
Failing endpoints              238              124
Hold WNS, before repair (ns)   -0.647           -0.056
Setup WNS, stage end (ns)      -1.891           -0.190
Hold WNS, stage end (ns)       -1.232           -0.019
Overflow                       0                0
Stage time                     431 s            259 s
============================== ================ ================

The remaining setup misses are logic paths in the tap slices' accumulator
update (tap 1, 0.5 ns of clock-to-Q and some 35 gates), not wires. Twelve drivers
were over the fanout limit of 8, most of them long-wire buffers in the
coefficient store and the root of the tck tree (16 loads).

2. Scan output gates
--------------------

The gate-level runs of the bench failed on the placed netlist at the check
that scan_out is low, because the stitched chains drove the ports directly.
Each chain now reaches its port through an AND gate with scan_en, added at
stitching. The next run then missed setup by 1.5 ns after the clock tree,
with a path-delay group at -10.3 ns: the flow SDC leaves scan_en free and
timed it into the new gates, from a sample_clk budget into tck and hclk
outputs, which the crossing bound cannot meet. Setup repair chased those
paths through the scan_en fanout tree. No sign-off mode has such a path,
since every mode holds scan_en constant, so the flow SDC now sets a false
path from scan_en to scan_out with that reason. After the clock tree,
sample_clk setup was then -0.042 ns and hold +0.039 ns, as before the gates.

3. Antenna repair
-----------------

In the runs with the gates, repair_antennas stopped the stage twice after its
diodes were placed, on routes left by the incremental rounds of repair:

::

    [INFO GRT-0015] Inserted 112 diodes.
    [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (232, 162) usage=65535 limit=3100

With diodes only, it stopped with GRT-0228 in the same way. The repaired
netlist is now routed afresh before antenna repair. In the stage that went on
to detailed routing, antenna repair inserted 177 jumpers and 124 diodes in
four rounds and left no violation. That stage ended at -0.265 ns setup
(26 endpoints, tap 0's accumulator update) and +0.036 ns hold, with no
overflow, in 270 s.
