=============================================================================
Mangosteen-TRK Design Review
=============================================================================

1 Findings
==========

The architecture was checked before design work by working concrete cases
through it. Each fault found is listed in the following table with its failing
case, its severity, the fix now in the Mangosteen-TRK Specification and
Interface, and the testbench run or flow check that covers it.

+--------+------------------------------------------------+----------+------------------------------------------------+------------------+
| ID     | Failing case                                   | Severity | Fix, or reason for none                        | Covered by       |
+========+================================================+==========+================================================+==================+
| DR-01  | With the update w ← w + μ·csgn(e)·conj(x), one | High     | The update subtracts, w ← w −                  | convergence      |
|        | real tap at +0.25, no dispersion and x(t+1) =  |          | μ·csgn(e)·conj(x).                             |                  |
|        | 100 give e = +25, and the tap grows in every   |          |                                                |                  |
|        | sample until it saturates.                     |          |                                                |                  |
+--------+------------------------------------------------+----------+------------------------------------------------+------------------+
| DR-02  | ``sample_rst_n`` alone during a                | High     | Every crossing is a four-phase handshake or an | resets, ahb      |
|        | sample-register read leaves ``hreadyout`` low  |          | event level that resets to idle. An end whose  |                  |
|        | for good. ``hresetn`` alone with a request     |          | partner's synchronized ready is low clears     |                  |
|        | left high starts a set change to set 0 after   |          | itself. Sample-register and store accesses end |                  |
|        | the release, and event toggles give false      |          | with ERROR while SAMPLE_READY is 0. The        |                  |
|        | interrupts in the same way.                    |          | minimum reset lengths cover the slowest        |                  |
|        |                                                |          | receiving clock.                               |                  |
+--------+------------------------------------------------+----------+------------------------------------------------+------------------+
| DR-03  | After reset the live taps were never loaded,   | High     | A live-valid bit is set by a load and cleared  | store            |
|        | and the first set change saves them over set   |          | by reset, BIST and a write to the live index.  |                  |
|        | 0. A store write to the live index is          |          | The save runs only while it is set.            |                  |
|        | overwritten at the next set change in the same |          |                                                |                  |
|        | way.                                           |          |                                                |                  |
+--------+------------------------------------------------+----------+------------------------------------------------+------------------+
| DR-04  | 100 cycles after ``sample_rst_n`` alone, a tag | Medium   | A saturating fill count makes every sample     | tags             |
|        | 199 samples behind the newest is in range but  |          | whose window reaches words not written since   |                  |
|        | reads word 499, which holds data from before   |          | reset or BIST invalid.                         |                  |
|        | the reset. After BIST the same read returns    |          |                                                |                  |
|        | March data.                                    |          |                                                |                  |
+--------+------------------------------------------------+----------+------------------------------------------------+------------------+
| DR-05  | A BIST start in the cycle of a buffer write    | Medium   | A start waits until the store sequencer is     | bist             |
|        | raises ``A_BIST_EN`` one cycle later, which    |          | idle. ``A_MEN`` and ``A_BIST_MEN`` are 0 in    |                  |
|        | the macro datasheet forbids. A start during a  |          | the cycle before and after each change of      |                  |
|        | set change loads March data into the live      |          | ``A_BIST_EN``. Set changes and store accesses  |                  |
|        | taps.                                          |          | end with ERROR during BIST. BIST clears the    |                  |
|        |                                                |          | fill count and live-valid and sets STORE_LOST. |                  |
+--------+------------------------------------------------+----------+------------------------------------------------+------------------+
| DR-06  | A first window with no valid sample has P = 0, | Medium   | Below COUNT_FLOOR, or at or below POWER_FLOOR, | tags             |
|        | and the divider's divide-by-zero code becomes  |          | no result is produced. ε is held and FLOOR is  |                  |
|        | ε, on which adaptation then locks.             |          | set.                                           |                  |
+--------+------------------------------------------------+----------+------------------------------------------------+------------------+
| DR-07  | A one-cycle ``sample_clk`` strobe of 8 ns is   | Medium   | Events cross as sticky pending levels with an  | ahb              |
|        | missed by a two-flop synchronizer on the 10 ns |          | acknowledge. Plain synchronizers carry levels  |                  |
|        | ``hclk`` about one time in five, and ``irq``   |          | only.                                          |                  |
|        | stays low.                                     |          |                                                |                  |
+--------+------------------------------------------------+----------+------------------------------------------------+------------------+
| DR-08  | At six taps a saturated accumulator            | Low      | The rounding to 21 bits saturates, and so do   | store            |
|        | 0x7FFF_FFFF rounds up past the top 21-bit code |          | the live accumulators.                         |                  |
|        | and reloads as −1.0.                           |          |                                                |                  |
+--------+------------------------------------------------+----------+------------------------------------------------+------------------+
| DR-09  | A core of 2,240 × 1,120 µm holds 478,800 µm²   | Medium   | The core is about 2,340 × 1,170 µm, fixed from | floorplan check  |
|        | of cells at 52%, against the 520,000 to        |          | the first synthesis, with macro places given   |                  |
|        | 600,000 µm² that the scan flops and            |          | against the core edges.                        |                  |
|        | multipliers need.                              |          |                                                |                  |
+--------+------------------------------------------------+----------+------------------------------------------------+------------------+
| DR-10  | March C− on all 14 macros at once draws about  | Medium   | BIST tests one macro at a time (61,440 cycles, | bist on the      |
|        | 55 mW of macro power, eight times the 6.7 mW   |          | 0.49 ms).                                      | final netlist,   |
|        | functional peak, so a grid sized for the       |          |                                                | power beside the |
|        | workload fails in BIST.                        |          |                                                | workload's       |
+--------+------------------------------------------------+----------+------------------------------------------------+------------------+
| DR-11  | At five or six taps a 64-bit record straddles  | Low      | The store word is packed by spine face, with   | setchange,       |
|        | a lower and an upper store macro, so its       |          | three 42-bit records a face.                   | floorplan check  |
|        | coefficients cross the spine.                  |          |                                                |                  |
+--------+------------------------------------------------+----------+------------------------------------------------+------------------+
| DR-12  | In the ``shift`` mode a 20 ns budget on        | Medium   | None needed. The 20 ns budget applies at 20    | shift-mode       |
|        | ``tdo``, launched on the falling edge of a 40  |          | MHz only. In the ``shift`` mode every port has | timing           |
|        | ns ``tck``, leaves no time.                    |          | 25% of 40 ns, which leaves ``tdo`` 10 ns.      |                  |
+--------+------------------------------------------------+----------+------------------------------------------------+------------------+
| DR-13  | A BIST run in mid-traffic restarts the block's | High     | The mode sample count runs through BIST. After | tags, resets     |
|        | tag numbering, which the demodulator cannot    |          | ``sample_rst_n`` the sources hold              |                  |
|        | see. Its tags then name samples up to 4,095    |          | ``mode_valid`` low for four edges, so both     |                  |
|        | away and still pass the range check.           |          | sides start at 0.                              |                  |
+--------+------------------------------------------------+----------+------------------------------------------------+------------------+
| DR-14  | A set change 300 samples into a 1,024-sample   | Medium   | The window restarts at the tap switch and      | setchange        |
|        | window closes a window that mixes two          |          | in-flight updates are dropped. Adaptation is   |                  |
|        | channels, and the new taps adapt with an ε of  |          | held until the ε of a window that started      |                  |
|        | the old channel.                               |          | after the switch is live.                      |                  |
+--------+------------------------------------------------+----------+------------------------------------------------+------------------+
| DR-15  | With ``hresetn`` through a two-flop            | Medium   | ``hresetn`` and ``trst_n`` are used directly.  | ahb, resets      |
|        | synchronizer, a NONSEQ on the first ``hclk``   |          | ``hresetn`` is released synchronously by the   |                  |
|        | edge after the release, which AMBA allows, is  |          | system, and the release of ``trst_n`` is held  |                  |
|        | lost while ``hreadyout`` reads 1. The TAP      |          | to the 20 ns TAP budget.                       |                  |
|        | ignores ``tms`` on its first two edges after   |          |                                                |                  |
|        | ``trst_n`` in the same way.                    |          |                                                |                  |
+--------+------------------------------------------------+----------+------------------------------------------------+------------------+
| DR-16  | ``hresetn`` alone clears the sample end of a   | High     | Each end is reset by its own domain only and   | resets           |
|        | handshake asynchronously while ``sample_clk``  |          | clears itself synchronously when the partner's |                  |
|        | runs, so logic that samples it sees the change |          | synchronized ready is low. Four-phase          |                  |
|        | anywhere in the cycle and can act on half a    |          | handshakes reset to idle.                      |                  |
|        | state.                                         |          |                                                |                  |
+--------+------------------------------------------------+----------+------------------------------------------------+------------------+
| DR-17  | The read window keeps words read before BIST   | Medium   | Slot valid bits are cleared when their address | tags, bist       |
|        | and serves them after it, and a slot keeps a   |          | is written and throughout BIST. The sample     |                  |
|        | word after the packer has overwritten its      |          | after an out-of-range or fill failure starts a |                  |
|        | address, so a span mixes samples 4,096 apart.  |          | refill.                                        |                  |
|        | After an out-of-range sample the stream goes   |          |                                                |                  |
|        | on from stale slots.                           |          |                                                |                  |
+--------+------------------------------------------------+----------+------------------------------------------------+------------------+
| DR-18  | ``sample_rst_n`` during BIST leaves the macro  | Medium   | STORE_LOST resets to 1 and is set at BIST      | bist, resets     |
|        | under test holding March data, and STORE_LOST, |          | start.                                         |                  |
|        | which reset to 0, does not report it.          |          |                                                |                  |
+--------+------------------------------------------------+----------+------------------------------------------------+------------------+
