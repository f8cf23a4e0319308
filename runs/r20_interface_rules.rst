r20 Interface rules against the RTL
===================================

Fourteen statements of the Interface, the Specification and the integration
notes were found false or missing in RTL simulation of revision 2 (release
1.1's RTL with ``eco/rev2/rtl.patch``) at NTAPS 3, 4, 5 and 6, or by reading
that RTL where a synchronizer has to resolve late. Those simulations used
cases outside the project's testbench. They are not kept in
the repository and were not repeated for this record. In every case the block
met the requirements and AHB-Lite and no sample, result or setting was lost,
so only the documents changed. Each new statement was checked against the RTL
of revision 2, and the following table gives the signals and cycles that it
rests on. No RTL, constraint, testbench or layout changed, and no flow or
sign-off run was made.

The statements and their basis in the RTL are given in the following table.

+----+-------------------------------+------------------------------------------------------------------+
| #  | Where                         | Basis in the RTL                                                 |
+====+===============================+==================================================================+
| 1  | Interface 1, ``hrdata``       | ``trk_ahb_regs.v`` selects ``READ_SAMPLE`` for every             |
|    |                               | sample-domain access, and ``trk_sample_regs.v`` loads            |
|    |                               | ``reg_rdata`` with the old contents for writes and refused       |
|    |                               | accesses too. A write's OKAY and a sample-domain ERROR carry it. |
+----+-------------------------------+------------------------------------------------------------------+
| 2  | Specification 6.1, Interface  | ``last_now`` at stage 5, eight flags to ``close_start``, which   |
|    | 4 (floors)                    | rises on the eighth edge after the close. ``floors_met`` reads   |
|    |                               | COUNT_FLOOR and POWER_FLOOR in that cycle.                       |
+----+-------------------------------+------------------------------------------------------------------+
| 3  | Interface 6 (SLIP)            | ``slip_pulse`` is loaded at E0+4 beside ``span_valid_out``.      |
+----+-------------------------------+------------------------------------------------------------------+
| 4  | Specification 5.3 (newest)    | ``mode_previous`` resets to 4,095.                               |
+----+-------------------------------+------------------------------------------------------------------+
| 5  | Interface 3, responses        | ``access_error`` includes SAMPLE_READY 0, so the ERROR starts on |
|    |                               | the edge that ends the address phase.                            |
+----+-------------------------------+------------------------------------------------------------------+
| 6  | Interface 3, hclk registers   | Only ``read_select`` is registered. ``hrdata`` is driven from    |
|    |                               | the registers in the data phase.                                 |
+----+-------------------------------+------------------------------------------------------------------+
| 7  | Interface 3, access timing    | ``launch`` and ``pending`` give req on the second ``hclk`` edge. |
|    |                               | Two ``trk_sync`` stages, then ``access_valid``, the write and    |
|    |                               | ``respond`` on one edge, and ack on the next.                    |
+----+-------------------------------+------------------------------------------------------------------+
| 8  | Specification 7.2, step 1     | Request taken, ``access_valid``, ``set_req``, then               |
|    |                               | ``update_freeze`` gates the accumulator clocks from the third    |
|    |                               | edge after the request reaches the sample domain.                |
+----+-------------------------------+------------------------------------------------------------------+
| 9  | Specification 8, interval     | ``trk_mbist.v`` goes from IDLE to WAIT on the start and sets     |
|    |                               | ``bist_active`` at the end of the next cycle.                    |
+----+-------------------------------+------------------------------------------------------------------+
| 10 | Specification 8, waiting      | WAIT leaves on the first cycle with ``seq_busy`` 0.              |
|    | start                         |                                                                  |
+----+-------------------------------+------------------------------------------------------------------+
| 11 | Interface 4, BIST_DONE;       | ``busy``, ``done``, ``fail`` and ``fail_macro`` change on one    |
|    | Specification 2.3             | edge and each has its own synchronizer. The request busy of the  |
|    |                               | port that did not start the run does not cover them.             |
+----+-------------------------------+------------------------------------------------------------------+
| 12 | Interface 5, TAP start in     | See below.                                                       |
|    | reset                         |                                                                  |
+----+-------------------------------+------------------------------------------------------------------+
| 13 | Integration notes 3, clock    | From the simulation with ``hclk`` up to 400 ppm, ``sample_clk``  |
|    | tolerance                     | 125 ppm and ``tck`` 80 ppm off their periods and 20 ps of        |
|    |                               | jitter, in which every figure given at the nominal rates held.   |
|    |                               | Not repeated here.                                               |
+----+-------------------------------+------------------------------------------------------------------+
| 14 | Integration notes 3, ``hclk`` | The hclk ends clear only on SAMPLE_READY low through their own   |
|    |                               | synchronizer, and a responder acts only after it has seen req    |
|    |                               | low since its reset. With ``hclk`` stopped across a sample       |
|    |                               | reset, an open access or start waits for an ack that never       |
|    |                               | comes.                                                           |
+----+-------------------------------+------------------------------------------------------------------+

For the TAP start in reset, the tck synchronizer of SAMPLE_READY reads 0 at
the latest after the third rising ``tck`` edge after ``sample_rst_n`` falls.
``trk_handshake_req`` clears ``pending``, req and ``closing`` on the edge
after that, the fourth, and the BIST status is formed from them without a
register. A Capture-DR that loads on the fourth edge therefore still sees a
start in flight, and BIST_BUSY 0 is certain only from a Capture-DR on the
fifth edge. The Interface gives that edge.
