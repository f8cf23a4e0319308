r03 Placement at three taps
===========================

The first placed runs missed sample_clk setup by 3.1 ns on 1,568 endpoints, with
no repair after global placement. The worst paths were the tap sum at stage 8
and the stage 6 partial products, driven by flop outputs with 1.2 ns slews into
0.19 pF of wire:

::

    u_equalizer/g_tap[1].u_slice/product_q_s7[16]$_DFF_PN0_/Q   1.096   1.096 ^
    ...
    u_equalizer/y_q_s8[0]$_DFF_PN0_/D                                   10.275 v
                                    -3.134   slack (VIOLATED)

Two changes followed. One pass of repair_timing after detailed placement took
the miss to -1.3 ns. The SRAM read capture flops had been placed far from the
macros, so every capture flop is now fixed in a row slot in front of its pin:
all 576 lie within 60 um, and the worst read path has +0.82 ns.

========================= =========== ===========
Figure                    Before      After
========================= =========== ===========
sample_clk setup WNS      -3.134 ns   -0.492 ns
sample_clk setup TNS      -921.7 ns   -13.26 ns
Failing endpoints         1,568       81
hclk setup WNS            +0.96 ns    +1.26 ns
Hold WNS, fast            -0.268 ns   -0.265 ns
========================= =========== ===========

The remaining misses are the correlator's stage 9 squares fed from the tap sum
through weak buffers, the tap slices' stage 6 partial products (-0.41 ns) and
the BIST fail-macro register (-0.37 ns). Hold is left to the clock tree stage.
Global placement needs the placer's routability mode; timing-driven global
placement diverged in one trial and is not used. No global route was run on
this database.
