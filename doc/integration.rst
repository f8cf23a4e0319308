=============================================================================
Mangosteen-TRK Integration
=============================================================================

1 Views
=======

The block is handed over as a hard macro of one flat level, ``trk``, in IHP
SG13G2. The Makefile builds its views from the final database, and they are
listed in the following table.

+------------+--------------------------------------------------------+--------------------------------+
| View       | Content                                                | Corner or mode                 |
+============+========================================================+================================+
| GDS        | Layout, including the 14 kit SRAM macros               | none                           |
+------------+--------------------------------------------------------+--------------------------------+
| LEF        | Abstract with outline, signal pins, the ten supply     | none                           |
|            | taps and obstructions                                  |                                |
+------------+--------------------------------------------------------+--------------------------------+
| Liberty    | Timing model of the block                              | slow (``slow_1p08V_125C``)     |
+------------+--------------------------------------------------------+--------------------------------+
| Liberty    | Timing model of the block                              | fast (``fast_1p32V_m40C``)     |
+------------+--------------------------------------------------------+--------------------------------+
| Netlist    | Final Verilog netlist with the scan chains stitched,   | none                           |
|            | without and with supply pins                           |                                |
+------------+--------------------------------------------------------+--------------------------------+
| SPEF       | Parasitics extracted from the routed layout, the kit's | slow and fast                  |
|            | nominal RC scaled by 1.12 and 0.88                     |                                |
+------------+--------------------------------------------------------+--------------------------------+
| SDC        | Constraints of the block, one file a mode              | ``func``, ``shift`` and        |
|            |                                                        | ``bist``                       |
+------------+--------------------------------------------------------+--------------------------------+

Each Liberty view is written with one corner loaded and without the port
driving cell, so the chip's own drivers count once. The SRAM arcs come from
the kit's views. The macros' fast view is characterized at −55 °C and serves
the fast corner of the standard cells.

The committed abstract and timing models in ``views/`` are those of revision
2 on the database with an antenna diode at every memory input and at every
gate that a memory drives (Specification, section 10.7), written from the
final database of run T, the working build of commit ``04e8c6a``
(runs/r21_memory_diodes.rst). Revision 2 is not signed off (section 9), and
no release has been made from run T. The views of release 1.2.1, which has
no such diodes, are in ``views/`` of commit ``0a8abcb`` (run Q,
runs/r19_rev2_masks.rst). The abstract equals release 1.1's, and the timing
models differ from release 1.1's in the AHB-Lite arcs that the ECO
lengthened (the ``hready`` setup among them) and by the diodes' load. ``make views`` rebuilds release
1.1's views into ``build/flow/views``. The abstract and timing models of
release 1.1 are in ``views/`` of commit ``d038380``, written from the final database of run N, ``make signoff`` from a clean
checkout of commit ``d038380`` with the spare cells, which passed sign-off
and the release bars (runs/r17_spare_cells.rst). The flow's final timing of
that database has a worst setup slack of +0.372 ns at the slow corner and a
worst hold slack of +0.062 ns at the fast corner, both on ``sample_clk``;
sign-off measured +0.378 ns and +0.062 ns with 5% OCV. Those of release 1.0.1
are in ``views/`` of commit ``86845be``. Release 1.0.1's were written from the
final database of the flow at commit ``0a9b63a``, whose routed ECO has three
rounds and a DRC repair stage (section 7). The flow's final timing of that
commit (``build/flow/reports/6_final_timing.txt``, the flow's constraints with
extracted parasitics) has a worst setup slack of +0.221 ns at the slow corner
and a worst hold slack of +0.060 ns at the fast corner, both on
``sample_clk``. Sign-off rebuilt the same database from a clean checkout of
that commit (run K, runs/r14_drc_electrical_closure.rst) and measured +0.216
ns of setup and +0.060 ns of hold with 5% OCV, with SIGNOFF PASS. Release
1.0.1, commit ``86845be``, rebuilt it unchanged (run L,
runs/r16_release_1_0_1.rst), with the same figures and SIGNOFF PASS in its
release run as well.

2 Outline, pins and supplies
============================

2.1 Outline
-----------

The block is a rectangle of 2,454.24 × 1,258.74 µm (3.089 mm²) with its long
side east-west, and the abstract's origin is its south-west corner. Its core is
derived in the Mangosteen-TRK Specification, section 10.1. Signals use Metal1
to TopMetal1, and TopMetal2 carries power alone. The LEF obstructs every layer
from Metal1 to TopMetal2 over the block from y = 29.61 µm to the north edge,
except at the signal pins and the supply taps, so the chip routes no signal
across it. The strip below y = 29.61 µm along the south edge is left
unobstructed on every layer.

2.2 Signal pins
---------------

The block has 552 signal pins: 213 on the west edge, 225 on the east edge, 114
on the north edge and none on the south. West and east pins are Metal3
rectangles of 0.72 × 0.20 µm and north pins Metal4 rectangles of 0.20 × 0.72
µm, each touching the edge. The bits of most buses are not placed in index
order, so the LEF gives the place of each bit. The pins are listed in the following
table, with the centre of each pin in µm from the origin (y on the west and
east edges, x on the north edge). For a bus the position is the range that its
bits occupy.

+---------------------+------+--------+---------+----------------------+------------+--------------+
| Port                | Dir  | Side   | Layer   | Position (µm)        | Bit 0 (µm) | Top bit (µm) |
+=====================+======+========+=========+======================+============+==============+
| ``bus_in[191:0]``   | in   | West   | Metal3  | 233.94 to 414.54     | 332.22     | 345.66       |
+---------------------+------+--------+---------+----------------------+------------+--------------+
| ``mode_valid``      | in   | West   | Metal3  | 596.82               |            |              |
+---------------------+------+--------+---------+----------------------+------------+--------------+
| ``mode_data[19:0]`` | in   | West   | Metal3  | 935.34 to 1,013.46   | 997.50     | 995.82       |
+---------------------+------+--------+---------+----------------------+------------+--------------+
| ``bus_out[191:0]``  | out  | East   | Metal3  | 177.66 to 414.54     | 187.74     | 343.14       |
+---------------------+------+--------+---------+----------------------+------------+--------------+
| ``sum_tag[11:0]``   | in   | East   | Metal3  | 580.02 to 657.30     | 595.98     | 650.58       |
+---------------------+------+--------+---------+----------------------+------------+--------------+
| ``sum_valid``       | in   | East   | Metal3  | 606.90               |            |              |
+---------------------+------+--------+---------+----------------------+------------+--------------+
| ``sum_data[19:0]``  | in   | East   | Metal3  | 814.38 to 979.86     | 978.18     | 969.78       |
+---------------------+------+--------+---------+----------------------+------------+--------------+
| ``scan_out[7:0]``   | out  | North  | Metal4  | 1,245.60 to 1,252.32 | 1,245.60   | 1,252.32     |
+---------------------+------+--------+---------+----------------------+------------+--------------+
| ``tck``             | in   | North  | Metal4  | 1,253.28             |            |              |
+---------------------+------+--------+---------+----------------------+------------+--------------+
| ``tdi``             | in   | North  | Metal4  | 1,254.24             |            |              |
+---------------------+------+--------+---------+----------------------+------------+--------------+
| ``tdo``             | out  | North  | Metal4  | 1,255.20             |            |              |
+---------------------+------+--------+---------+----------------------+------------+--------------+
| ``test_mode``       | in   | North  | Metal4  | 1,256.16             |            |              |
+---------------------+------+--------+---------+----------------------+------------+--------------+
| ``tms``             | in   | North  | Metal4  | 1,257.12             |            |              |
+---------------------+------+--------+---------+----------------------+------------+--------------+
| ``trst_n``          | in   | North  | Metal4  | 1,258.08             |            |              |
+---------------------+------+--------+---------+----------------------+------------+--------------+
| ``sample_rst_n``    | in   | North  | Metal4  | 1,259.04             |            |              |
+---------------------+------+--------+---------+----------------------+------------+--------------+
| ``scan_in[7:0]``    | in   | North  | Metal4  | 1,532.64 to 1,539.36 | 1,539.36   | 1,532.64     |
+---------------------+------+--------+---------+----------------------+------------+--------------+
| ``sample_clk``      | in   | North  | Metal4  | 1,540.32             |            |              |
+---------------------+------+--------+---------+----------------------+------------+--------------+
| ``htrans[1:0]``     | in   | North  | Metal4  | 1,541.28 to 1,601.76 | 1,541.28   | 1,601.76     |
+---------------------+------+--------+---------+----------------------+------------+--------------+
| ``haddr[11:0]``     | in   | North  | Metal4  | 1,542.24 to 1,625.76 | 1,542.24   | 1,625.76     |
+---------------------+------+--------+---------+----------------------+------------+--------------+
| ``hwdata[31:0]``    | in   | North  | Metal4  | 1,543.20 to 1,626.72 | 1,543.20   | 1,607.52     |
+---------------------+------+--------+---------+----------------------+------------+--------------+
| ``hrdata[31:0]``    | out  | North  | Metal4  | 1,544.16 to 1,623.84 | 1,580.64   | 1,572.96     |
+---------------------+------+--------+---------+----------------------+------------+--------------+
| ``hready``          | in   | North  | Metal4  | 1,546.08             |            |              |
+---------------------+------+--------+---------+----------------------+------------+--------------+
| ``hclk``            | in   | North  | Metal4  | 1,556.64             |            |              |
+---------------------+------+--------+---------+----------------------+------------+--------------+
| ``scan_en``         | in   | North  | Metal4  | 1,559.52             |            |              |
+---------------------+------+--------+---------+----------------------+------------+--------------+
| ``hsize[2:0]``      | in   | North  | Metal4  | 1,568.16 to 1,620.96 | 1,620.96   | 1,568.16     |
+---------------------+------+--------+---------+----------------------+------------+--------------+
| ``hsel``            | in   | North  | Metal4  | 1,569.12             |            |              |
+---------------------+------+--------+---------+----------------------+------------+--------------+
| ``hreadyout``       | out  | North  | Metal4  | 1,570.08             |            |              |
+---------------------+------+--------+---------+----------------------+------------+--------------+
| ``irq``             | out  | North  | Metal4  | 1,585.44             |            |              |
+---------------------+------+--------+---------+----------------------+------------+--------------+
| ``hresetn``         | in   | North  | Metal4  | 1,592.16             |            |              |
+---------------------+------+--------+---------+----------------------+------------+--------------+
| ``hresp``           | out  | North  | Metal4  | 1,617.12             |            |              |
+---------------------+------+--------+---------+----------------------+------------+--------------+
| ``hwrite``          | in   | North  | Metal4  | 1,624.80             |            |              |
+---------------------+------+--------+---------+----------------------+------------+--------------+

The functions of the ports are given in the Mangosteen-TRK Interface, section
1.

2.3 Supply taps
---------------

The block is fed at five VDD and five VSS taps on TopMetal2, one pair near each
corner and one at the centre. Each tap is a VDD or VSS pin of the LEF, a
rectangle of 10 × 8 µm whose centre is given in the following table. Sign-off
feeds the grid at the same points (``power.sources`` in signoff/trk.toml).

+-------+------------+-------------+-------------+--------------+
| Net   | Place      | x (µm)      | y (µm)      | Layer        |
+=======+============+=============+=============+==============+
| VDD   | South-west | 125.99      | 78.04       | TopMetal2    |
+-------+------------+-------------+-------------+--------------+
| VDD   | South-east | 2,328.25    | 78.04       | TopMetal2    |
+-------+------------+-------------+-------------+--------------+
| VDD   | North-west | 125.99      | 1,136.44    | TopMetal2    |
+-------+------------+-------------+-------------+--------------+
| VDD   | North-east | 2,328.25    | 1,136.44    | TopMetal2    |
+-------+------------+-------------+-------------+--------------+
| VDD   | Centre     | 1,227.12    | 607.24      | TopMetal2    |
+-------+------------+-------------+-------------+--------------+
| VSS   | South-west | 125.99      | 115.84      | TopMetal2    |
+-------+------------+-------------+-------------+--------------+
| VSS   | South-east | 2,328.25    | 115.84      | TopMetal2    |
+-------+------------+-------------+-------------+--------------+
| VSS   | North-west | 125.99      | 1,174.24    | TopMetal2    |
+-------+------------+-------------+-------------+--------------+
| VSS   | North-east | 2,328.25    | 1,174.24    | TopMetal2    |
+-------+------------+-------------+-------------+--------------+
| VSS   | Centre     | 1,227.12    | 645.04      | TopMetal2    |
+-------+------------+-------------+-------------+--------------+

The chip's TopMetal2 straps must reach all ten taps. The macros' ``VDD!`` and
``VDDARRAY!`` are joined to VDD inside the block. The block's static drop
limit of 1.6% at the run's power (Specification, section 11.3) counts from the
taps, so the chip's drop up to the taps comes on top and must fit the chip's
own share of the supply budget.

2.4 Power
---------

The power and the grid were measured at the typical corner (1.2 V, 25 °C) in
runs A to D of runs/r13_grid_peak.rst, sign-off's power and ir checks on the
final database of commit ``7d9a669`` (in a copy with 14 names renamed). Run A
is the sustained workload as the analysis alone gives it, run B the same with
the buffer macros' counted accesses added by ``power.macro_mw``, run C the BIST
run in mid-traffic as ``make bist_power`` gives it, and run D the BIST run with
6.9 mW added to each store macro. The figures are given in the following
table. The worst current density is a share of the technology LEF's limit at
1.25 times the run's power, against a bar of 70%.

+------------+--------------------------------+----------+-----------+---------------+---------------+--------------+
| Mode       | Case                           | Power    | In macros | Drop VDD, VSS | Worst density | Source       |
|            |                                | (mW)     | (mW)      |               |               |              |
+============+================================+==========+===========+===============+===============+==============+
| ``func``   | Sustained workload, macros     | 110.4    | 6.82      | 0.45%, 0.44%  | 51.7%         | Run B        |
|            | counted (peak)                 |          |           |               |               |              |
+------------+--------------------------------+----------+-----------+---------------+---------------+--------------+
| ``func``   | Sustained workload, analysis   | 105.4    | 1.79      | 0.43%, 0.42%  | 51.3%         | Run A        |
|            | alone                          |          |           |               |               |              |
+------------+--------------------------------+----------+-----------+---------------+---------------+--------------+
| ``bist``   | BIST in mid-traffic, as        | 109.1    | 16.48     | 0.46%, 0.42%  | 46.9%         | Run C        |
|            | sign-off gives it              |          |           |               |               |              |
+------------+--------------------------------+----------+-----------+---------------+---------------+--------------+
| ``bist``   | BIST in mid-traffic, macros    | 96.1     | 3.49      | not run       | not run       | Run C less   |
|            | counted                        |          |           |               |               | 13.0 mW      |
+------------+--------------------------------+----------+-----------+---------------+---------------+--------------+
| ``bist``   | BIST, store macro under test,  | 99.8     | 7.14      | not run       | not run       | Derived from |
|            | macros counted                 |          |           |               |               | run C        |
+------------+--------------------------------+----------+-----------+---------------+---------------+--------------+
| ``bist``   | Bound of a store macro under   | 136.7    | 44.08     | 0.49%, 0.48%  | 61.4%         | Run D        |
|            | test (every store macro at its |          |           |               |               |              |
|            | BIST power)                    |          |           |               |               |              |
+------------+--------------------------------+----------+-----------+---------------+---------------+--------------+
| ``shift``  | Scan shift                     | not run  | not run   | not run       | not run       | none         |
+------------+--------------------------------+----------+-----------+---------------+---------------+--------------+

The final database of release 1.1 (run N, runs/r17_spare_cells.rst), with
the spare cells, read 110.5 mW for the workload and 109.1 mW for the BIST run
in sign-off's power check, worst drops of 0.43% and 0.43%, and worst current
densities of 53.8% and 45.6% (VSS, Metal1 cell pin).

The sustained workload, at 110.4 mW with its macros counted, is the block's
peak, and the grid is judged at 1.25 times it. Sign-off over-states the BIST
run, because the macros' Liberty charges every buffer macro with the accesses
of the one under test (Specification, section 11.2). With the accesses counted,
BIST draws 96.1 mW, and 99.8 mW while a store macro is under test. Both
counted figures are derived from run C and the Liberty's access energies, not
measured by sign-off. Run D over-states the block's total and bounds the drop
and density around a store macro under test. The sign-off figure of the BIST
run is kept as it stands, an over-estimate of 13.0 mW, because the grid passes
its drop and current density at it.

3 Clocks and resets
===================

The three clocks are mutually asynchronous and need no phase relation. Every
crossing between them ends in a synchronizer or in a register qualified by a
synchronized handshake, and the block bounds each crossing path to 8 ns with
no hold check. ``hclk`` and ``tck`` meet only through the ``sample_clk``
domain. The chip must supply the clocks as the following table requires.

+------------------+-----------+---------+-------------+-------------+----------------------------------+
| Clock            | Function  | Shift   | Setup       | Hold        | Requirement                      |
|                  | period    | period  | uncertainty | uncertainty |                                  |
+==================+===========+=========+=============+=============+==================================+
| ``sample_clk``   | 8.0 ns    | 40 ns   | 0.25 ns     | 0.05 ns     | BIST runs on it at the           |
|                  |           |         |             |             | functional period.               |
+------------------+-----------+---------+-------------+-------------+----------------------------------+
| ``hclk``         | 10.0 ns   | 40 ns   | 0.30 ns     | 0.05 ns     | Running whenever ``hresetn`` or  |
|                  |           |         |             |             | ``sample_rst_n`` is asserted.    |
+------------------+-----------+---------+-------------+-------------+----------------------------------+
| ``tck``          | 50.0 ns   | 40 ns   | 0.30 ns     | 0.05 ns     | Duty cycle 50%, because ``tdo``  |
|                  |           |         |             |             | is launched on the falling edge. |
+------------------+-----------+---------+-------------+-------------+----------------------------------+

The setup and hold uncertainties are those with which sign-off times the block
(Specification, section 2.1). They must cover the jitter of the chip's clocks
at the block's clock pins. The timing models carry no uncertainty (section 7).
Figures given at the nominal clock rates hold with each clock within ±100 ppm
of its period (runs/r20_interface_rules.rst).

Every reset is active low and asserted asynchronously. The minimum lengths
hold with every clock running, and the release rules are given in the
following table.

+------------------+--------------+--------------------------------------------------------------+
| Reset            | Minimum low  | Release                                                      |
+==================+==============+==============================================================+
| ``sample_rst_n`` | 200 ns       | Asynchronous. The block releases it through a two-flop       |
|                  |              | synchronizer on ``sample_clk`` and bounds the path from the  |
|                  |              | port to that synchronizer to 8 ns, with no removal check.    |
+------------------+--------------+--------------------------------------------------------------+
| ``hresetn``      | 40 ns (four  | Synchronous to ``hclk``, within the AHB-Lite input budget (0 |
|                  | ``hclk``     | to 4.5 ns). Its recovery and removal are timed at the hclk   |
|                  | cycles)      | registers.                                                   |
+------------------+--------------+--------------------------------------------------------------+
| ``trst_n``       | 100 ns (two  | Synchronous to ``tck``, within the TAP input budget (0 to 20 |
|                  | ``tck``      | ns) in the ``func`` and ``bist`` modes. Its recovery and     |
|                  | cycles)      | removal are timed at the TAP registers. Held low whenever    |
|                  |              | ``tck`` is not running.                                      |
+------------------+--------------+--------------------------------------------------------------+

``test_mode`` is 0 in functional use and static in test. Each reset may be
asserted alone or with the others, in any order. What each reset clears is
given in the Specification, section 2.2, and what the ports do then in the
Mangosteen-TRK Interface, section 2.

4 Sample sources
================

The channelizer and the demodulator must keep these rules:

* After ``sample_rst_n`` rises, ``mode_valid`` and ``sum_valid`` stay low for
  at least four rising ``sample_clk`` edges (Specification, section 2.2). The
  first mode sample after that is number 0.
* Mode samples are numbered by ``mode_valid`` in 12 bits, wrapping. Only
  ``sample_rst_n`` restarts the numbering. BIST does not.
* ``sum_tag`` names the mode sample that the sum sample belongs to, within
  the legal distance behind the newest mode sample (Specification, section
  5.3). A sample outside that range is counted as a slip and sets
  RANGE_ERR.
* The tag advances by one from each sum sample to the next. A jump starts a
  refill, which costs the invalid sum samples given in the Specification,
  section 5.4.

After reset and after BIST a sum sample is valid only once the buffer has been
filled up to its tag's distance.

5 Scan and BIST
===============

5.1 Scan
--------

The eight scan chains run from ``scan_in[i]`` to ``scan_out[i]``, and no chain
mixes clocks. Their lengths in revision 2's final netlist are given in the
following table (``build/rev2/flow/reports/scan_chains.txt``). In release 1.1
chain 6 has 138 flops. Revision 2 adds its three new flops to it.

+-----------+------------------+---------+
| Chain     | Clock            | Flops   |
+===========+==================+=========+
| 0 to 4    | ``sample_clk``   | 1,015   |
+-----------+------------------+---------+
| 5         | ``sample_clk``   | 1,011   |
+-----------+------------------+---------+
| 6         | ``hclk``         | 141     |
+-----------+------------------+---------+
| 7         | ``tck``          | 79      |
+-----------+------------------+---------+

The 6,306 scan flops (6,303 in release 1.1) are shifted with ``test_mode`` and ``scan_en`` both at 1
and every clock at its shift period of 40 ns. The three clocks shift together,
so a load of the longest chain takes 1,015 cycles (40.6 µs). ``scan_en`` is
also the test enable of every clock gate, and the chain outputs are low
whenever it is low. With ``test_mode`` at 1 the reset synchronizer is bypassed,
so each of the three reset ports acts directly on its domain, and the chip's
test controller holds them high during shift. For capture ``scan_en`` is 0 and
``test_mode`` stays at 1. Capture is not a sign-off mode, and only the flow's
own constraints, which leave both controls free at the functional periods,
time it.

5.2 BIST
--------

BIST runs March C− on the 14 macros one at a time, on ``sample_clk`` at
125 MHz. A run takes 61,477 ``sample_clk`` cycles (0.49 ms) from the cycle in
which the start reaches the sample domain to the BIST_DONE event
(Specification, section 8). ``sample_rst_n`` must stay high throughout,
because a sample reset ends the run without BIST_DONE.

From AHB-Lite, software checks that STATUS.SAMPLE_READY is 1 and writes 1 to
bit 0 of BIST_CTRL (0x010). A write while SAMPLE_READY is 0 ends with ERROR and
starts nothing. The end of the run is seen as STATUS.BIST_DONE at 1, or as the
BIST_DONE interrupt (IRQ_STATUS bit 3) when IRQ_ENABLE bit 3 is set.

From the TAP, the tester loads instruction BIST (0b1000) into the 4-bit
instruction register and shifts the 8-bit BIST register with bit 0 at 1. The
start is requested on the rising ``tck`` edge that leaves Update-DR. The
result is read by shifting the register again with bit 0 at 0, because an
Update-DR with bit 0 at 1 after the run has ended starts another run.
Capture-DR loads the status through the tck synchronizers, up to three
``tck`` cycles late.

A start while a run is pending or running is ignored and acknowledged. The
result fields appear in STATUS (0x004, also read at BIST_CTRL) and in the TAP's
BIST register, as the following table shows. Bit 3 of the TAP's BIST register
reads 0.

+-------------------+------------------------+------------------------+--------------------------------+
| Field             | STATUS bits            | TAP BIST register bits | Meaning                        |
+===================+========================+========================+================================+
| SAMPLE_READY      | 0                      | none                   | Sample domain out of reset     |
+-------------------+------------------------+------------------------+--------------------------------+
| BIST_BUSY         | 1                      | 0                      | The port's start is crossing   |
|                   |                        |                        | or its handshake has not       |
|                   |                        |                        | closed, or a run is waiting or |
|                   |                        |                        | running (Interface, 4.1)       |
+-------------------+------------------------+------------------------+--------------------------------+
| BIST_DONE         | 2                      | 1                      | The last run has ended         |
+-------------------+------------------------+------------------------+--------------------------------+
| BIST_FAIL         | 3                      | 2                      | A miscompare occurred in the   |
|                   |                        |                        | last run                       |
+-------------------+------------------------+------------------------+--------------------------------+
| BIST_FAIL_MACRO   | 7:4                    | 7:4                    | First failing macro in test    |
|                   |                        |                        | order                          |
+-------------------+------------------------+------------------------+--------------------------------+

BIST_FAIL_MACRO is valid while BIST_DONE is 1, and BIST_DONE and BIST_FAIL are
cleared at the start of a run. The failing macro is numbered as the following
table shows.

+------------------+--------------------------+------------------------------------+
| BIST_FAIL_MACRO  | Macro                    | Content                            |
+==================+==========================+====================================+
| 0                | none failed              | BIST_FAIL is 0                     |
+------------------+--------------------------+------------------------------------+
| 0 to 9           | Buffer macro i = 0 to 9  | Delay buffer word bits             |
|                  |                          | [16i+15:16i]                       |
+------------------+--------------------------+------------------------------------+
| 10 to 13         | Store macro j = 0 to 3   | Coefficient store                  |
+------------------+--------------------------+------------------------------------+

For example, a failure of buffer macro 7 reads 0x7D in STATUS and 0x76 in the
TAP's BIST register, and a run without failure reads 0x05 and 0x02. After a run
the store holds the March background and must be reloaded by software, which
STORE_LOST (set at the start) reports. Sum samples are invalid during the run
and refill after it.

5.3 Test port
-------------

The block has its own TAP controller, so the chip selects it on its test
port, for example through a TAP linking multiplexer. Test-Logic-Reset selects
IDCODE, which captures 0x1254B001. ``tdo`` is always driven and is 0 outside
Shift-IR and Shift-DR. The chip supplies the high-impedance state if its TDO
pin needs one.

6 Port timing
=============

The budgets are the chip's share of each period and are set by the
specification's limits (signoff/trk.limits.toml) and the mode constraints.
They count from the mean clock arrival at the block's port registers, and
their minimum is 0, so the block meets hold against an input that changes
right at the clock edge. What the block is left of the period after the
budget and the setup uncertainty is given for each mode in the following
table.

+--------------------------+------------------+----------------------+--------------+--------------------+------------+
| Ports                    | Clock            | func, bist budget    | Left in the  | shift budget       | Left in    |
|                          |                  |                      | block        |                    | the block  |
+==========================+==================+======================+==============+====================+============+
| ``mode_valid``,          | ``sample_clk``   | in 0 to 3.2 ns       | 4.55 ns      | in 0 to 10 ns      | 29.75 ns   |
| ``mode_data``            |                  |                      |              |                    |            |
+--------------------------+------------------+----------------------+--------------+--------------------+------------+
| ``sum_valid``,           | ``sample_clk``   | in 0 to 4.0 ns       | 3.75 ns      | in 0 to 10 ns      | 29.75 ns   |
| ``sum_data``,            |                  |                      |              |                    |            |
| ``sum_tag``              |                  |                      |              |                    |            |
+--------------------------+------------------+----------------------+--------------+--------------------+------------+
| ``bus_in``, ``bus_out``  | ``sample_clk``   | in, out 0 to 3.6 ns  | 4.15 ns      | in, out 0 to 10 ns | 29.75 ns   |
+--------------------------+------------------+----------------------+--------------+--------------------+------------+
| ``scan_in[5:0]``,        | ``sample_clk``   | in, out 0 to 2.0 ns  | 5.75 ns      | in, out 0 to 10 ns | 29.75 ns   |
| ``scan_out[5:0]``        |                  |                      |              |                    |            |
+--------------------------+------------------+----------------------+--------------+--------------------+------------+
| ``sample_rst_n``         | ``sample_clk``   | asynchronous         | at most 8 ns | in 0 to 10 ns      | 29.75 ns   |
|                          |                  |                      | to the       |                    |            |
|                          |                  |                      | synchronizer |                    |            |
+--------------------------+------------------+----------------------+--------------+--------------------+------------+
| AHB-Lite inputs,         | ``hclk``         | in, out 0 to 4.5 ns  | 5.20 ns      | in, out 0 to 10 ns | 29.70 ns   |
| ``hresetn``, AHB-Lite    |                  |                      |              |                    |            |
| outputs                  |                  |                      |              |                    |            |
+--------------------------+------------------+----------------------+--------------+--------------------+------------+
| ``irq``                  | ``hclk``         | out 0 to 5.0 ns      | 4.70 ns      | out 0 to 10 ns     | 29.70 ns   |
+--------------------------+------------------+----------------------+--------------+--------------------+------------+
| ``scan_in[6]``,          | ``hclk``         | in, out 0 to 2.5 ns  | 7.20 ns      | in, out 0 to 10 ns | 29.70 ns   |
| ``scan_out[6]``          |                  |                      |              |                    |            |
+--------------------------+------------------+----------------------+--------------+--------------------+------------+
| ``tms``, ``tdi``,        | ``tck``          | in 0 to 20 ns        | 29.70 ns     | in 0 to 10 ns      | 29.70 ns   |
| ``trst_n``               |                  |                      |              |                    |            |
+--------------------------+------------------+----------------------+--------------+--------------------+------------+
| ``tdo``                  | ``tck``, falling | out 0 to 20 ns       | 4.70 ns      | out 0 to 10 ns     | 9.70 ns    |
|                          | edge             |                      |              |                    |            |
+--------------------------+------------------+----------------------+--------------+--------------------+------------+
| ``scan_in[7]``,          | ``tck``          | in, out 0 to 12.5 ns | 37.20 ns     | in, out 0 to 10 ns | 29.70 ns   |
| ``scan_out[7]``          |                  |                      |              |                    |            |
+--------------------------+------------------+----------------------+--------------+--------------------+------------+
| ``scan_en``,             | held             | 0 by case analysis   | none         | 1 by case analysis | none       |
| ``test_mode``            |                  |                      |              |                    |            |
+--------------------------+------------------+----------------------+--------------+--------------------+------------+

``tdo`` is launched on the falling edge, half a period into the cycle, which
leaves 25 − 20 − 0.30 = 4.70 ns at 20 MHz and 20 − 10 − 0.30 = 9.70 ns in the
``shift`` mode. The scan ports hold 25% of their chain's clock period in every
mode, and every port holds 25% of the 40 ns period in the ``shift`` mode.
``sample_rst_n`` is asynchronous in the ``func`` and ``bist`` modes and is
timed against ``sample_clk`` in the ``shift`` mode, where it reaches every
sample_clk register directly. The views assume an ``sg13g2_buf_4`` driving
every input and 20 fF on every output. A larger load must be buffered by the
chip.

7 View files
============

The views are built from the final database that ``make final`` writes. The
targets that build and check them are listed in the following table.

+----------------------------+----------------------------------------------------------------------+
| Target                     | Work                                                                 |
+============================+======================================================================+
| ``make final``             | The flow up to the final database: synthesis, floorplan, placement   |
|                            | with the spare cells, clock tree, global and detailed routing, the   |
|                            | routed ECO in three rounds (``5_3_eco``, ``5_4_eco``, and            |
|                            | ``5_5_eco`` with driver buffers and setup and hold repair to         |
|                            | margins), the DRC repair stage (``5_6_drc``) and the final stage     |
|                            | (``6_final``) with its GDS, extraction and timing                    |
+----------------------------+----------------------------------------------------------------------+
| ``make views``             | Every view file of the following table in ``build/flow/views``       |
+----------------------------+----------------------------------------------------------------------+
| ``make views_commit``      | The abstract and both timing models copied to ``views/`` to be       |
|                            | committed                                                            |
+----------------------------+----------------------------------------------------------------------+
| ``make check_views``       | The views held to the final database                                 |
+----------------------------+----------------------------------------------------------------------+
| ``make check_views_case``  | The views check on altered views, which it must fail                 |
+----------------------------+----------------------------------------------------------------------+
| ``make signoff``           | The views, the full sign-off of ``signoff/trk.toml`` and the         |
|                            | project's checks of the final layout, ``check_views`` among them     |
+----------------------------+----------------------------------------------------------------------+

``make views`` writes the views from the final database into
``build/flow/views``. The stage carries a content stamp like the flow stages,
so it runs again only when the final database or one of its own scripts or
constraints changed, and it takes about two minutes. The files are listed in
the following table.

+---------------------------------------+---------------------------------------------------------------+
| File                                  | Content                                                       |
+=======================================+===============================================================+
| ``trk.gds``                           | Copy of the final layout                                      |
+---------------------------------------+---------------------------------------------------------------+
| ``trk.lef``                           | Abstract (``flow/views_layout.tcl``)                          |
+---------------------------------------+---------------------------------------------------------------+
| ``trk_slow.lib``, ``trk_fast.lib``    | Timing models (``flow/views_timing.tcl``)                     |
+---------------------------------------+---------------------------------------------------------------+
| ``trk.v``, ``trk_pg.v``               | Final netlist without and with supply pins                    |
+---------------------------------------+---------------------------------------------------------------+
| ``trk_slow.spef``, ``trk_fast.spef``  | Copies of the final extraction                                |
+---------------------------------------+---------------------------------------------------------------+
| ``trk_func.sdc``, ``trk_shift.sdc``,  | Constraints of each mode, written out flat by OpenROAD with   |
| ``trk_bist.sdc``                      | both corners loaded (``flow/views_sdc.tcl``)                  |
+---------------------------------------+---------------------------------------------------------------+
| ``trk_model.sdc``                     | ``trk_func.sdc`` without ``set_driving_cell``, from which the |
|                                       | timing models are written                                     |
+---------------------------------------+---------------------------------------------------------------+

The netlists are the final stage's. The ECO's driver buffers are named with a
leading letter (``eco_drv_``), and any top-level name that begins with a digit
is still written as an escaped identifier, because OpenROAD writes such names
bare and Verilog readers reject them. The mode SDC files need no script of the
project. Their port budgets name the register whose clock arrival is nearest
the mean at both corners as the reference pin, as sign-off chooses it.

The abstract is OpenROAD's ``write_abstract_lef`` with obstructions on every
layer from Metal1 to TopMetal2. Each pin's shape is then cut out of its own
layer's obstruction, because the tool's obstruction covers the pins, the
supply taps included.

Each timing model is written in a session that has only its own corner
loaded, because with both corners loaded the fast model gets the slow
corner's clock-to-output delays. The models are written from
``trk_model.sdc``, because ``write_timing_model`` counts the clock port's
driving cell into every arc. They hold the corner's delays without the OCV
derates and without clock uncertainty, so the chip applies its own
(``set_timing_derate -cell_delay`` for clock-to-output and ``-cell_check``
for setup and hold, and ``set_clock_uncertainty``). Sign-off times the block
with derates of 0.95 and 1.05 on cells and nets. The clock insertion delay is
given as clock tree path arcs, which count when the chip's clocks are
propagated. The output tables are indexed by the whole load of the net, which
includes the output pin's capacitance (the block's own wire to the pin).

The abstract and both models are also kept in ``views/`` of the repository.
They are generated files and name their generator in a header comment.
After the final database changes, ``make views_commit`` copies the new ones
there to be committed. Sign-off's ``rebuilt`` check requires the committed
abstract to equal the built one and the committed models to agree with the
built ones within 1%.

``make check_views``, which ``make signoff`` runs, holds the views to the
final database. The abstract must have the die's size, every signal pin on
its interface's edge (section 2) on the pin layer of the floorplan (Metal3
on the west and east, Metal4 on the north), the ten supply pins on TopMetal2
at the feed points that sign-off uses, and no pin under an obstruction. The
models must have the same pins as the abstract and the corner's voltage.
Setup and hold of selected inputs and clock-to-output of selected outputs of
each interface are timed on the database with its extraction, one corner a
session, from the functional constraints without driver, port budgets,
derates and uncertainty. Outputs are timed at 1 fF and at 20 fF. Every model
figure must lie within 10 ps or 2% of the layout's, whichever is larger.
``make check_views_case`` moves ``bus_out[0]`` to the west edge of a copy of
the abstract and raises one setup figure of the slow model by 50 ps, and the
check must fail on both.

8 Spare cells and metal-only ECOs
=================================

The layout carries 40 logic groups and two delay groups of spare cells, so
that a functional fix found after the base layers are frozen can be made in
the metal and via layers alone. Their contents, places and rules are given in
the Mangosteen-TRK Specification, section 10.5, and every spare cell is
listed by group, kind and place in ``build/flow/results/6_final_spares.txt``,
which ``make check_final`` writes. A logic group holds one flop
(``sg13g2_sdfrbpq_1``), one mux2, one xor2, one delay cell, two ``buf_4``,
two inverters, two nand2, two nor2, one a21oi and one o21ai, with five
``tielo`` cells that hold every input low. A delay group holds eight
``dlygate4sd3_1`` with two ``tielo`` in front of the address and control pins
of a macro of the store row. No output of a spare cell is connected.

Spare cells are named ``spare_gNN_KIND_N`` and ``spare_dNN_KIND_N``, and each
tie net ``spare_..._tie_N_lo``. Every spare cell is FIRM (FIXED in DEF) and
dont_touch, as is every tie net, so no repair or legalization of the flow
uses, moves or removes them. The chip's own tools must keep them as well: a
netlist optimizer at the top must not sweep cells whose outputs are open, and
a structure check at the top needs the same allowance as the block's
sign-off, which names ``spare_*`` for open outputs and tied inputs.

A metal-only ECO on the final database is made as a scripted stage of its
own, as revision 2's ``flow/eco_rev2.sh`` is. It reads ``6_final.odb``,
lifts dont_touch from the spare cells that it takes and from their tie nets,
disconnects their inputs from the tie nets, connects them as the fix needs
and renames each from ``spare_`` to ``eco_spare_``. Every cell keeps its
place, so the base layers stay as they are, and dont_touch is set again on
the taken cells and on every tie net that still has loads. It then clears
the wires of each net whose pins changed, and of each other net whose wires
on Metal1, Via1 or Metal2 lie on a taken spare's pins, and routes them in a
scratch session read from the DEF, where every other net is held as
special wires of its own shapes and patches, so that the router can move
nothing else. A net with shapes on Via4 or above is never loaded or routed
again, and a spare under such a net is not taken, so the masks above Metal4
are reused. The routed wiring is spliced into the DEF and encoded into the
connected database, which keeps its module hierarchy; a database read from
DEF loses it, and the flow's parasitics then do not annotate. The result is
written as a final database of its own
(``build/rev2/flow/results/6_final.odb`` for revision 2), from which the
GDS, the extraction, the reports and the views are made again. Sign-off's
``frozen`` check with ``keep = ["placement", "base_layers"]`` against the
released database shows that only metal and via layers changed, and its
``layers`` list names the masks that must be kept.

A spare flop taken as a register joins the scan chain of its clock between
the nearest flop of that chain and its successor, as the Specification,
section 10.5, describes. Its clock is the leaf net of the path that the
changed RTL gives the register, so equivalence against the changed RTL must
pass, and the scan shift is run again on the new netlist. The chain lengths
in section 5.1 then grow by one for each flop taken.

8.1 Revision 2
--------------

Revision 2 was made this way on release 1.1's final database
(``flow/eco_rev2.sh``, Specification, section 10.6). It adds IRQ_TEST at
0x014 and reads 0x54524B02 from ID. Software tells the revisions apart by ID,
and software of revision 1 must write 0 to IRQ_TEST on revision 2 if it
writes that address at all (Interface, section 8). Release 1.2.1 is revision
2 as routed now, with every mask above Metal4 kept (runs/r19_rev2_masks.rst).
Its ECO took 46 spare cells in six groups (g28, g29, g32, g33, g38 and g39)
and left 734, of them 37 flops, 37 mux2, 40 xor2, 56 delay cells, 80
buffers, 69 inverters, 70 nand2, 73 nor2, 35 aoi21, 34 oai21 and 203 tie
cells. Groups g33 and g32 beside the AHB-Lite registers and g39 beside the
TAP have little logic left, so a later change there takes cells from g34,
g35 and the grid. The three new flops carry their RTL names followed by
``$_`` and their spare names (``u_ahb_regs/irq_force$_eco_spare_g32_flop_0``),
which equivalence needs. Their clock is an hclk leaf, their reset a net of
the ``hresetn`` buffer tree (``u_ahb_regs/net9337``, and ``net3501`` for
FORCE) and their scan enable ``scan_en``, and they sit in chain 6, which now
has 141 flops. Cells, places and pins are release 1.1's, and so are the
masks of Metal5, the top metals and Via4 to TopVia2; the masks of Metal1 to
Metal4 and Via1 to Via3 change.

Besides the 100 nets whose pins changed, the ECO routed 33 nets of release
1.1 again on Metal2 to Metal4, because their wires lay on a taken spare's
pins or met a new wire: 27 found by query (six clock leaves among them,
``clknet_5_0__leaf_hclk``, ``clknet_5_14__leaf_hclk``,
``clknet_5_23__leaf_hclk``, ``clknet_5_25__leaf_hclk``,
``clknet_7_111__leaf_sample_clk_regs`` and
``clknet_6_53_0_sample_clk_regs``) and 6 after a route (``hwdata[22]``,
``hrdata[16]``, ``u_ahb_regs/_199_``, ``u_tap/_115_``, ``u_ahb_regs/_114_``
and ``u_ahb_regs/_246_``); the Specification, section 10.6, names all of
them. The ID select keeps its wiring less the branch to the pin that it lost,
and 11 tie nets left without loads are removed. Every other net keeps release
1.1's wiring. A later metal-only change starts from this database and this
stage.

9 Open items
============

The block passed sign-off at its targets and the release bars in run N and
its release run, release 1.1 (runs/r17_spare_cells.rst), as release 1.0.1 did
in run L (runs/r16_release_1_0_1.rst). With the diodes at the memories, the
database of release 1.1's sources passed sign-off again in run T, the
working build of commit ``04e8c6a``, and the antenna ratios of both final
GDS, measured with the macros' metal and gates, are within the limit
(runs/r21_memory_diodes.rst); no release has been made from that build.
Revision 2, release 1.2.1, has not passed sign-off: run Q gave SIGNOFF OPEN,
with one goal open under a ``tool:`` row, and its release run SIGNOFF FAIL
on that goal alone (runs/r19_rev2_masks.rst, sections 5 and 6). Run T's
revision 2 gave SIGNOFF OPEN on the same goal alone.
The items that remain open at the hand-off are listed in the following
table.

+------------------------+--------------------------------------------------------+-------------------------+
| Item                   | State                                                  | Record                  |
+========================+========================================================+=========================+
| Timing models          | The Liberty models carry no OCV derate and no clock    | Section 7               |
|                        | uncertainty, so the chip applies its own.              |                         |
+------------------------+--------------------------------------------------------+-------------------------+
| BIST power             | Sign-off charges every buffer macro with the accesses  | Section 2.4             |
|                        | of the one under test: 109.1 mW, against 96.1 mW with  |                         |
|                        | the counted accesses. The grid passes at the higher    |                         |
|                        | figure.                                                |                         |
+------------------------+--------------------------------------------------------+-------------------------+
| RTL comparison         | 846 of 21,220 compare points rest on 20,000 random     | runs/r17, section 5     |
|                        | cycles, not on a proof.                                |                         |
+------------------------+--------------------------------------------------------+-------------------------+
| Revision 2 sign-off    | Run Q (clean clone) gave SIGNOFF OPEN: cells_removed   | runs/r19, sections 1,   |
|                        | reads 56 against the plan's 46 renamed spares, a fault | 5 and 6; signoff/pending|
|                        | of the frozen check's listings (``tool:`` row; ``make  |                         |
|                        | eco_names`` stands in). Every frozen item passes: the  |                         |
|                        | masks above Metal4 are reused.                         |                         |
+------------------------+--------------------------------------------------------+-------------------------+
| Revision 2 slack       | The worst new path has +0.379 ns in the flow's timing  | runs/r19, section 4     |
|                        | (+0.733 ns in release 1.2), its wires held to Metal2   |                         |
|                        | to Metal4; +0.392 ns on run T's database.              |                         |
+------------------------+--------------------------------------------------------+-------------------------+
| Release with the       | The committed views and the figures of run T come from | runs/r21_memory_diodes  |
| diodes                 | a working build that continued run S; no release has   |                         |
|                        | been made from it. A release needs make signoff from a |                         |
|                        | clean checkout of its commit. The release bars of      |                         |
|                        | trk.toml passed on run T's build.                      |                         |
+------------------------+--------------------------------------------------------+-------------------------+
