=============================================================================
Mangosteen-TRK Specification
=============================================================================

1 Design
========

Mangosteen-TRK measures the pointing error of a gateway antenna from its own
traffic. The feed's higher-order-mode channel (TE21, or TE01 on some feeds) is
equalized for its dispersion across the band and then correlated against the
sum signal that the demodulator rebuilds from its decisions. The block is one
level, ``trk``, implemented flat in IHP SG13G2 (kit ``ihp-sg13g2``) at 125 MHz.

Mode samples enter on the west edge and are written into a delay buffer of
4,096 samples. Sum samples enter on the east edge, each with a 12-bit tag that
names the mode sample it belongs to. The tagged mode sample and its neighbours
are read from the buffer, equalized by a complex FIR with a unity main tap and
NTAPS adaptive taps, and correlated against the sum sample. At the end of each
window the correlator divides its sums into the complex pointing error ε. The
sign of the loop error e(n) = y(n) − ε·s(n) adapts the taps by sign-error LMS.
Tap sets for 256 operating points (channel slot, polarization and feed
temperature) are kept in a coefficient store and exchanged on a set change.

The channelizer's 192-bit bus to the demodulator crosses the block from west
to east through two registers, with a fixed latency of two cycles. Software
reaches the block through a 32-bit AHB-Lite slave with an interrupt. Test
reaches it through full scan and an IEEE 1149.1 TAP, and memory BIST covers all
14 macros.

Both sample inputs are valid-qualified 20-bit streams without backpressure.
The block takes one complex sample per cycle on each, 125 MS/s. The sustained
workload run of the testbench measured 125.0 MS/s (commit ``e81bb13``).

NTAPS, the number of adaptive taps, is 3. It was fixed after the first
synthesis, which gave 53,426 cells (751,274 µm² of cells) at NTAPS = 4, about
5,600 cells a tap. Of the legal values 3 to 6, NTAPS = 3 comes nearest the
estimate of 32,000 cells, which counts mostly tap multipliers. At NTAPS = 3
synthesis gave 46,411 cells (665,634 µm² of cells, commit ``5d206b3``).
NTAPS remains a parameter
of the design, the rules below hold for every legal value, and figures that
depend on it are given for 3.

2 Clocks, resets and modes
==========================

2.1 Clocks
----------

The three clocks are mutually asynchronous. Their periods and uncertainties
are listed in the following table, and SDC clock names equal the port names.

+----------------+------------------+-----------+---------+-------------+-------------+--------------------------+
| Clock          | Reset            | Function  | Shift   | Setup       | Hold        | Logic                    |
|                |                  | period    | period  | uncertainty | uncertainty |                          |
+================+==================+===========+=========+=============+=============+==========================+
| ``sample_clk`` | ``sample_rst_n`` | 8.0 ns    | 40 ns   | 250 ps      | 50 ps       | Sample path, delay       |
|                |                  |           |         |             |             | buffer, coefficient      |
|                |                  |           |         |             |             | store, BIST,             |
|                |                  |           |         |             |             | sample-domain registers  |
+----------------+------------------+-----------+---------+-------------+-------------+--------------------------+
| ``hclk``       | ``hresetn``      | 10.0 ns   | 40 ns   | 300 ps      | 50 ps       | AHB-Lite slave, hclk     |
|                |                  |           |         |             |             | registers, interrupt     |
+----------------+------------------+-----------+---------+-------------+-------------+--------------------------+
| ``tck``        | ``trst_n``       | 50.0 ns   | 40 ns   | 300 ps      | 50 ps       | TAP controller           |
+----------------+------------------+-----------+---------+-------------+-------------+--------------------------+

2.2 Resets
----------

Every reset is active low and asserted asynchronously. The release differs by
domain.

``sample_rst_n`` is released through ``trk_reset_sync`` (two flops) in
``sample_clk``. The synchronized reset is high before the third rising
``sample_clk`` edge after ``sample_rst_n`` rises, and samples are taken from
that edge on. A release close to an edge can cost one more edge, so the
sources hold ``mode_valid`` and ``sum_valid`` low for at least four rising
edges after ``sample_rst_n`` rises. Mode sample number 0 is then the first mode
sample after reset on both sides.

``hresetn`` follows the AMBA convention. The system asserts it asynchronously
and releases it synchronously to ``hclk``. The hclk domain uses it directly as
its asynchronous reset, without a synchronizer, so the address phase sampled
on the first rising ``hclk`` edge after the release is accepted. The release is
timed as an AHB-Lite input.

``trst_n`` is used directly in the tck domain, so the TAP acts on the first
rising ``tck`` edge after the release. The release is held to the same input
budget as ``tms`` and ``tdi`` (0 to 20 ns against ``tck``), and its recovery
and removal at the TAP registers are timed in the ``func`` and ``bist`` modes.

A reset of one domain alone clears that domain and leaves the others running.
The following table gives what each reset clears and what the other domains
see of it.

+------------------+------------------------------------+----------------------------+----------------------------------+
| Reset alone      | Cleared                            | Kept                       | Seen by the other domains        |
+==================+====================================+============================+==================================+
| ``sample_rst_n`` | Sample pipeline, packer, window,   | Macro contents, the        | sample_ready falls. The hclk     |
|                  | tag count, fill count, tap         | pass-through registers     | side ends sample-domain accesses |
|                  | accumulators (to 0), correlator, ε | (they have no reset and    | with ERROR and the TAP drops     |
|                  | and live ε (to 0), store and BIST  | the bus keeps flowing)     | BIST starts. STATUS.SAMPLE_READY |
|                  | sequencers, sample-domain          |                            | reads 0.                         |
|                  | registers (to their reset values), |                            |                                  |
|                  | live index (0), live-valid (0),    |                            |                                  |
|                  | STORE_LOST (to 1), the sample end  |                            |                                  |
|                  | of every crossing                  |                            |                                  |
+------------------+------------------------------------+----------------------------+----------------------------------+
| ``hresetn``      | AHB-Lite slave, hclk registers,    | Everything in the sample   | hclk_ready falls. The sample     |
|                  | ``irq`` (low), the hclk end of     | and tck domains, including | side drops its acknowledge,      |
|                  | every crossing                     | settings and the store     | ignores requests and discards    |
|                  |                                    |                            | events that have not yet reached |
|                  |                                    |                            | IRQ_STATUS.                      |
+------------------+------------------------------------+----------------------------+----------------------------------+
| ``trst_n``       | TAP controller (to                 | Everything else. A BIST    | tck_ready falls. The sample side |
|                  | Test-Logic-Reset, instruction      | run already started        | ignores TAP requests.            |
|                  | IDCODE), the tck end of every      | continues.                 |                                  |
|                  | crossing                           |                            |                                  |
+------------------+------------------------------------+----------------------------+----------------------------------+

Each reset must last long enough for the other domains to see its ready level
fall and clear their own ends of the crossings while the reset is still
asserted, so that both ends are idle when it is released. The domain's own
logic is cleared at once by the asynchronous assertion and needs no clock
edge. The minimum lengths, which hold with every clock running, are given in
the following table.

+------------------+--------------+------------------------------------------------------------------------+
| Reset            | Minimum      | Reason                                                                 |
+==================+==============+========================================================================+
| ``sample_rst_n`` | 200 ns       | The tck side needs up to three ``tck`` edges (150 ns) to see           |
|                  |              | sample_ready low through its synchronizer and clear its end. 200 ns is |
|                  |              | four ``tck`` periods. It also spans 20 ``hclk`` edges, against the     |
|                  |              | three (30 ns) that the hclk side needs.                                |
+------------------+--------------+------------------------------------------------------------------------+
| ``hresetn``      | 40 ns (four  | The sample side sees hclk_ready low through its synchronizer and       |
|                  | ``hclk``     | clears its ends within three ``sample_clk`` edges (24 ns).             |
|                  | cycles)      |                                                                        |
+------------------+--------------+------------------------------------------------------------------------+
| ``trst_n``       | 100 ns (two  | The sample side sees tck_ready low and clears its end within three     |
|                  | ``tck``      | ``sample_clk`` edges (24 ns). The TAP controller itself is cleared     |
|                  | cycles)      | asynchronously. Two ``tck`` cycles leave margin over both.             |
+------------------+--------------+------------------------------------------------------------------------+

When ``tck`` is not running, ``trst_n`` must be held low.

No port accepts a transfer while the logic behind it is in reset. The sample
inputs are ignored until the synchronized sample reset is released. The
AHB-Lite slave answers sample-domain accesses with ERROR while SAMPLE_READY is
0. The outcome at each port is given in the Mangosteen-TRK Interface, section
2.

2.3 Crossings
-------------

Every crossing between domains follows these rules:

* Levels pass through ``trk_sync`` (two flops). Each domain drives a ready
  level that is 0 in reset and 1 from the cycle after its release.
  sample_ready goes to ``hclk`` and ``tck``, and hclk_ready and tck_ready go
  to ``sample_clk``.
* Requests use a four-phase handshake. The requester raises req with its data
  held. The responder acts on the synchronized req and raises ack with its
  response held. The requester drops req on the synchronized ack, and the
  responder drops ack once it sees req low. The requester waits for ack low
  before its next request. Data are taken only when qualified by the
  synchronized req or ack. Both levels reset to 0, which is idle, so a reset
  can never create a request.
* Each end is reset asynchronously by its own domain's reset only. While the
  other side's synchronized ready is low, an end clears its handshake state
  synchronously. A requester then ends its request with an error, and a
  responder drops ack and ignores req. A responder acts on a request only after
  it has seen req low once since its own reset.
* Events from the sample domain to ``hclk`` (window closed, slip, set change
  done, BIST done) set a sticky pending level. The hclk side sets the
  IRQ_STATUS bit on the synchronized pending level and raises an ack level. The
  sample side clears pending on the synchronized ack, and the hclk side drops
  ack once it sees pending low. Events of one kind that occur during a round
  trip are queued and sent as one further round trip after it has ended, so
  every event sets its IRQ_STATUS bit at least once after it occurs. While
  hclk_ready is low the sample side clears its pending and queued flags.

The crossings are listed in the following table.

+----------------+----------------+--------------+----------------------------------------------------+
| From           | To             | Kind         | Content                                            |
+================+================+==============+====================================================+
| ``hclk``       | ``sample_clk`` | Handshake    | Sample-domain register and store accesses          |
|                |                |              | (address, write data, read data, OKAY or ERROR)    |
+----------------+----------------+--------------+----------------------------------------------------+
| ``hclk``       | ``sample_clk`` | Handshake    | BIST start from BIST_CTRL                          |
+----------------+----------------+--------------+----------------------------------------------------+
| ``tck``        | ``sample_clk`` | Handshake    | BIST start from the TAP                            |
+----------------+----------------+--------------+----------------------------------------------------+
| ``sample_clk`` | ``hclk``       | Event        | WINDOW, SLIP, SET_DONE and BIST_DONE               |
+----------------+----------------+--------------+----------------------------------------------------+
| ``sample_clk`` | ``hclk``,      | Level        | sample_ready, BIST busy, done, fail and failing    |
|                | ``tck``        |              | macro                                              |
+----------------+----------------+--------------+----------------------------------------------------+
| ``hclk``,      | ``sample_clk`` | Level        | hclk_ready, tck_ready                              |
| ``tck``        |                |              |                                                    |
+----------------+----------------+--------------+----------------------------------------------------+

Every crossing path and the path from ``sample_rst_n`` to its synchronizer is
bounded to 8 ns, one sample period, with no hold check. The failing macro index
is four bits wide. It changes only at the start of a run and while BIST_BUSY is
1, so it is read coherently while BIST_DONE is 1, except in the first cycles of
a run that the other port started.

2.4 Modes
---------

Three timing modes are signed off, as the following table shows.

+-----------+--------------------------------------+--------------------+--------------------------------+
| Mode      | Held by case analysis                | Clocks             | Use                            |
+===========+======================================+====================+================================+
| ``func``  | ``test_mode`` = 0, ``scan_en`` = 0   | Functional periods | Functional operation           |
+-----------+--------------------------------------+--------------------+--------------------------------+
| ``shift`` | ``test_mode`` = 1, ``scan_en`` = 1   | All three at 40 ns | Scan shift                     |
+-----------+--------------------------------------+--------------------+--------------------------------+
| ``bist``  | ``test_mode`` = 0, ``scan_en`` = 0,  | Functional periods | Memory BIST on ``sample_clk``  |
|           | BIST active = 1                      |                    | at 125 MHz                     |
+-----------+--------------------------------------+--------------------+--------------------------------+

``test_mode`` is static during test. It bypasses the sample reset
synchronizer, so that ``sample_rst_n`` drives the sample domain's reset
directly. The clock gates (``trk_clock_gate`` around ``sg13g2_slgcp_1``) take
``scan_en`` as their test enable.

3 Units and pipeline
====================

3.1 Units
---------

Each unit is one module in one file. Kit cells and macros are instantiated
only in the wrappers. The units are listed in the following table.

+----------------------+------------------------------------------------------------------------------+
| Module               | Function                                                                     |
+======================+==============================================================================+
| ``trk``              | Top level, reset synchronizer and ready synchronizers                        |
+----------------------+------------------------------------------------------------------------------+
| ``trk_delay_buffer`` | Mode input register, sum input register, packer, ten 512x16 macros, read     |
|                      | window and tap span                                                          |
+----------------------+------------------------------------------------------------------------------+
| ``trk_equalizer``    | Unity main tap and NTAPS complex adaptive tap slices with sign-error LMS     |
+----------------------+------------------------------------------------------------------------------+
| ``trk_correlator``   | Window sums, floors, divider, live ε and adaptation hold                     |
+----------------------+------------------------------------------------------------------------------+
| ``trk_coef_store``   | Store sequencer, four 256x64 macros, live index and live-valid               |
+----------------------+------------------------------------------------------------------------------+
| ``trk_passthrough``  | 192-bit bus, two register stages                                             |
+----------------------+------------------------------------------------------------------------------+
| ``trk_ahb_regs``     | AHB-Lite slave, hclk registers, interrupt, requester for the sample domain   |
+----------------------+------------------------------------------------------------------------------+
| ``trk_sample_regs``  | Sample-domain registers and their responder                                  |
+----------------------+------------------------------------------------------------------------------+
| ``trk_mbist``        | March C− on all 14 macros through their BIST ports                           |
+----------------------+------------------------------------------------------------------------------+
| ``trk_tap``          | IEEE 1149.1 TAP controller with IDCODE, BYPASS and BIST                      |
+----------------------+------------------------------------------------------------------------------+
| ``trk_sync``         | Two-flop level synchronizer                                                  |
+----------------------+------------------------------------------------------------------------------+
| ``trk_reset_sync``   | Reset synchronizer with the ``test_mode`` bypass                             |
+----------------------+------------------------------------------------------------------------------+
| ``trk_clock_gate``   | Clock gate around ``sg13g2_slgcp_1``                                         |
+----------------------+------------------------------------------------------------------------------+
| ``trk_sram_512x16``  | Wrapper of ``RM_IHPSG13_1P_512x16_c2_bm_bist``                               |
+----------------------+------------------------------------------------------------------------------+
| ``trk_sram_256x64``  | Wrapper of ``RM_IHPSG13_1P_256x64_c2_bm_bist``                               |
+----------------------+------------------------------------------------------------------------------+

3.2 Pipeline
------------

The sample path advances in every cycle with a valid bit in each stage. Stage n
is the set of registers loaded by edge E0+n, where edge E0 captures the sum
sample at the east edge. The mode input register captures on the same edge.
The stages are listed in the following table.

+---------+-------------------------------------------------------------------------------------------+
| Stage   | Work                                                                                      |
+=========+===========================================================================================+
| 0       | ``sum_valid``, ``sum_data`` and ``sum_tag`` captured at the east edge, mode sample        |
|         | captured at the west edge                                                                 |
+---------+-------------------------------------------------------------------------------------------+
| 1       | Distance of the tag behind the newest mode sample, word gap and tag sequence              |
+---------+-------------------------------------------------------------------------------------------+
| 2       | Range, fill and refill decisions, window words W−1 to W+2 of the newest sample            |
+---------+-------------------------------------------------------------------------------------------+
| 3       | Lanes of the span selected                                                                |
+---------+-------------------------------------------------------------------------------------------+
| 4       | Tap span x(t−PRE) to x(t+POST) taken from the window slots, sample validity decided       |
+---------+-------------------------------------------------------------------------------------------+
| 5       | Sample vector enters the equalizer, product ε·s started, window membership counted        |
+---------+-------------------------------------------------------------------------------------------+
| 6, 7    | Complex tap products in two-stage multipliers (10 × 16 bits). Coefficients are read in    |
|         | stage 6.                                                                                  |
+---------+-------------------------------------------------------------------------------------------+
| 8       | Tap sum Y and output y, with the main tap added                                           |
+---------+-------------------------------------------------------------------------------------------+
| 9       | Loop error E, using live ε                                                                |
+---------+-------------------------------------------------------------------------------------------+
| 10      | Complex sign of E registered beside each tap slice                                        |
+---------+-------------------------------------------------------------------------------------------+
| 11      | Accumulators updated at edge E0+11                                                        |
+---------+-------------------------------------------------------------------------------------------+

Buffer reads run beside these stages. The missing words of the newest window
are requested in the order W, W+1, W+2 and W−1. The port registers load at the
next edge and the macro reads at the edge after. The data are captured beside
the pins at the following edge and land in their slot at the one after that.
A sample therefore takes its span from words fetched for earlier samples,
which the prefetch of W+2 and the invalid samples of a refill (section 5.4)
provide.

The update of a sample lands six cycles after the sample enters the
equalizer at stage 5. The bound is ten cycles, so four are kept for stages
that timing closure may add. Because coefficients are read between E0+5 and
E0+6, a sample captured at E0 uses every update of the samples captured at or
before E0−6. The sample vector travels with its sample to stage 11, so tag
jumps and gaps in ``sum_valid`` never misalign an update. The correlator
counts window membership at stage 5 and accumulates at stage 10 or later.
The stage of the sums is free because only membership is visible.

4 Arithmetic
============

4.1 Tap offsets
---------------

With PRE = NTAPS / 2 (integer division) and POST = NTAPS − PRE, adaptive tap k
(k = 0 to NTAPS − 1) sits at sample offset o = k − PRE for k < PRE and
o = k − PRE + 1 otherwise. The offsets for each legal NTAPS follow.

+----------+--------------------------------+
| NTAPS    | Offsets of taps 0 to NTAPS − 1 |
+==========+================================+
| 3        | −1, +1, +2                     |
+----------+--------------------------------+
| 4        | −2, −1, +1, +2                 |
+----------+--------------------------------+
| 5        | −2, −1, +1, +2, +3             |
+----------+--------------------------------+
| 6        | −3, −2, −1, +1, +2, +3         |
+----------+--------------------------------+

4.2 Formats
-----------

Every value is two's complement unless stated. The formats are listed in the
following table and derived below it.

+------------------------+------------------------------+--------------------------------------------+
| Value                  | Format                       | Range                                      |
+========================+==============================+============================================+
| x, s (mode, sum        | 10 bits signed, I and Q      | −512 to 511                                |
| sample)                |                              |                                            |
+------------------------+------------------------------+--------------------------------------------+
| A (tap accumulator)    | 32 bits signed, saturating   | −2^31 to 2^31 − 1                          |
+------------------------+------------------------------+--------------------------------------------+
| c (coefficient)        | 16 bits signed, 2^15 = 1.0   | c = A[31:16], −1.0 to 1.0 − 2^−15          |
+------------------------+------------------------------+--------------------------------------------+
| p (tap product)        | 27 bits signed, exact        | \|p\| < 2^25                               |
+------------------------+------------------------------+--------------------------------------------+
| Y (tap sum)            | 30 bits signed, exact        | \|Y\| < 2^28 at NTAPS = 6                  |
+------------------------+------------------------------+--------------------------------------------+
| y (equalizer output)   | 12 bits signed, saturated    | −2,048 to 2,047                            |
+------------------------+------------------------------+--------------------------------------------+
| ε (pointing error)     | 16 bits signed, 2^13 = 1.0   | −32,767 to 32,767                          |
+------------------------+------------------------------+--------------------------------------------+
| E (loop error)         | 27 bits signed, exact        | \|E\| < 2^25 + 2^24                        |
+------------------------+------------------------------+--------------------------------------------+
| u (update term)        | 12 bits signed               | −1,024 to 1,024                            |
+------------------------+------------------------------+--------------------------------------------+
| C (correlation)        | 39 bits signed, I and Q      | \|C\| ≤ 2^37                               |
+------------------------+------------------------------+--------------------------------------------+
| P (sum power)          | 36 bits unsigned             | P ≤ 2^35                                   |
+------------------------+------------------------------+--------------------------------------------+
| N (valid count)        | 17 bits unsigned             | N ≤ 2^16                                   |
+------------------------+------------------------------+--------------------------------------------+

The equalizer forms, for each adaptive tap k with coefficient c_k and sample
x_k = x(t + o_k)::

   pI_k = cI_k·xI_k − cQ_k·xQ_k
   pQ_k = cI_k·xQ_k + cQ_k·xI_k
   YI   = xI(t)·2^15 + Σ pI_k        (YQ likewise)
   yI   = sat12( floor(YI / 2^15) )   (yQ likewise)

Each term of p is at most 2^15 · 2^9 = 2^24 in magnitude, so \|p\| < 2^25 and 27
bits hold it. At NTAPS = 6, \|Y\| < 6·2^25 + 2^24 < 2^28, so 29 bits would hold
Y. It is carried in 30. The division by 2^15 is an arithmetic shift. With every
adaptive tap at 0, y equals x, so y has two bits of headroom above a
full-scale input for the echo that the taps add or remove. Beyond that it
saturates, I and Q separately.

The loop error and its complex sign are::

   EI = yI·2^13 − (εI·sI − εQ·sQ)
   EQ = yQ·2^13 − (εI·sQ + εQ·sI)
   aI = +1 if EI ≥ 0, else −1        (aQ likewise)

y·2^13 is at most 2^24 in magnitude and each product ε·s at most 2^24, so
\|E\| < 2^25 + 2^24 in 27 bits. E is exact and only its sign is used.

The update of tap k, with S = CTRL.LMS_SHIFT (0 to 15), is::

   uI = aI·xI_k + aQ·xQ_k
   uQ = aQ·xI_k − aI·xQ_k
   AI ← sat32( AI − uI·2^S )
   AQ ← sat32( AQ − uQ·2^S )

This is w ← w − μ·csgn(e)·conj(x). The update subtracts, which moves each tap
against the correlation of the error with its sample and so reduces the
error. u reaches +1,024 when both parts of x are −512 and both signs are −1,
so u needs 12 bits. One update moves a coefficient by u·2^(S−31) of 1.0, so μ
is 2^(S−31) per sample LSB.

ε is the ratio of the correlation to the sum power. It is 16 bits signed with
2^13 = 1.0, which covers nearly ±4 at a resolution of 2^−13. The divider never
produces −32,768, so the range is symmetric.

The correlator adds, for each valid sample::

   CI += yI·sI + yQ·sQ
   CQ += yQ·sI − yI·sQ
   P  += sI² + sQ²
   N  += 1

Each product y·s is at most 2^11 · 2^9 = 2^20 in magnitude, so one sample adds
at most 2^21 to C. A window holds at most 2^16 samples, so \|C\| ≤ 2^37, which
needs 39 bits. One sample adds at most 2^19 to P, so P ≤ 2^35 fits 36 bits
unsigned. N reaches 2^16 and needs 17 bits.

The divider gives, for I and Q separately::

   ε = sign(C) · min( floor(|C|·2^13 / P), 32,767 )

The quotient is truncated toward zero and saturated. The divider runs only
when the floors pass (section 6.1), so P > 0. It is sequential and finishes
within 64 ``sample_clk`` cycles of the window's close, the length of the
shortest window.

5 Delay buffer
==============

5.1 Numbering, packing and writes
---------------------------------

Mode sample number m counts mode samples (``mode_valid`` = 1) from 0 after the
sample reset. It is 12 bits wide and wraps. BIST does not restart it, so the
block's numbering and the source's agree for as long as ``sample_rst_n`` stays
high.

The packer collects eight samples into a 160-bit word. The word address is
m[11:3] and the lane m[2:0]. Lane j occupies word bits [20j+19:20j], with I in
the upper ten. Macro i (0 to 9) holds word bits [16i+15:16i], so the buffer is
512 words of 160 bits.

The macros have a single port. A completed word waits in a one-word holding
buffer. A read wins a collision with the write, but a word that has waited one
cycle takes the port in the next. The holding buffer is therefore free long
before the next word completes eight samples later, and no mode sample is
lost. During BIST the packer keeps counting and drops its completed words,
and the port is held as section 8 describes.

5.2 Window
----------

For a sum sample with tag t, the window holds words W−1, W and W+1, where
W = t[11:3]. Word W+2 is prefetched, so the stream needs one read per eight
sum samples. Four slots, indexed by word address bits [1:0], hold these four
consecutive words. Each slot has an address and a valid bit. The valid bit is
cleared when the packer writes that address, throughout BIST, at reset and at
the start of a refill. The span x(t+o) for o = −PRE to +POST is taken from the
slots at stage 4. With at most three taps on either side it always lies in
words W−1 to W+1.

5.3 Legal delay range
---------------------

The distance of a tag behind the newest mode sample is
d = (newest − t) mod 4,096, where newest is the number of the last mode sample
captured on or before edge E0. Before the first mode sample after reset,
newest is 4,095. A sample is in range if 48 ≤ d ≤ 4,032.

The lower bound follows from the writes. The window reads words up to W+2. A
word is written at most four cycles after its last sample is captured (two
register stages and at most one cycle behind a read), and the next word takes
at least eight cycles to complete. If the newest sample lies in word W+4 or later, word
W+3 is complete, so W+2 was written before E0. Since t ≥ 8W, that needs
d ≥ 32. The range starts two words later, at 48, so that a delay that moves by
up to 16 samples between mode and sum streams stays in range.

The upper bound follows from the overwrite. The oldest word in the window is
W−1, which is overwritten when the packer writes word W+511 at the same
address, after that word's last sample 8W + 4,095 is captured. With
d ≤ 4,032 and t ≤ 8W + 7, the newest sample is at most 8W + 4,039, so at least
56 more mode samples, and as many cycles, pass before the overwrite. The span
is taken four cycles after E0. The range ends eight words short of the buffer
to keep that margin. A slot that is overwritten anyway loses its valid bit, so
such a sample is found invalid and never reads the new data.

5.4 Fill and refill
-------------------

After reset and after BIST the macros hold no usable samples. The fill count
counts the words whose lane 7 sample was captured after the sample reset's
release or after the last BIST end, and saturates at 512. With
nc = ((newest + 1) >> 3) − 1, the newest complete word, a sample passes the
fill check if ((nc − (W − 1)) mod 512) < fill count. Every word from W−1 to nc
has then been completed since reset or BIST.

A refill starts on a sum sample that:

* is the first after the sample reset's release or after BIST end,
* has a tag other than the previous sum sample's tag plus 1 (mod 4,096), or
* follows a sum sample that was out of range or failed the fill check.

A refill invalidates the four slots and reads the window words. The sample
that starts it and the next seven sum samples are invalid. Eight samples cover
the four reads of a refill and a write that may take the port among them.

5.5 Valid samples and slips
---------------------------

A sum sample (``sum_valid`` = 1) is valid if it is in range, passes the fill
check, is not one of a refill's eight samples and is clear of BIST by the rule
of section 8. A
sample whose window words are missing for any other reason is invalid as
well. Only valid samples are accumulated (N, C and P) and used for adaptation,
but every sum sample counts toward the window length. Each invalid sum sample
adds one to SLIP_COUNT (32 bits, saturating) and raises the SLIP event. An
out-of-range sample also sets SAMPLE_STATUS.RANGE_ERR.

6 Window and estimate
=====================

6.1 Window and floors
---------------------

A window is L = 2^WIN_LOG2 sum samples, with WIN_LOG2 from 6 to 16 (10 after
reset, so 1,024). The first window after reset starts with the first sum
sample. At its close the correlator produces a result if N ≥ COUNT_FLOOR and
P > POWER_FLOOR, with the floors as they stand eight cycles after the close,
when its sums are complete. POWER_FLOOR is unsigned, so P > 0 whenever a
result is produced and a division by zero never reaches the divider. Without a
result, ε keeps its previous value (0 after reset) and
SAMPLE_STATUS.FLOOR is set. The next window that produces a result clears it.

A window closes when its last sum sample reaches stage 5. At every close,
with or without a result, EPS, EPS_VALID, FLOOR, WIN_VALID (which takes N) and
WIN_COUNT change together once the division of the closed window has ended,
at most 28 cycles later. The WINDOW event is raised in the same cycle, so
software that answers it reads the matching EPS.

A change of WIN_LOG2 and the tap switch of a set change restart the window.
The partial window is then discarded, with no result, no event and no count.
A window that closed before the restart is still published. After a WIN_LOG2
change the new window starts with the first sum sample counted after the write
takes effect, and after a set change with the first sample that uses the new
taps.

6.2 Live estimate
-----------------

The loop error uses a live copy of ε. Windows are numbered in order, and a
partial window discarded by a restart takes no number. When window j−1
closes, the value of the result register at that moment is kept for window j.
The division of window j−1 has only just started then, so the kept value is
the newest result of window j−2 or earlier. Live ε takes the kept value at
edge E0+8 of the first sample of window j, and that sample's own loop error
already uses it. The result of window k is therefore used from window k+2 on.
A window lasts at least 64 cycles, longer than the publication delay of
section 6.1, so the result of window j−2 is always in place when window j−1
closes, whatever the gaps in ``sum_valid``. Live ε is 0 after reset and is
read in EPS_LIVE.

6.3 Adaptation hold
-------------------

A tap update is applied for a sample if the sample is valid, CTRL.ADAPT_EN is
1 and SAMPLE_STATUS.ADAPT_HOLD is 0. ADAPT_EN, LMS_SHIFT and the hold are taken
for each sample in its stage 9 cycle, from edge E0+8 to E0+9. The hold is set
by reset and by the tap switch of every set change. It is cleared when live ε
is loaded from a result of a window that started after the last switch, or,
after reset, from the result of any window. ADAPT_EN is 0 after reset, and
software may set it at any time.

7 Coefficient store
===================

7.1 Packing
-----------

The store holds 256 sets in four 256x64 macros, with the set index as address.
Macro j holds bits [64j+63:64j] of the 256-bit store word. Bits 127:0
(macros 0 and 1) form the first face of the store word and bits 255:128 the
second. The records are packed as the following table shows.

+---------+--------------------------------+----------------------------------------+------------------------------+
| NTAPS   | Record                         | Place                                  | Saved value                  |
+=========+================================+========================================+==============================+
| 3, 4    | {AQ[31:0], AI[31:0]}, 64 bits  | Tap k in macro k. At NTAPS = 3 a save  | A, exact                     |
|         |                                | writes zeros to macro 3.               |                              |
+---------+--------------------------------+----------------------------------------+------------------------------+
| 5, 6    | {RQ[20:0], RI[20:0]}, 42 bits  | Taps 0 to 2 in bits [127:0], taps 3 to | R = sat21((A + 2^10) >> 11), |
|         |                                | 5 in bits [255:128], record r of a     | loaded as A = R·2^11         |
|         |                                | face in face bits [42r+41:42r]. Face   |                              |
|         |                                | bits 127:126, and the record of tap 5  |                              |
|         |                                | at NTAPS = 5, hold zeros.              |                              |
+---------+--------------------------------+----------------------------------------+------------------------------+

At NTAPS = 3 the macros of taps 0, 1 and 2 all face the south band, where the
tap slices sit. Macro 3 stores no coefficient. STORE_DATA parts 6 and 7 read and write it like
any other part, but a load never passes its contents to the taps. It is still
placed and tested by BIST, because the store is specified as four macros.

The packing for five and six taps is kept as a parameterized option of the
design and is not built at NTAPS = 3. The sum A + 2^10 is formed in 33 bits
and >> is an arithmetic shift. The rounding saturates, so that an accumulator
at 0x7FFF_FFFF does not round up past the top 21-bit code and reload as a
negative coefficient. The live accumulators saturate as well.

7.2 Set change
--------------

A write of n to SET_SELECT starts a set change. When BIST is pending or
running in the sample domain, or the store sequencer is busy, the write ends
with ERROR and nothing changes. Otherwise the change runs in these steps:

1. Tap updates stop three cycles after the write reaches the sample domain,
   and updates then in the pipeline are dropped.
2. If LIVE_VALID is 1, the live accumulators are written to set LIVE_INDEX.
3. Set n is read.
4. All taps switch to the loaded values between two samples. At that edge
   LIVE_INDEX becomes n, LIVE_VALID becomes 1 and ADAPT_HOLD is set. The
   partial window is discarded, and a new window starts with the first sample
   that uses the new taps.
5. The SET_DONE event is raised.

SAMPLE_STATUS.SET_BUSY is 1 from the accepted write until the switch, and the
AHB-Lite write completes once the switch has been made. A later access
therefore reads SET_BUSY 0, unless ``hresetn`` cut the write short while the
change ran on. The samples in flight at the switch were equalized with the old
taps. They belong to the discarded window and their updates are dropped, so no
window mixes two channels and no new tap adapts with an ε of the old channel.

The save in step 2 runs only while LIVE_VALID is 1. A load sets it, and reset,
BIST and a STORE_DATA write to the live index clear it. Without it, the first
set change after reset would save taps that were never loaded over set
LIVE_INDEX.

7.3 Software access
-------------------

STORE_ADDR selects a set index (bits 7:0) and a 32-bit part p (bits 10:8),
which is store word bits [32p+31:32p] in macro p / 2. A STORE_DATA read returns
that part. A STORE_DATA write writes it under the macro's bit mask and leaves
the other 224 bits. The store sequencer serves store accesses and set changes
one at a time.

8 Memory BIST
=============

BIST runs March C− on each of the 14 macros in turn, the ten buffer macros
first and then the four store macros, on ``sample_clk`` at 125 MHz through the
macros' BIST ports. The elements are ⇑(w0), ⇑(r0,w1), ⇑(r1,w0), ⇓(r0,w1),
⇓(r1,w0) and ⇑(r0), ten operations per word, with all-0 and all-1 data. The
March operations take 10 × (10 × 512 + 4 × 256) = 61,440 cycles. Each macro
adds a select and a closing cycle, and the run has guard cycles at both ends.
With the store sequencer idle, a run takes 61,477 cycles (0.49 ms) from the
cycle in which the start reaches the sample domain to the BIST_DONE event. A
start that has to wait is timed as if it had arrived in the last cycle in which
the sequencer is busy.

A run is started by a write of 1 to BIST_CTRL bit 0 or by the TAP's BIST
instruction (Update-DR with bit 0 = 1). A start waits until the store
sequencer is idle, including a store request that arrives in the same cycle.
A start while a run is pending or running is ignored and still acknowledged.
Around every change of a macro's ``A_BIST_EN``, its ``A_MEN`` and
``A_BIST_MEN`` are both 0 in the cycle before and the cycle after, as the
macro datasheet requires (section Operation Tables).

The BIST interval runs from two cycles before the first ``A_BIST_EN`` rises
until three cycles after the last one falls, and the run ends in the cycle
after that, the end cycle. With the store sequencer idle, the first cycle of
the interval is the second cycle after the one in which the start reaches the
sample domain. No functional read or write reaches any of the 14
macros from the second cycle of the interval, the cycle before the first
``A_BIST_EN`` rises, to its last cycle. In the first cycle the buffer macros
can still take a read or a write that the delay buffer issued just before the
interval. Its result is never used, because the read is discarded with the
window slots and the March elements overwrite the word.

STORE_LOST is set, LIVE_VALID is cleared, every window slot becomes invalid
and the fill count goes to 0 at the edge that ends the first cycle of the
interval. A sum sample is invalid and counts as a slip if any cycle from its
capture edge E0 to edge E0+4 lies in the interval or is its end cycle. An
out-of-range sample still sets RANGE_ERR. The mode sample count keeps running
and the fill count stays at 0 through the end cycle. At the end LIVE_VALID is
cleared again, and the first sum sample captured after the end cycle starts a
refill. The store then holds the March background and must be reloaded by
software.

The run is busy in the sample domain from the cycle in which the start
arrives. BIST_DONE is set in the end cycle, and two cycles later busy falls
and the BIST_DONE event is raised, so busy never reads 0 with BIST_DONE 0
after a completed run. STATUS.BIST_BUSY and the TAP's BIST register also read
busy from their own start until its handshake has closed, even when the start
was ignored and the run has ended in the meantime (Mangosteen-TRK Interface,
section 4.1). BIST_DONE is cleared at the start. BIST_FAIL is set on any
miscompare in the run and cleared at the start. BIST_FAIL_MACRO gives the
first failing macro in test order and is 0 when none failed. Buffer macro i,
which holds word bits [16i+15:16i], is number i, and store macro j is number
10 + j.

A sample reset ends a run at once, without the idle cycles, so the macro under
test holds undefined data. STORE_LOST reads 1 after any sample reset, which
covers that case.

Testing one macro at a time keeps the macro power in BIST low. At one access
a cycle, half of them writes, the typical access energies of section 11.2 give
2.69 mW while a buffer macro is under test and 7.07 mW while a store macro is,
or 3.42 mW over a whole run. All 14 macros at once would draw 55.2 mW, against
6.72 mW of macro power in the sustained workload. Section 11.2 also gives the
block's power in BIST, as measured and with the macros counted.

9 Memories
==========

Fourteen single-port kit macros are used, as the following table shows.

+-------------------------------------+--------+--------------------+--------------------------------+
| Macro                               | Count  | Size (µm)          | Use                            |
+=====================================+========+====================+================================+
| ``RM_IHPSG13_1P_512x16_c2_bm_bist`` | 10     | 236.80 × 191.34    | Delay buffer, 16 bits of the   |
|                                     |        |                    | word each                      |
+-------------------------------------+--------+--------------------+--------------------------------+
| ``RM_IHPSG13_1P_256x64_c2_bm_bist`` | 4      | 784.48 × 118.78    | Coefficient store, 64 bits of  |
|                                     |        |                    | the word each                  |
+-------------------------------------+--------+--------------------+--------------------------------+

``A_DLY`` is tied to 1 and ``A_BIST_CLK`` is the same clock as ``A_CLK``. Read
data are registered in the macro and held until the next read. The signal pins
lie on one long edge on Metal2 to Metal4, and the macros obstruct Metal1 to
Metal4. The supply pins ``VDD!``, ``VDDARRAY!`` and ``VSS!`` run vertically on
Metal4.

A buffer read is launched by the macro clock one edge after its port
registers are loaded and is captured in a flop at the next edge. Every macro
output goes straight into a flop within about 50 µm of its pin, and every
macro input comes straight from a flop. The read path at the slow corner
(1.08 V, 125 °C) has the following budget.

+----------------------------------------------------+------------+------------+
| Item                                               | 512x16     | 256x64     |
|                                                    | (ns)       | (ns)       |
+====================================================+============+============+
| Clock period                                       | 8.00       | 8.00       |
+----------------------------------------------------+------------+------------+
| Clock to output, slow corner                       | −6.45      | −5.15      |
+----------------------------------------------------+------------+------------+
| Late derate, 5%                                    | −0.32      | −0.26      |
+----------------------------------------------------+------------+------------+
| Setup uncertainty                                  | −0.25      | −0.25      |
+----------------------------------------------------+------------+------------+
| Setup of the capture flop ``sg13g2_sdfrbp_1``      | −0.35      | −0.35      |
| (estimate)                                         |            |            |
+----------------------------------------------------+------------+------------+
| Left for the wire and clock skew                   | 0.63       | 1.99       |
+----------------------------------------------------+------------+------------+

The clock-to-output figure is the macro's Liberty value at the load of one
flop and a short wire. The setup figure is read from the kit's Liberty at
slews near 0.15 ns and stays an estimate until the clock tree and slews are
known. The 0.63 ns must cover the wire to the flop and any late skew of the
flop's clock against the macro's. The macro clock pins may be taken early by
useful skew. Sign-off timing will measure the routed margin. The macros' fast
Liberty is characterized at 1.32 V and −55 °C and serves the fast corner
(1.32 V, −40 °C) of the standard cells.

10 Floorplan and clocking
=========================

10.1 Outline
------------

The macros take 825,815 µm² (10 × 236.80 × 191.34 plus 4 × 784.48 × 118.78).
Synthesis at NTAPS = 3 leaves 665,634 µm² of standard cells, counted after the
buffers that synthesis inserts are removed. At 52% utilization, counting the
macros, the core needs 1,491,449 / 0.52 = 2,868,171 µm². Near 2:1 on the site
grid that is a core of 2,393.76 × 1,198.26 µm, with the long side east-west,
inside a margin of 30.24 µm. Macro places are given against the core edges.
Placement, scan replacement, repair and port buffers bring the placed
utilization to 57.6% (commit ``5d206b3``).

10.2 Macro places
-----------------

Macros stay in R0 or MX, so that every pin edge faces open standard-cell rows.
Their places are given in the following table.

+--------------------+------------------------------------------------------+----------------------+
| Group              | Place (core coordinates)                             | Orientation          |
+====================+======================================================+======================+
| Buffer, south row  | Five 512x16 along the south edge, from the west edge | MX, pins north       |
|                    | to about 1,200 µm                                    |                      |
+--------------------+------------------------------------------------------+----------------------+
| Buffer, north row  | Five 512x16 along the north edge, from the west edge | R0, pins south       |
|                    | to about 1,200 µm                                    |                      |
+--------------------+------------------------------------------------------+----------------------+
| Store row          | Macros 0 and 1 side by side, bottom edge on row 159  | R0, pins south       |
|                    | (601.02 µm), the core's mid-height rounded up to a   |                      |
|                    | row, with a 100 µm channel between them, ending      |                      |
|                    | 145 µm short of the east edge                        |                      |
+--------------------+------------------------------------------------------+----------------------+
| Store, south-east  | Macro 2 on the south edge, flush with the east edge  | MX, pins north       |
+--------------------+------------------------------------------------------+----------------------+
| Store, north-east  | Macro 3 on the north edge, flush with the east edge  | R0, pins south       |
+--------------------+------------------------------------------------------+----------------------+

The store row splits the core into a south band, about 550 µm tall, and a
north band. Every macro that holds a tap record faces the south band. The
channel in the store row holds no cells, so that nets and clock trunks cross
the row there on every layer. The memories obstruct Metal2 and Metal4 only
between their own supply stripes, so global routing closes both layers over
every macro but for its pin edge.

10.3 Data flow
--------------

Logic follows the data. The mode input, bus stage one, the packer, the read
window and the BIST controller sit between the buffer rows at the west. The
tap slices (multipliers and accumulators) sit in the south band, in front of
the macros that hold their records. The correlator sits in the north band, and
the sum input register and bus stage two at the east. The AHB-Lite slave, the TAP and the scan ports sit at the
north edge, east of the buffer row. The pin sides follow the same flow and are
given in the Mangosteen-TRK Interface, section 1.

The 192-bit bus runs on Metal5 through the bands, with repeaters in the
bands. It has one full cycle from stage one at the west to
stage two at the east, over 1.6 to 2.2 mm (estimate).

10.4 Clocking
-------------

Each clock has its own tree from its port. The clock pins of the macros may be
taken early by useful skew to help the read path. Clock gates are instances of
``trk_clock_gate`` with ``scan_en`` as test enable. ``tdo`` is launched on the
falling edge of ``tck``. In the first full sign-off the mean register latency
of ``sample_clk`` was 1.88 ns at the slow corner, 0.83 ns at the fast one, and
the clock skew 0.35 ns; in run H (runs/r12_routed_eco.rst) 1.84 ns at the
slow corner and 0.30 ns of skew.

10.5 Spare cells
----------------

Spare cells let a functional fix be made in the metal and via layers alone,
once the base layers are frozen. They stand in groups of two kinds. A logic
group holds every kind of spare, so one group serves a small fix on its own.
A delay group holds delay cells for hold fixes at the pins of a store macro.
The contents of a logic group are given in the following table. Leakage is the
Liberty figure at the typical corner (1.20 V, 25 °C), the corner of the power
sign-off.

+------------+--------------------------+-------+--------+-----------+-----------+------------------------------------+
| Kind       | Cell                     | Count | Inputs | Area      | Leakage   | Use in an ECO                      |
|            |                          |       |        | (µm²)     | (pW)      |                                    |
+============+==========================+=======+========+===========+===========+====================================+
| flop       | ``sg13g2_sdfrbpq_1``     | 1     | 5      | 63.50     | 720.8     | Register with asynchronous reset,  |
|            |                          |       |        |           |           | the type of the block's registers  |
+------------+--------------------------+-------+--------+-----------+-----------+------------------------------------+
| mux2       | ``sg13g2_mux2_1``        | 1     | 3      | 18.14     | 246.3     | Select, load enable                |
+------------+--------------------------+-------+--------+-----------+-----------+------------------------------------+
| xor2       | ``sg13g2_xor2_1``        | 1     | 2      | 14.52     | 184.8     | Polarity, compare, parity          |
+------------+--------------------------+-------+--------+-----------+-----------+------------------------------------+
| delay      | ``sg13g2_dlygate4sd3_1`` | 1     | 1      | 16.33     | 399.9     | Hold fix                           |
+------------+--------------------------+-------+--------+-----------+-----------+------------------------------------+
| buffer     | ``sg13g2_buf_4``         | 2     | 2      | 29.04     | 674.7     | Slew, load split, long net         |
+------------+--------------------------+-------+--------+-----------+-----------+------------------------------------+
| inv        | ``sg13g2_inv_1``         | 2     | 2      | 10.88     | 126.0     | Polarity                           |
+------------+--------------------------+-------+--------+-----------+-----------+------------------------------------+
| nand2      | ``sg13g2_nand2_1``       | 2     | 4      | 14.52     | 162.5     | Gating, decode                     |
+------------+--------------------------+-------+--------+-----------+-----------+------------------------------------+
| nor2       | ``sg13g2_nor2_1``        | 2     | 4      | 14.52     | 165.8     | Gating, decode                     |
+------------+--------------------------+-------+--------+-----------+-----------+------------------------------------+
| aoi21      | ``sg13g2_a21oi_1``       | 1     | 3      | 9.07      | 114.5     | And-or term, set or clear term     |
+------------+--------------------------+-------+--------+-----------+-----------+------------------------------------+
| oai21      | ``sg13g2_o21ai_1``       | 1     | 3      | 9.07      | 126.6     | Or-and term                        |
+------------+--------------------------+-------+--------+-----------+-----------+------------------------------------+
| tie        | ``sg13g2_tielo``         | 5     | 0      | 36.30     | 289.2     | Holds the other inputs; a free one |
|            |                          |       |        |           |           | gives a constant 0                 |
+------------+--------------------------+-------+--------+-----------+-----------+------------------------------------+
| Logic      |                          | 19    | 29     | 235.89    | 3,211.2   |                                    |
| group      |                          |       |        |           |           |                                    |
+------------+--------------------------+-------+--------+-----------+-----------+------------------------------------+

A delay group holds eight ``sg13g2_dlygate4sd3_1`` and two ``sg13g2_tielo``
(145.15 µm², 3,314.6 pW). One delay cell adds about 0.24 ns at the fast
corner at a light load, so one or two cover a hold miss of that size on a bit
of the address or control bus.

**Amount.** The standard cells of the final layout of release 1.0.1 take
1,767,106 − 825,815 = 941,291 µm² (run L, the flow's final area report). One
percent of that is 9,413 µm², or 39.9 logic groups, so the block carries 40
logic groups (9,436 µm²) and two delay groups (290 µm²), 9,726 µm² in all
(1.03%), in 780 cells of which 204 are tie cells. Their leakage adds 135 nW at
the typical corner.

**Outline.** A logic group is two rows tall. The lower row holds a tie cell,
the flop and the mux2, then a tie cell, the xor2 and the delay cell (33.60 µm).
The upper row holds a tie cell, both buffers, both inverters and both nand2,
a tie cell, both nor2 and the aoi21, and a tie cell and the oai21 (28.80 µm).
A delay group is one row of a tie cell and four delay cells, twice
(38.40 µm). Cells abut, so a logic group occupies 33.60 × 7.56 µm and a delay
group 38.40 × 3.78 µm.

**Places.** Thirty-two logic groups stand on a regular grid of 8 columns and
4 rows over the core, one for each cell of 299.22 × 299.57 µm. Each goes to
the free place whose group centre is nearest, by Manhattan distance, to the
centre of its grid cell. Eight more logic groups stand in pairs beside the
centre of the cells of the units that late fixes usually touch: the AHB-Lite
registers (``u_ahb_regs``), the sample-domain registers (``u_sample_regs``),
the BIST controller (``u_mbist``) and the TAP (``u_tap``). A pair's groups
are aimed 60 µm west and east of that centre. Where a unit's cells sit, the
groups are then at most about 150 µm apart, against about 300 µm on the grid.
One delay group stands in front of the address and control pins of each
macro of the store row (376 to 409 µm from the macro's origin), the two
macros that no grid group faces. Store macros 2 and 3 and the buffer macros
face the grid's first and last rows of groups.

A group is free only where its rows exist (rows are cut for the macro halos,
so no group lies in a halo), it misses every placement blockage (the store
row's channel), and it stays 4.8 µm clear of every macro halo, of every cell
that is fixed by then and of every other group. The fixed cells are the flops
that capture the macros' read data (section 3.2), which global placement fixes
in the first free rows in front of each macro's data pins. Groups are placed
after global placement and scan stitching and before legalization
(``flow/spares.tcl``, stage ``3_3_spares``), so the logic is legalized around
them and the scan chains never include them.

**Distance.** Every point of a grid cell lies within 299.22 / 2 + 299.57 / 2
= 299.4 µm (Manhattan) of the cell's centre. A group moved out of a macro
lands next to the macro, where the nearest logic is, so the bound for any
standard cell to its nearest logic group is taken as 400 µm. Since every
logic group holds every kind, the same distance holds for each kind. The
measured figure is given with the cost below.

**Connections.** Every input of a spare cell is tied to a tie cell of its own
group, and every tie cell feeds at most 8 inputs, Liberty's fanout limit. The
flop's ``CLK``, ``RESET_B``, ``D``, ``SCD`` and ``SCE`` are tied low, so it
stays reset, its ``Q`` holds 0 and it draws no clock power. No output of a
spare cell is connected. An ECO takes a spare input by cutting it from its tie
net in metal, and a tie cell that an ECO frees gives a constant 0.

**Marking.** Spare cells are named ``spare_gNN_KIND_N`` in logic groups and
``spare_dNN_KIND_N`` in delay groups (group, kind and index in the group).
Each tie net is named after its tie cell with the suffix ``_lo``, since a
Verilog net and instance cannot share a name. No other instance or net name
starts with ``spare_``. Every spare cell is placed with status FIRM (FIXED in
DEF) and carries dont_touch, as does every tie net. Repair, resizing and
buffer removal skip dont_touch cells and nets, and detailed placement and the
ECO's legalization move no fixed cell.

**Use in an ECO.** An ECO lifts dont_touch from the spare cells that it takes
and from their tie nets, makes its connections, and sets dont_touch again on
those cells and on every tie net that still has loads. Each spare cell that it
takes is renamed from ``spare_`` to ``eco_spare_``, keeping the rest of its
name, and stays FIRM where it is. A flop taken as a register then carries its
register's RTL name before that name, joined by ``$_`` as in the synthesized
registers, so that equivalence pairs it (section 10.6). The floorplan check then counts it in its
group but holds only cells named ``spare_`` to tied inputs and open outputs,
and sign-off's structure allowance names only ``spare_*``, so a floating input
left on a cell that an ECO used is still found.

**Scan.** A spare flop that an ECO uses as a register joins the chain of its
clock. Its ``CLK`` takes the clock path that the changed RTL gives the
register: the ungated tree of the clock for a register with a load-enable
mux, or the output of the same clock gate as the register word that it
extends. Among the leaf nets of that path the nearest is taken, and
equivalence against the changed RTL confirms the choice. ``RESET_B`` takes
the domain's reset net and ``SCE`` the ``scan_en`` net of the neighbouring
flops. The chain is opened between the nearest flop of that chain and its
successor in the scan chain listing (``scan_chains.txt``). The spare's
``SCD`` takes the flop's ``Q``, and the successor's ``SCD`` takes the spare's
``Q``. The chain grows by one, and the listing, the chain lengths in the
Mangosteen-TRK Integration notes and the test patterns are updated. The scan
shift is then run again on the new netlist. The spare never goes last, so
every chain keeps its end, which is never a synchronizer's first stage
(section 12.1).

**Cost.** The cost and the measured distance are given in the following
table. Utilization is the floorplan check's figure (cells and macros over the
core). Run L built release 1.0.1, run M is ``make signoff`` from a clean
checkout of the first commit with the spare cells (``9e1c8b4``), and run N is
``make signoff`` from a clean checkout of ``d038380``, release 1.1, whose
second ECO round repairs to margins and whose last round resizes cells to a
setup margin (runs/r17_spare_cells.rst). Run N's placed database is run M's.
Timing is sign-off's.

+------------------------------------------+--------------+--------------+--------------+
| Figure                                   | Run L        | Run M        | Run N        |
+==========================================+==============+==============+==============+
| Utilization, placed                      | 58.6%        | 58.9%        | 58.9%        |
+------------------------------------------+--------------+--------------+--------------+
| Utilization, final                       | 61.6%        | 62.0%        | 62.0%        |
+------------------------------------------+--------------+--------------+--------------+
| Setup WNS, slow corner (ns)              | +0.216       | +0.196       | +0.378       |
+------------------------------------------+--------------+--------------+--------------+
| Hold WNS, fast corner (ns)               | +0.060       | +0.051       | +0.062       |
+------------------------------------------+--------------+--------------+--------------+
| Leakage of the block, typical (µW)       | 14.73        | 14.87        | 14.90        |
+------------------------------------------+--------------+--------------+--------------+
| Leakage of the spare cells, typical (nW) | none         | 135          | 135          |
+------------------------------------------+--------------+--------------+--------------+
| Largest distance from a standard cell to | none         | 298.6        | 298.6        |
| the nearest logic group (µm)             |              |              |              |
+------------------------------------------+--------------+--------------+--------------+

The spare cells take 0.4 points of utilization. In run M setup and hold lost
20 ps and 9 ps on other worst paths than release 1.0.1's. The ECO's margin
round and the last round's resizing won both back in run N, which passed
sign-off and the release bars.

10.6 Revision 2
---------------

Revision 2 adds the register IRQ_TEST and changes ID (Mangosteen-TRK
Interface, sections 4, 6.1 and 8). It is made as a metal-only ECO on release
1.1's final database (run N), with the spare cells of section 10.5, so that
the base layers and the masks above Metal4 are reused. Release 1.1's RTL,
bench and scripts are unchanged and still build its database. The RTL, model
and bench of revision 2 are patches in ``eco/rev2/``, and the ECO is the
stage ``flow/eco_rev2.sh`` with the scripts that it calls, which writes the
revision's own final database.

**Logic.** An IRQ_TEST access leaves the bus state machine as after an idle
cycle and is carried by two new flags, so the registers of revision 1 keep
their logic but for a term each. In the address phase,

* hit = ``hsel`` · ``hready`` · ``htrans[1]`` · (``hsize`` = 0b010) ·
  (``haddr`` = 0x014) · idle, where idle is state OKAY or ERROR_SECOND,
* test_write ← hit · ``hwrite`` and test_read ← hit · ¬\ ``hwrite``,
* each state bit, ``hresp`` and ``hreadyout`` take their idle-cycle value
  when hit is 1, and their revision-1 next state otherwise.

In the data phase FORCE ← test_write ? ``hwdata[0]`` : FORCE, and ``irq`` ←
(revision-1 term) + FORCE. ``hrdata[0]`` is FORCE while test_read is 1, and
the ID select no longer sets it. ``hrdata[1]`` gains the ID select, taken
inverted from the inverter that the ID select already drives. The RTL
patch states the same registers and terms, so equivalence pairs every
register of the ECO's netlist with one of the patched RTL's synthesis.

**Registers of the netlist.** Synthesis recodes the bus state machine one-hot:
``state[0]`` is OKAY (reset 1, so the flop holds its inverse), ``state[1]``
ERROR_SECOND, ``state[2]`` ERROR_FIRST and ``state[3]`` WAIT. The ECO checks
that ``state[1]`` is loaded from ``state[2]``, which holds for these two only.
The read select is one-hot too. Its ID bit is the one in the fan-in of
``hrdata[30]`` (ID bit 30 is 1) and not of ``hrdata[31]`` (bit 31 is 0).
Every register whose next state changes is forced to a D of 0 by hit: the
flops of OKAY and ``hreadyout`` hold their inverse, so a 0 there is the idle
value 1. The forcing covers all four state bits, so the next state is the
idle one for any content of the state flops, as synthesis of the patched RTL
gives it.

**Gates.** The new logic maps onto the spare kinds in the following table.
Every gate from the bus inputs to the state flops is on one path of eight
stages, so these gates are taken first, each the free spare of its kind
nearest one point between the state flops and the bus input buffers, in the
order of the path from its end. The other gates are taken nearest the cells
on their nets. An aoi21 with both AND inputs joined serves as a nor2, and an
oai21 with both OR inputs joined as a nand2. The groups are the ones that
release 1.2.1's ECO takes (``build/rev2/flow/reports/eco_rev2.txt``,
runs/r19_rev2_masks.rst): g33 and g32 beside ``u_ahb_regs``, g39 and g38
beside ``u_tap``, and g29 and g28 on the grid, all within 300 µm of the bus
registers. Release 1.2 also took an inverter in g35 for ``hrdata[1]``.

+------------------------------+-------------------------------------------+---------------+-----------------+
| Signal                       | Function                                  | Kind          | Spares          |
+==============================+===========================================+===============+=================+
| address and size terms       | NOR of ``hsize[2]``/``[0]``,              | 6 nor         | g39, g32, g38   |
|                              | ``haddr[1:0]``, ``[3]``/``[5]``,          |               |                 |
|                              | ``[7:6]``, ``[9:8]``, ``[11:10]``         |               |                 |
+------------------------------+-------------------------------------------+---------------+-----------------+
| idle                         | NAND of the OKAY flop and inverted        | inv, nand     | g38, g39        |
|                              | ERROR_SECOND                              |               |                 |
+------------------------------+-------------------------------------------+---------------+-----------------+
| transfer and set bits        | NAND of ``hsel``/``hready``,              | 3 nand        | g39, g29        |
|                              | ``htrans[1]``/``hsize[1]``,               |               |                 |
|                              | ``haddr[2]``/``haddr[4]``                 |               |                 |
+------------------------------+-------------------------------------------+---------------+-----------------+
| hit                          | NAND, NOR tree of the terms               | 5 nand, 4 nor | g33, g32, g29,  |
|                              |                                           |               | g39, g38        |
+------------------------------+-------------------------------------------+---------------+-----------------+
| hit inverted                 |                                           | inv           | g33             |
+------------------------------+-------------------------------------------+---------------+-----------------+
| D of ``state[3:0]``,         | D AND NOT hit, as a NAND and an inverter  | 6 nand, 6 inv | g33, g32, g29,  |
| ``hresp``, ``hreadyout``     | each                                      |               | g39             |
+------------------------------+-------------------------------------------+---------------+-----------------+
| test_write, test_read        | hit and ``hwrite``, hit and not           | inv, nor,     | g29, g33        |
|                              | ``hwrite`` (a mux2 with hit on S and A0)  | mux2          |                 |
+------------------------------+-------------------------------------------+---------------+-----------------+
| FORCE, test_write, test_read | Registers                                 | 3 flop        | g32, g33, g29   |
+------------------------------+-------------------------------------------+---------------+-----------------+
| D of FORCE                   | Load enable                               | mux2          | g32             |
+------------------------------+-------------------------------------------+---------------+-----------------+
| D of ``irq``                 | OR of the old D and FORCE                 | nor, inv      | g28, g38        |
+------------------------------+-------------------------------------------+---------------+-----------------+
| ``hrdata[0]``                | test_read ? FORCE : old                   | mux2          | g39             |
+------------------------------+-------------------------------------------+---------------+-----------------+
| ``hrdata[1]``                | NAND of the old bit inverted and the ID   | nand, inv     | g28             |
|                              | select's inverse                          |               |                 |
+------------------------------+-------------------------------------------+---------------+-----------------+
| ID select into ``hrdata[0]`` | Tied low                                  | tie           | g33             |
+------------------------------+-------------------------------------------+---------------+-----------------+

The ECO takes 46 spare cells: 3 flops, 3 mux2, 12 nor-type (7 nor2 and 5
aoi21), 16 nand-type (10 nand2 and 6 oai21), 11 inverters and 1 tie cell.
Left are 37 flops, 37 mux2, 40 xor2, 56 delay cells, 80 buffers, 69
inverters, 70 nand2, 73 nor2, 35 aoi21, 34 oai21 and 203 tie cells. A spare
is never taken where a net with shapes on Via4 or above lies on its pins
(below, Masks); of the kinds that the ECO uses, 12 spares are so passed over,
and ``eco_rev2.txt`` names them with those nets.

**Nets cut or loaded.** The ECO cuts the D pins of ``state[3:0]``,
``hresp``, ``hreadyout`` and ``irq`` from their nets, which then feed the new
gates, and the inputs of the output buffers of ``hrdata[0]`` and
``hrdata[1]``. The ID select's input to the ``hrdata[0]`` logic moves to the
tie cell. The buffered nets of ``hsel``, ``hready``, ``htrans[1]``,
``hsize[2:0]``, ``haddr[11:0]``, ``hwrite`` and ``hwdata[0]``, the outputs of
the state flops and the ID select's inverse (``u_ahb_regs/_162_``, the
output of the inverter ``u_ahb_regs/_383_`` that the ID select drives) gain
a load, two where an aoi21 or oai21 joins two inputs. The ID select itself
gains none: its net carries Metal5 in release 1.1. ``haddr[2]`` (6 to 8) and ``hwrite`` (7 to 8)
reach Liberty's fanout limit of 8, and the ECO checks every changed net
against it. Tie nets left without a load are removed.

**New flops.** Each flop takes the nearest hclk clock leaf (a net that
reaches ``hclk`` through buffers alone and feeds only register clocks) and
the nearest ``scan_en`` net of the hclk chain's members, and the nearest net
of ``hresetn``'s buffer tree, each with room for a load and none with shapes
on Via4 or above. test_write and test_read take the reset net
``u_ahb_regs/net9337`` and FORCE takes ``net3501``, so ``net9340``, which
carries Metal5, gains no load. Equivalence confirms the clock and the reset. Each flop is named like
a synthesized register, its RTL name followed by ``$_`` and its name as a
taken spare (``u_ahb_regs/irq_force$_eco_spare_g33_flop_0``), so that
equivalence pairs it with the RTL's register and the floorplan check still
counts it in its group. Each joins the hclk chain (chain 6) after its nearest
member, never after a synchronizer's first stage and never at the end, so
chain 6 grows from 138 to 141 flops and keeps its last flop.

**Timing.** hit starts at the address inputs, 4.5 ns after the mean clock
arrival, and ends at the D pins of the state flops, ``hresp``, ``hreadyout``
and the two flags. With 0.3 ns of uncertainty and about 0.4 ns of setup at
the flop, 4.8 ns of the 10 ns period are left for the input buffer and eight
gates, 0.6 ns a stage with its wire. A size-1 gate at the slow corner takes
0.2 to 0.4 ns with a short wire and about 1 ns with 400 µm, so the path fits
only with its gates within about 200 µm of each other, which is why they are
taken first and near one point. ``hwdata[0]`` reaches FORCE's load mux with
the same budget through one gate. ``hrdata[0]`` and ``hrdata[1]`` gain a
mux2, or an inverter and a NAND, before their 4.5 ns output budget, and
``irq`` stays a register output whose D path gains a NOR and an inverter.
The slack of each of these paths is given in runs/r19_rev2_masks.rst: with
the new wires held to Metal2 to Metal4 among the held ones, the worst is
+0.379 ns, ``hsize[2]`` to ``state[1]`` (+0.733 ns in release 1.2, which
used Metal5).

**Masks.** Cells, their places and the base layers do not change, and
neither do Metal5, TopMetal1, TopMetal2, Via4, TopVia1 and TopVia2: only
the masks of Metal1 to Metal4 and Via1 to Via3 change. The stage holds every
other net's wiring as it is in release 1.1. ``flow/eco_rev2.tcl`` joins the
spares on release 1.1's database and writes the connected DEF with the
plan's nets unrouted. ``flow/eco_rev2_def.py cut`` takes out of the ID
select's wiring the branch to the pin that it loses (the Via1 and Via2 on
``u_ahb_regs/_426_/B1``, their Metal2 patch and the 14.4 µm Metal3 run to
the junction), which gives the patched DEF. ``flow/eco_rev2_route.tcl``
reads that DEF in a scratch session, makes every other net special with its
routed shapes and RECT patches as special wires, and routes the plan's nets on Metal2 to
Metal4, with their pins reached on Metal1; ``flow/eco_rev2_def.py splice``
takes only their wiring back into the patched DEF and checks that every
other net's wiring and every component equal release 1.1's, but for the
renamed spares. ``flow/eco_rev2_final.tcl`` reads the spliced DEF into the
revision's final database.

The nets that the plan routes, named before the route:

* the 100 nets whose pins change, listed in ``eco_rev2.txt``;
* 27 nets freed from the taken spares' pins: every net whose wiring on
  Metal1, Via1 or Metal2 lies on a taken spare's signal pin or within a
  Metal2 spacing (0.21 µm) of it, patches included, since a new net must land its Via1 and
  pad there: ``net3802``, ``u_ahb_regs/_283_``, ``net9083``,
  ``u_ahb_regs/fail_macro_sync[3]``, ``clknet_5_25__leaf_hclk``,
  ``u_ahb_regs/sample_rdata[17]``, ``u_ahb_regs/net9335``,
  ``clknet_5_14__leaf_hclk``, ``u_tap/_121_``, ``u_tap/net4003``,
  ``u_tap/net5887``, ``u_tap/_107_``, ``clknet_7_111__leaf_sample_clk_regs``,
  ``clknet_5_23__leaf_hclk``, ``u_tap/data_shift[25]``, ``net8996``,
  ``u_tap/_119_``, ``net3830``, ``u_ahb_regs/sample_accept``,
  ``u_sample_regs/_1010_``, ``net827``, ``net9091``, ``u_ahb_regs/net5879``,
  ``reg_addr[1]``, ``u_ahb_regs/irq_enable[0]``, ``clknet_5_0__leaf_hclk``
  and ``clknet_6_53_0_sample_clk_regs``. Metal3 and above cross nearly every
  spare and leave the pad free, so they do not free a net;
* 6 nets that a route left in violation with a routed net, each freed for
  the next round: ``hwdata[22]``, ``hrdata[16]``, ``u_ahb_regs/_199_``,
  ``u_tap/_115_`` and ``u_ahb_regs/_114_`` after the first, and
  ``u_ahb_regs/_246_`` after the second (the third left none).

None of them has shapes on Via4 or above. With the ID select, which keeps
its wiring less one branch, and the 11 tie nets that the ECO removes, the
wiring of 145 nets changes, and the goal on ``nets_rerouted`` is that count.
Two routed nets, ``eco_rev2_irq_d`` and ``net3490``, break the antenna ratio
on Metal3 when the router reaches their drivers through Metal4; the stage
routes them again on Metal2 and Metal3 alone, from the first pass's DEF with
every other net held, which joins the run to the driver before Metal3 is
etched. ``signoff/trk_rev2.toml`` holds the ECO to all of this with a
``[frozen]`` table against release 1.1's final database and goals on the
frozen figures: the plan's 46 renamed spares in ``cells_added`` and
``cells_removed``, which compare instance names, no resized or moved cell,
and the 145 nets.

The nets above are those of release 1.1's final database (run Q). On the
database with the diodes of section 10.7 (run T, runs/r21_memory_diodes.rst)
the same stage took 46 spares, routed 101 nets whose pins change and 26
freed from the taken spares' pins, freed 5 more after its first route, and
changed the wiring of 142 nets, within the goal.

10.7 Antenna diodes at the memories
-----------------------------------

The flow's antenna check and repair (``check_antennas``, ``repair_antennas``)
work on the LEF abstracts. A memory's abstract gives, for each input, the gate
area and its own wire as a partial metal area on Metal2, which on the
A_ADDR pins of both memories comes to a cumulative ratio of up to 70.2
against the technology LEF's limit of 200. The GDS holds the macros' metal
and gates as drawn, and a diffusion protects a gate only from the metal that
joins it. A route that reaches its driver through a higher metal than the
one that joins a memory pin can therefore put the memory's input over the
limit on the GDS while the flow's check passes it, and any new route can do
so on another net.

Every signal input of a macro therefore has an antenna diode
(``sg13g2_antennanp``) of its own: 92 inputs on each buffer macro and 282 on
each store macro, 2,048 in all. Each is placed in front of its pin, just
outside the macro's halo, and every standard-cell input on a net that a
macro output drives has a diode beside its cell (576 at NTAPS = 3); legal
placement then moves each to the nearest free site. ``flow/macro_diodes.tcl`` adds them in the global routing stage,
after its three repair rounds have shaped the nets, and the legal placement
is routed afresh. Each diode holds the pin it protects in the property
``macro_diode_pin``. Every round of the routed ECO joins each diode again to
the net of its pin, so a net that a repair splits keeps the diode at the
pin, and adds a diode for a new gate that a macro drives.

Elsewhere, the repeater stage after the last timing ECO round
(``flow/eco_repeaters.tcl``) gives a diode to every gate pin above 90% of a
ratio that ``check_antennas`` holds it to, since the GDS can read a cell's
own metal a little above the LEF's figure (202.1 on the GDS against 199.65
in run S, runs/r21_memory_diodes.rst), and the DRC repair stage gives one to
any pin that ``check_antennas`` still finds over the ratio, beside its own
cell.

The final GDS of each release is checked by ``scripts/antenna_gds.py``
(``make antenna_gds``, ``make antenna_gds_rev2``): the kit's antenna deck
run on the whole layout, with a diffusion counted on a layer only where that
layer joins it to the gate, and the cumulative ratio held against Ant.b
(200). The kit's deck as shipped counts a net as protected on every layer
once any layer joins a diffusion to it.

11 Power grid
=============

11.1 Structure
--------------

The grid is fed only at five VDD and five VSS taps on TopMetal2, one pair near
each corner and one at the centre. TopMetal2 carries power alone, and signals
stop at TopMetal1. Straps run on TopMetal2 (horizontal) and TopMetal1
(vertical) over the Metal1 rails. Metal5 stripes over each macro cross its
Metal4 supply pins. They are sized for BIST, which accesses the macro under
test in every cycle, four times the functional rate.

11.2 Load
---------

The grid carries the block's power in its heaviest run. Sign-off measures the
power of the final netlist with extracted parasitics at the typical corner,
from the activity of a testbench run in a window. For the sustained workload
the window runs from ``steady_start_ns`` to ``steady_end_ns`` (57,330 ns,
7,166 cycles). For the BIST run in mid-traffic it runs from ``bist_start_ns``
to ``bist_end_ns`` (491,600 ns, 61,450 cycles), in which the mode input and
the pass-through bus keep switching.

The macros' typical Liberty gives their access energy on the clock pins, under
``when`` conditions of the enables, as the following table shows.
``A_BIST_CLK`` has the same energies under the BIST enables.

+----------+----------------------+--------------------------+-------------+
| Macro    | Access on ``A_CLK``  | Condition                | Energy (pJ) |
+==========+======================+==========================+=============+
| 512x16   | Write                | A_MEN & A_WEN & !A_REN   | 23.47       |
+----------+----------------------+--------------------------+-------------+
| 512x16   | Read                 | A_MEN & !A_WEN & A_REN   | 19.57       |
+----------+----------------------+--------------------------+-------------+
| 256x64   | Write                | A_MEN & A_WEN & !A_REN   | 63.44       |
+----------+----------------------+--------------------------+-------------+
| 256x64   | Read                 | A_MEN & !A_WEN & A_REN   | 49.63       |
+----------+----------------------+--------------------------+-------------+

The power analysis of sign-off (OpenSTA) weighs each condition by the product
of the probabilities of its pins, as if they were independent. The enables are
far from independent, so the analysis misses most of the access energy in the
workload and over-states it in BIST:

- In the delay buffer ``A_MEN`` is high exactly when ``A_WEN`` or ``A_REN``
  is. In the workload ``A_MEN`` is high in 25.0% of the cycles and ``A_WEN``
  and ``A_REN`` in 12.5% each, so a write is weighed by 0.250 × 0.125 × 0.875
  = 0.027, where it takes place in 0.125 of the cycles.
- BIST drives one set of ``A_BIST_MEN``, ``A_BIST_WEN`` and ``A_BIST_REN`` to
  all ten buffer macros and another to all four store macros, and selects the
  macro under test by ``A_BIST_EN``, which no condition names. Every buffer
  macro is then charged with the accesses of the one under test.

The following table compares the power that the analysis gives at the macros'
clock pins with the power of the accesses counted in the same window, from
sign-off's activity of the final netlist. Sign-off's macro figure adds the
other pins, about 0.01 mW a macro.

+--------------------+-------------+----------------------------+---------------+--------------+
| Run                | Macros      | Accesses in the window     | Analysis (mW) | Counted (mW) |
+====================+=============+============================+===============+==============+
| Sustained workload | Ten 512x16  | 8,951 writes, 8,960 reads  | 1.69          | 6.72         |
+--------------------+-------------+----------------------------+---------------+--------------+
| Sustained workload | Four 256x64 | None                       | 0.00          | 0.00         |
+--------------------+-------------+----------------------------+---------------+--------------+
| BIST               | Ten 512x16  | 25,610 writes, 25,610      | 15.61         | 2.24         |
|                    |             | reads                      |               |              |
+--------------------+-------------+----------------------------+---------------+--------------+
| BIST               | Four 256x64 | 5,120 writes, 5,097 reads  | 0.79          | 1.18         |
+--------------------+-------------+----------------------------+---------------+--------------+

The workload's figure is corrected in sign-off. ``power.macro_mw`` in
signoff/trk.toml adds 0.503 mW to each 512x16 macro, the counted 0.672 mW less
the 0.169 mW of the analysis, and the power and ir checks then take the
counted macro power. The key accepts only a power above zero, so it cannot
take the excess out of the BIST figure. Sign-off's BIST figure is therefore an
over-estimate, 16.48 mW in the macros where the counted accesses draw 3.49 mW.
It is applied as the Liberty is written, and the grid meets its drop and
current density limits at it, so it stands as the BIST run's sign-off figure.
The block's power in each case is given in the following table, with the runs
of section 11.6.

+--------------------------------------+------------+----------------+--------------------------------------+
| Case                                 | Power (mW) | In macros (mW) | Source                               |
+======================================+============+================+======================================+
| Sustained workload, analysis alone   | 105.4      | 1.79           | Run A                                |
+--------------------------------------+------------+----------------+--------------------------------------+
| Sustained workload, macros counted   | 110.4      | 6.82           | Run B                                |
+--------------------------------------+------------+----------------+--------------------------------------+
| BIST in mid-traffic, analysis alone  | 109.1      | 16.48          | Run C                                |
+--------------------------------------+------------+----------------+--------------------------------------+
| BIST in mid-traffic, macros counted  | 96.1       | 3.49           | Run C less the 13.0 mW excess        |
+--------------------------------------+------------+----------------+--------------------------------------+
| BIST, store macro under test         | 99.8       | 7.14           | Run C with the macros at one store   |
|                                      |            |                | macro's full rate, the rest of the   |
|                                      |            |                | block at its run average             |
+--------------------------------------+------------+----------------+--------------------------------------+

The sustained workload, at 110.4 mW with its macros counted, is the block's
peak, and the grid is judged at 1.25 times it. BIST stays below it, even while
a store macro is under test. Sign-off's BIST figure is judged as well.

11.3 Static drop
----------------

The limit is 2% per rail at 1.25 times the peak workload's power. Drop scales
with current, so at the workload's own power the limit is 2% / 1.25 = 1.6%,
which is 19.2 mV of 1.2 V. Sign-off measures the drop at a run's own power on
the typical corner, so 1.6% is the figure held, in BIST too. A resistor-sheet
estimate gave about 7 mV (estimate). The drop counts from the taps. The chip's
drop to the taps comes on top and belongs to the chip's share of the budget.
Section 11.6 gives the measured drop.

11.4 Current density
--------------------

At 1.25 times the peak workload's power, the DC current density on every grid
segment and via stays within 70% of the technology LEF's limit
(DCCURRENTDENSITY AVERAGE). At the workload's own power that is
70% / 1.25 = 56%.

LEF defines the value of a cut layer per square micrometre of cut, but the kit
states its via limits per via. The SG13G2 Process Specification (Rev. 1.2),
section 2.15 Maximum Current Densities, gives 0.4 mA per via for Via1 to Via4,
1.4 mA for TopVia1 and 10 mA for TopVia2, the values of the LEF, for less than
0.01% failures in 11 years at 105 °C. The SG13G2 Layout Rules (Rev. 0.4) give
no current limit and name the process specification as their first reference
document (section 1.3). Each cut layer's value is therefore the current of one
cut, and a via array is held to its number of cuts. Read per square
micrometre, the Via1 value would allow a cut of 0.19 × 0.19 µm only 0.014 mA.
For narrow lines the process specification allows a fixed current (0.36 mA on
Metal1 up to 0.36 µm, 0.6 mA on Metal2 to Metal5 up to 0.3 µm), never less
than the LEF's value per width, so the LEF's reading is kept.

The kit's technology LEF gives the limits in the following table. Routing
layers are limited per micrometre of drawn width, cut layers per cut.

+------------+----------+--------------------+--------------------+
| Layer      | Kind     | LEF limit          | 56% of it          |
+============+==========+====================+====================+
| Metal1     | Routing  | 1.0 mA/µm          | 0.56 mA/µm         |
+------------+----------+--------------------+--------------------+
| Via1       | Cut      | 0.4 mA per cut     | 0.224 mA per cut   |
+------------+----------+--------------------+--------------------+
| Metal2     | Routing  | 2.0 mA/µm          | 1.12 mA/µm         |
+------------+----------+--------------------+--------------------+
| Via2       | Cut      | 0.4 mA per cut     | 0.224 mA per cut   |
+------------+----------+--------------------+--------------------+
| Metal3     | Routing  | 2.0 mA/µm          | 1.12 mA/µm         |
+------------+----------+--------------------+--------------------+
| Via3       | Cut      | 0.4 mA per cut     | 0.224 mA per cut   |
+------------+----------+--------------------+--------------------+
| Metal4     | Routing  | 2.0 mA/µm          | 1.12 mA/µm         |
+------------+----------+--------------------+--------------------+
| Via4       | Cut      | 0.4 mA per cut     | 0.224 mA per cut   |
+------------+----------+--------------------+--------------------+
| Metal5     | Routing  | 2.0 mA/µm          | 1.12 mA/µm         |
+------------+----------+--------------------+--------------------+
| TopVia1    | Cut      | 1.4 mA per cut     | 0.784 mA per cut   |
+------------+----------+--------------------+--------------------+
| TopMetal1  | Routing  | 15 mA/µm           | 8.4 mA/µm          |
+------------+----------+--------------------+--------------------+
| TopVia2    | Cut      | 10 mA per cut      | 5.6 mA per cut     |
+------------+----------+--------------------+--------------------+
| TopMetal2  | Routing  | 16 mA/µm           | 8.96 mA/µm         |
+------------+----------+--------------------+--------------------+

The density on each segment and via is measured by
``scripts/current_density.py`` from the currents of sign-off's drop analysis,
for the workload's run and the BIST run. Section 11.6 gives the results.

11.5 Electromigration
---------------------

The DC limits guard against electromigration, the transport of metal atoms by
the electron current in a stressed line. Lifetime falls with current density
and temperature as in Black's law, whose current exponent and its spread are
discussed in Modeling of electromigration phenomena (F. Cacho and X.
Federspiel), section 1.1. The same text shows in section 1.2.2 that back
stress stops the transport in lines shorter than a critical product of current
density and length (the Blech effect), and in section 1.3.4 that a grid fed
through many vias can bear more than the single-line rule allows. The grid
takes credit for neither and is held to the LEF's limit with the margin above.
Early resistance change and stress evolution in Al interconnects (sections
Model Description and Simulation Results) relates the slow rise of an aluminium
line's resistance to the build-up of vacancies and stress before a void forms.
Such a rise adds to the static drop over the life of the part, which the
margin at 1.25 times the workload's power leaves room for.

11.6 Measured drop and current density
--------------------------------------

The drop and the current density were measured on the final database of commit
7d9a669, in a copy whose 14 names that begin with a digit were renamed
(runs/r13_grid_peak.rst), in four sign-off runs of the power and ir checks:

- Run A: signoff/trk.toml without ``power.macro_mw``, the sustained workload
  as the analysis alone gives it.
- Run B: signoff/trk.toml, the sustained workload with its macros counted.
- Run C: signoff/trk_bist_power.toml as ``make bist_power`` runs it, the BIST
  run in mid-traffic as the analysis alone gives it.
- Run D: signoff/trk_bist_power.toml with ``power.macro_mw`` adding 6.9 mW to
  each 256x64 macro, so that every store macro draws at least its power under
  test at once. It bounds a store macro under test and its stripes, and
  over-states the block's total, since all four store macros and the ten
  buffer macros draw at once.

The current density is that of scripts/current_density.py on each run's
currents at 1.25 times the run's power. The runs are recorded in
runs/r13_grid_peak.rst. Their power and drop are given in the following table.

+----------------+-----------------+-----------------+-----------------+-----------------+
| Figure         | Run A           | Run B           | Run C           | Run D           |
+================+=================+=================+=================+=================+
| Power (mW)     | 105.4           | 110.4           | 109.1           | 136.7           |
+----------------+-----------------+-----------------+-----------------+-----------------+
| In macros (mW) | 1.79            | 6.82            | 16.48           | 44.08           |
+----------------+-----------------+-----------------+-----------------+-----------------+
| Drop, VDD      | 0.43% (5.19 mV) | 0.45% (5.37 mV) | 0.46% (5.50 mV) | 0.49% (5.93 mV) |
+----------------+-----------------+-----------------+-----------------+-----------------+
| Drop, VSS      | 0.42% (5.05 mV) | 0.44% (5.23 mV) | 0.42% (5.02 mV) | 0.48% (5.77 mV) |
+----------------+-----------------+-----------------+-----------------+-----------------+

The limit of the drop is 1.6% of the supply at the run's power (section 11.3).
The worst current density on each net and layer, as a share of the LEF's limit
at 1.25 times the run's power, is given in the following table. The bar is
70%.

+------+------------+------------+--------+--------+--------+--------+
| Net  | Layer      | Shapes     | Run A  | Run B  | Run C  | Run D  |
+======+============+============+========+========+========+========+
| VDD  | Metal1     | Cell pin   | 51.3%  | 51.7%  | 46.9%  | 58.1%  |
+------+------------+------------+--------+--------+--------+--------+
| VDD  | Metal1     | Grid       | 35.7%  | 36.0%  | 33.1%  | 39.3%  |
+------+------------+------------+--------+--------+--------+--------+
| VDD  | Via1       | Grid       | 3.4%   | 3.4%   | 3.4%   | 3.4%   |
+------+------------+------------+--------+--------+--------+--------+
| VDD  | Via2       | Grid       | 3.4%   | 3.4%   | 3.4%   | 3.4%   |
+------+------------+------------+--------+--------+--------+--------+
| VDD  | Via3       | Grid       | 3.4%   | 3.4%   | 3.4%   | 3.4%   |
+------+------------+------------+--------+--------+--------+--------+
| VDD  | Metal4     | Macro pin  | 12.1%  | 13.0%  | 13.8%  | 15.9%  |
+------+------------+------------+--------+--------+--------+--------+
| VDD  | Via4       | Grid       | 3.6%   | 3.8%   | 3.8%   | 5.5%   |
+------+------------+------------+--------+--------+--------+--------+
| VDD  | Metal5     | Grid       | 12.1%  | 12.4%  | 11.6%  | 17.6%  |
+------+------------+------------+--------+--------+--------+--------+
| VDD  | TopVia1    | Grid       | 6.9%   | 7.1%   | 6.7%   | 9.8%   |
+------+------------+------------+--------+--------+--------+--------+
| VDD  | TopMetal1  | Grid       | 6.5%   | 6.8%   | 7.0%   | 9.1%   |
+------+------------+------------+--------+--------+--------+--------+
| VDD  | TopVia2    | Grid       | 9.5%   | 9.9%   | 9.5%   | 11.8%  |
+------+------------+------------+--------+--------+--------+--------+
| VDD  | TopMetal2  | Grid       | 14.8%  | 15.4%  | 14.9%  | 18.3%  |
+------+------------+------------+--------+--------+--------+--------+
| VSS  | Metal1     | Cell pin   | 41.4%  | 42.0%  | 42.5%  | 44.4%  |
+------+------------+------------+--------+--------+--------+--------+
| VSS  | Metal1     | Grid       | 50.4%  | 50.0%  | 39.6%  | 61.4%  |
+------+------------+------------+--------+--------+--------+--------+
| VSS  | Via1       | Grid       | 3.5%   | 3.5%   | 3.5%   | 3.5%   |
+------+------------+------------+--------+--------+--------+--------+
| VSS  | Via2       | Grid       | 3.5%   | 3.5%   | 3.5%   | 3.5%   |
+------+------------+------------+--------+--------+--------+--------+
| VSS  | Via3       | Grid       | 3.5%   | 3.5%   | 3.5%   | 3.5%   |
+------+------------+------------+--------+--------+--------+--------+
| VSS  | Metal4     | Macro pin  | 9.1%   | 9.6%   | 10.1%  | 13.6%  |
+------+------------+------------+--------+--------+--------+--------+
| VSS  | Via4       | Grid       | 3.5%   | 3.5%   | 3.5%   | 3.5%   |
+------+------------+------------+--------+--------+--------+--------+
| VSS  | Metal5     | Grid       | 8.6%   | 8.9%   | 8.8%   | 13.0%  |
+------+------------+------------+--------+--------+--------+--------+
| VSS  | TopVia1    | Grid       | 5.7%   | 5.9%   | 5.8%   | 8.6%   |
+------+------------+------------+--------+--------+--------+--------+
| VSS  | TopMetal1  | Grid       | 6.5%   | 6.7%   | 6.6%   | 8.5%   |
+------+------------+------------+--------+--------+--------+--------+
| VSS  | TopVia2    | Grid       | 9.5%   | 9.8%   | 9.5%   | 11.8%  |
+------+------------+------------+--------+--------+--------+--------+
| VSS  | TopMetal2  | Grid       | 14.7%  | 15.2%  | 14.6%  | 18.2%  |
+------+------------+------------+--------+--------+--------+--------+

Every figure is within its limit. The largest drop is 0.49% (VDD, run D) and
the largest density 61.4% (VSS, Metal1 grid, run D). Read per square
micrometre of cut instead of per cut, the worst Via1 to Via4 array of run B
would reach 105% of its limit (section 11.4).

12 Test
=======

12.1 Scan
---------

Full scan uses eight chains stitched by location. Chain i runs from
``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 5 are in the ``sample_clk``
domain, chain 6 in ``hclk`` and chain 7 in ``tck``, so no chain mixes clocks.
In the shift mode (``test_mode`` = 1, ``scan_en`` = 1) every clock runs at
its shift period, and ``test_mode`` puts the sample domain's reset under the direct
control of ``sample_rst_n``. No chain ends on a synchronizer's first stage.
Each chain reaches its ``scan_out`` port through an AND gate with ``scan_en``,
so the ports are low in functional mode, as in the RTL, where they are tied
low. The chain lengths are set by scan insertion and given in the
integration notes. The scan shift simulation covers every chain.

12.2 BIST in production test
----------------------------

On the tester BIST is started through the TAP and read back from the TAP's
BIST register once BIST_DONE is 1. ``sample_clk`` runs at 125 MHz and
``sample_rst_n`` stays high for the whole run. The run and its registers are
described in section 8 and in the Mangosteen-TRK Interface, section 7.
