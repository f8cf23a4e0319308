r04 Clock tree and global routing
=================================

The placed block at three taps was taken through the two new stages, clock
tree (4_1_cts) and global routing (5_1_grt), with four threads. The RTL was
the working tree on 690730b with uncommitted edits in trk_correlator.v,
trk_mbist.v and trk_tap_slice.v, placed in a flow folder of its own. That
placement held 56,528 cells and missed sample_clk setup by 0.696 ns (20
endpoints) with ideal clocks. The stage scripts read and write
build/flow/results and set eight threads whatever FLOW and THREADS say, so the
run used a copy of the tree with flow_threads set to 4.

1. Clock trees
--------------

Every clock got a tree of sg13g2_buf_16 with leaf clusters of at most 8 sinks,
as Liberty's fanout limit requires, and trunk buffers every 200 um. The three
tap clock gates sit on a short branch of their own, which the builder
balanced against the registers with 10 delay buffers:

::

    [INFO CTS-0098] Clock net "sample_clk_regs"
    [INFO CTS-0099]  Sinks 6063
    [INFO CTS-0102]  Path depth 10 - 11
    [INFO CTS-0207]  Dummy loads inserted 444

The 28 SRAM clock pins (A_CLK and A_BIST_CLK of all 14 macros) were taken off
sample_clk before the tree and then joined to the nearest register leaf with
room under the limit. The farthest is 185 um from its leaf driver
(memory_clock_pins.txt). Trunk buffers every 100 um gave a deeper tree, which
is why 200 um was kept. The next table compares the two, both without the
repair_design pass of section 2.

==================================== ============ ============
Figure                               100 um       200 um
==================================== ============ ============
Clock buffers                        1,406        1,298
sample_clk latency, slow (ns)        2.230-2.785  2.054-2.616
Crossing bound (path delay) WNS (ns) -0.244       +0.024
sample_clk hold WNS, fast (ns)       +0.020       +0.037
==================================== ============ ============

The latencies at the register pins after the stage are listed below, from the
early minimum to the late maximum, so they include the 5% derates. The spread
of sample_clk was 0.56 ns at the slow corner. report_clock_skew gives 1.34 ns
for sample_clk because it counts the clock gates' CLK pins, which sit 1 ns
earlier than the registers.

========== ============== ============== ============== ==============
Clock      Slow, 4_1_cts  Fast, 4_1_cts  Slow, 5_1_grt  Fast, 5_1_grt
========== ============== ============== ============== ==============
sample_clk 2.054-2.616    1.108-1.498    2.011-3.916    1.024-2.503
hclk       1.040-1.225    0.567-0.696    1.028-1.188    0.520-0.606
tck        0.635-0.746    0.320-0.411    0.668-0.772    0.327-0.399
========== ============== ============== ============== ==============

2. Repair after the tree
------------------------

The flow SDC is read again after the tree with clock_tree_built set, so every
port budget counts from a register at the mean arrival. Placement had left
129 pins over their slew limit, 128 of them SRAM inputs. Most are the BIST
address, data and enables that run from the mbist block to both delay buffer
rows, at up to 2.4 ns against the macros' 0.595 ns. A repair_design pass in
the stage cleared all but one (a flop D pin at 2.519 ns against 2.507). Setup repair then took 296 failing
endpoints to none, and hold repair at a 0.05 ns margin added 705 buffers. The
table gives worst slack by path group at the slow corner (setup) and the fast
corner (hold), with TNS zero in every group after repair.

============ ================ ================ ================ ================
Group        Setup, before    Setup, after     Hold, before     Hold, after
============ ================ ================ ================ ================
sample_clk   -0.781 (56)      +0.018           -0.362 (552)     +0.037
hclk         +0.416           +0.436           +0.129           +0.137
tck          +3.216           +3.229           +0.121           +0.118
asynchronous -0.332 (56)      +0.258           -0.040 (2)       +0.209
path delay   -1.689 (184)     +0.024           --               --
============ ================ ================ ================ ================

At the other corners after repair, the worst setup slack at the fast corner was
+2.511 ns (sample_clk) and the worst hold slack at the slow corner +0.072 ns
(sample_clk). Cell area rose from 852,149 to 931,257 um2 (59,091 cells). The
stage took 75 s.

3. Global routing
-----------------

Signals and clocks were routed on Metal2 to TopMetal1, with capacity
adjustments of 0.65 on Metal2, 0.5 on Metal3 and 0.15 above. The tracks were
already on the 0.48 by 0.42 um cell grid from the floorplan. Pin access took
2 min 41 s and routing 46 s. Nine extra iterations removed the overflow:

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          192906         85830           44.49%             0 /  0 /  0
    Metal3          349291        178054           50.98%             0 /  0 /  0
    Metal4          468635         72580           15.49%             0 /  0 /  0
    Metal5          669139        177456           26.52%             0 /  0 /  0
    TopMetal1       109788          4662            4.25%             0 /  0 /  0
    Total          1789759        518582           28.97%             0 /  0 /  0

The hot spot is the coefficient store. At the fifth extra iteration 406 gcells
were over capacity. Of these, 284 lay over the store macros, mostly with 3
vertical routes in a gcell of 2 TopMetal1 tracks, the only vertical layer above
them. Another 111 lay along the store's south pin edge and 11 along the pin
edge of the north delay buffer row. The congestion report file, written during
the extra iterations, still lists 2 gcells at the store's north-west corner,
and the final count is zero.

Antenna repair found 198 violations and cleared them in three rounds with 308
jumpers and 164 diodes. check_antennas then reported 0 net and 0 pin
violations. Each round legalizes its diodes and routes every net of a moved
cell again (14,721 nets in the first). The stage took 431 s.

The table gives worst slack, TNS and failing endpoints with global-route
parasitics, before and after antenna repair.

============ ========================= ========================= ========================= =========================
Group        Setup, before antennas    Setup, after antennas     Hold, before antennas     Hold, after antennas
============ ========================= ========================= ========================= =========================
sample_clk   -1.599 / -75.13 (238)     -1.891 / -77.23 (235)     -0.647 / -82.68 (554)     -1.232 / -315.06 (974)
hclk         +0.270                    +0.286                    +0.148                    +0.088
tck          +3.463                    +3.236                    +0.148                    +0.148
asynchronous -0.188 / -1.12 (26)       +0.028                    +0.270                    -0.453 / -4.10 (20)
path delay   -0.185 / -0.79 (6)        -0.147 / -0.56 (6)        --                        --
============ ========================= ========================= ========================= =========================

After antenna repair, sample_clk hold at the slow corner was -1.184 ns and the
worst setup slack at the fast corner +2.179 ns. 126 pins broke a slew,
capacitance or fanout limit.

4. Diagnosis
------------

Routes that cross the coefficient store are sent round its east end. The
store pair spans x 705 to 2279 um, and TopMetal1 over it is full. A two-pin
net from u_sample_regs/_1863_ (y 471 um) to _1864_ (y 796 um, same x) was
estimated at 0.056 pF after placement and routed at 0.305 pF, which gives the
worst setup path:

::

     1    0.305    3.923    2.846    9.426 ^ u_sample_regs/_1863_/Y (sg13g2_a21oi_1)
                                    -1.876   slack (VIOLATED)

The clock trunks do the same. The H-tree puts parents and children on both
sides of the store, for example clkbuf_1_1_2 at y 841 um driving clkbuf_2_2_0
at y 490 um, and the global route of that net spans x 1757 to 2304 um. On the
capture side of the worst hold path two trunk stages take 0.62 and 0.80 ns at
the fast corner, against about 0.06 ns for the others:

::

       0.622    1.359 ^ clkbuf_2_2_0_sample_clk_regs/X (sg13g2_buf_16)
       0.801    2.495 ^ clkbuf_leaf_546_sample_clk_regs/X (sg13g2_buf_16)

Antenna repair makes this worse, because the nets it routes again find the
crossing full. The sample_clk spread at the slow corner grew from 0.56 ns
after the tree to 1.9 ns.

A trial with repair_design and repair_timing at global route (incremental
routing, hold margin 0.05 ns) took the stage to 11 min and left sample_clk at
-0.366 ns setup (40 endpoints) and -0.439 ns hold (8), with the asynchronous
group at -0.287 ns setup. That does not cure the
trunk detours, so it was left out of the stage.

5. Open points
--------------

The tree uses sg13g2_buf_16 for all 1,310 clock buffers and carries 469
dummy loads, which costs area and clock power. The global-routed database must
not go to detailed routing. The crossing of
the coefficient store needs a floorplan answer first, such as a channel
through the pair, or clock trunks kept to one side of it. The stage order
also needs a decision on where timing repair runs after global routing.

The following were not checked: the overflow after the antenna rounds, whose
incremental routes print no congestion report, sign-off's clock slew at the
typical corner, port skew against the mean arrival, and the kit's antenna deck. The repo has
since moved on (0e4ed58 changes the RTL and detailed placement), so these
figures belong to the earlier netlist.
