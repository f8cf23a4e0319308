=============================================================================
Mangosteen-TRK Integration
=============================================================================

1 Views
=======

The block is handed over as a hard macro. The Makefile builds its views from
the routed database, and they are listed in the following table.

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
| Netlist    | Final Verilog netlist with the scan chains stitched    | none                           |
+------------+--------------------------------------------------------+--------------------------------+
| SPEF       | Parasitics extracted from the routed layout            | slow with maximum RC, fast     |
|            |                                                        | with minimum RC                |
+------------+--------------------------------------------------------+--------------------------------+
| SDC        | Constraints of the block                               | ``func``, ``shift`` and        |
|            |                                                        | ``bist``                       |
+------------+--------------------------------------------------------+--------------------------------+
| Reports    | Static drop and current density at the peak workload,  | typical, ``func``              |
|            | BIST simulation on the final netlist                   |                                |
+------------+--------------------------------------------------------+--------------------------------+

Each Liberty view is written with one corner loaded and without the port
driving cell, so the chip's own drivers count once. The SRAM arcs come from
the kit's views. The macros' fast view is characterized at −55 °C and serves
the fast corner of the standard cells. Area, power, slack and drop will be
measured on the routed database and given with the views.

2 Outline, pins and supplies
============================

The block is a rectangle near 2:1 with its long side east-west. Its core is
derived in the Mangosteen-TRK Specification, section 10.1. Signals use Metal1
to TopMetal1, and TopMetal2 carries power alone. The LEF obstructs every
routing layer over the block except at the supply taps, so the chip routes no
signal across it.

The pins lie on three sides, as the following table shows. The order of the
pins along each side and their layers are given by the LEF.

+----------+------------------------------------------------------------------------+----------+
| Side     | Ports                                                                  | Pins     |
+==========+========================================================================+==========+
| West     | ``mode_valid``, ``mode_data``, ``bus_in``                              | 213      |
+----------+------------------------------------------------------------------------+----------+
| East     | ``sum_valid``, ``sum_data``, ``sum_tag``, ``bus_out``                  | 225      |
+----------+------------------------------------------------------------------------+----------+
| North    | AHB-Lite, ``irq``, ``tms``, ``tdi``, ``tdo``, ``test_mode``,           | 114      |
|          | ``scan_en``, ``scan_in``, ``scan_out``, the three clocks and the three |          |
|          | resets                                                                 |          |
+----------+------------------------------------------------------------------------+----------+
| South    | none                                                                   | 0        |
+----------+------------------------------------------------------------------------+----------+

The block is fed at five VDD and five VSS taps on TopMetal2, one pair near
each corner and one at the centre. Their places are the VDD and VSS pins of
the LEF, and the chip's TopMetal2 straps must reach all ten. The macros'
``VDD!`` and ``VDDARRAY!`` are joined to VDD inside the block. The block's
static drop limit (Specification, section 11.3) counts from the taps, so the
chip's drop up to the taps comes on top and must fit the chip's own share of
the supply budget. The block draws 110.4 mW at its peak, the sustained
workload at the typical corner (Specification, section 11.2).

3 Clocks and resets
===================

The three clocks are mutually asynchronous and need no phase relation. The
chip must supply them and the resets as the following table requires.

+------------------+--------------------------------------------------------------------------------+
| Signal           | Requirement                                                                    |
+==================+================================================================================+
| ``sample_clk``   | Period in each mode no shorter than in the Specification, section 2.1. BIST    |
|                  | runs at the functional period.                                                 |
+------------------+--------------------------------------------------------------------------------+
| ``hclk``         | Period in each mode no shorter than in section 2.1. Running whenever           |
|                  | ``hresetn`` is asserted.                                                       |
+------------------+--------------------------------------------------------------------------------+
| ``tck``          | Period in each mode no shorter than in section 2.1. Duty cycle 50%, because    |
|                  | ``tdo`` is launched on the falling edge.                                       |
+------------------+--------------------------------------------------------------------------------+
| ``sample_rst_n`` | Asynchronous. Low for at least its minimum length (Specification, section 2.2) |
|                  | with every clock running.                                                      |
+------------------+--------------------------------------------------------------------------------+
| ``hresetn``      | Asserted asynchronously and released synchronously to ``hclk`` within the      |
|                  | AHB-Lite input budget. Low for at least its minimum length.                    |
+------------------+--------------------------------------------------------------------------------+
| ``trst_n``       | Low for at least its minimum length. Released synchronously to ``tck`` within  |
|                  | the TAP input budget (0 to 20 ns after the edge), where the block times its    |
|                  | recovery and removal at the TAP registers. Held low whenever ``tck`` is not    |
|                  | running.                                                                       |
+------------------+--------------------------------------------------------------------------------+
| ``test_mode``    | 0 in functional use. Static in test.                                           |
+------------------+--------------------------------------------------------------------------------+

The clock uncertainty of the timing views (Specification, section 2.1) must
cover the jitter of the chip's clocks at the block's clock pins. Each reset
may be asserted alone or with the others, in any order. What the ports do
then is given in the Mangosteen-TRK Interface, section 2.

4 Sample sources
================

The channelizer and the demodulator must keep these rules:

* After ``sample_rst_n`` rises, ``mode_valid`` and ``sum_valid`` stay low for
  the number of ``sample_clk`` edges that the Specification, section 2.2,
  requires. The first mode sample after that is number 0.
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

The eight scan chains run from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to
5 are clocked by ``sample_clk``, chain 6 by ``hclk`` and chain 7 by ``tck``.
For shift, ``test_mode`` and ``scan_en`` are 1 and every clock runs at its
shift period.
With ``test_mode`` at 1 the three reset ports act directly on their domains,
so the chip's test controller holds them high during shift. The chain outputs
are low whenever ``scan_en`` is low. The chain lengths of the layout netlist
are given in the following table.

+---------+----------------+-------+
| Chain   | Clock          | Flops |
+=========+================+=======+
| 0 to 4  | ``sample_clk`` | 1,015 |
+---------+----------------+-------+
| 5       | ``sample_clk`` | 1,011 |
+---------+----------------+-------+
| 6       | ``hclk``       | 138   |
+---------+----------------+-------+
| 7       | ``tck``        | 79    |
+---------+----------------+-------+

BIST is started from the TAP (instruction BIST, 0b1000) or by software through
BIST_CTRL, and its result is read in the TAP's BIST register or in STATUS.
The length of a run is given in the Specification, section 8.
``sample_rst_n`` must stay high throughout.

The block has its own TAP controller, so the chip selects it on its test
port, for example through a TAP linking multiplexer. ``tdo`` is always driven
and is 0 outside Shift-IR and Shift-DR. The chip supplies the high-impedance
state if its TDO pin needs one.

6 Port timing
=============

The budgets in the port table of the Mangosteen-TRK Interface are the chip's
share of each period. They count from the mean clock arrival at the block's
port registers, and their minimum is 0, so the block meets hold against an
input that changes right at the clock edge. The block's share is what remains
of the period after the budget and the setup uncertainty, as the following
table shows.

+----------------------------------+------------+--------------------------------+
| Ports                            | Period     | Left inside the block          |
+==================================+============+================================+
| Mode input                       | 8 ns       | 4.55 ns                        |
+----------------------------------+------------+--------------------------------+
| Sum input                        | 8 ns       | 3.75 ns                        |
+----------------------------------+------------+--------------------------------+
| ``bus_in``, ``bus_out``          | 8 ns       | 4.15 ns                        |
+----------------------------------+------------+--------------------------------+
| AHB-Lite, in and out             | 10 ns      | 5.20 ns                        |
+----------------------------------+------------+--------------------------------+
| ``irq``                          | 10 ns      | 4.70 ns                        |
+----------------------------------+------------+--------------------------------+
| ``tms``, ``tdi``                 | 50 ns      | 29.70 ns                       |
+----------------------------------+------------+--------------------------------+
| ``tdo``                          | 50 ns      | 4.70 ns                        |
+----------------------------------+------------+--------------------------------+
| Every port in the ``shift`` mode | 40 ns      | 29.75 ns (``sample_clk``),     |
|                                  |            | 29.70 ns (``hclk``, ``tck``)   |
+----------------------------------+------------+--------------------------------+
| ``tdo`` in the ``shift`` mode    | 40 ns      | 9.70 ns                        |
+----------------------------------+------------+--------------------------------+

``tdo`` is launched on the falling edge, half a period into the cycle, which
leaves 25 − 20 − 0.30 = 4.70 ns at 20 MHz and 20 − 10 − 0.30 = 9.70 ns in the
``shift`` mode. The views assume an ``sg13g2_buf_4`` driving every input and
20 fF on every output. A larger load must be buffered by the chip.

7 View files
============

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

The netlists are the final stage's, with top-level names that begin with a
digit (buffers added by the ECO) written as escaped identifiers, because
OpenROAD writes them bare and Verilog readers reject them. The mode SDC files
need no script of the project. Their port budgets name the register whose
clock arrival is nearest the mean at both corners as the reference pin, as
sign-off chooses it.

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
for setup and hold). The clock insertion delay is given as clock tree path
arcs, which count when the chip's clocks are propagated. The output tables are
indexed by the whole load of the net, which includes the output pin's
capacitance (the block's own wire to the pin).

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
