=============================================================================
Mangosteen-TRK Interface
=============================================================================

1 Ports
=======

The block has the ports in the following table. Every input is sampled and
every output launched on the rising edge of its clock unless the function says
otherwise. The budget is the external input or output delay in the ``func``
and ``bist`` modes.

+---------------------+--------+-------+----------------+--------+--------------+------------------------------------------+
| Port                | Width  | Dir   | Clock          | Edge   | Budget       | Function                                 |
+=====================+========+=======+================+========+==============+==========================================+
| ``mode_valid``      | 1      | in    | ``sample_clk`` | West   | in 3.2 ns    | Mode sample present                      |
+---------------------+--------+-------+----------------+--------+--------------+------------------------------------------+
| ``mode_data[19:0]`` | 20     | in    | ``sample_clk`` | West   | in 3.2 ns    | Mode sample, I in bits 19:10 and Q in    |
|                     |        |       |                |        |              | bits 9:0, two's complement               |
+---------------------+--------+-------+----------------+--------+--------------+------------------------------------------+
| ``bus_in[191:0]``   | 192    | in    | ``sample_clk`` | West   | in 3.6 ns    | Channelizer bus to the demodulator       |
+---------------------+--------+-------+----------------+--------+--------------+------------------------------------------+
| ``sum_valid``       | 1      | in    | ``sample_clk`` | East   | in 4.0 ns    | Sum sample present                       |
+---------------------+--------+-------+----------------+--------+--------------+------------------------------------------+
| ``sum_data[19:0]``  | 20     | in    | ``sample_clk`` | East   | in 4.0 ns    | Sum sample, packed as ``mode_data``      |
+---------------------+--------+-------+----------------+--------+--------------+------------------------------------------+
| ``sum_tag[11:0]``   | 12     | in    | ``sample_clk`` | East   | in 4.0 ns    | Number of the mode sample that the sum   |
|                     |        |       |                |        |              | sample belongs to                        |
+---------------------+--------+-------+----------------+--------+--------------+------------------------------------------+
| ``bus_out[191:0]``  | 192    | out   | ``sample_clk`` | East   | out 3.6 ns   | ``bus_in`` delayed by exactly two rising |
|                     |        |       |                |        |              | edges                                    |
+---------------------+--------+-------+----------------+--------+--------------+------------------------------------------+
| ``hsel``            | 1      | in    | ``hclk``       | North  | in 4.5 ns    | Slave select                             |
+---------------------+--------+-------+----------------+--------+--------------+------------------------------------------+
| ``haddr[11:0]``     | 12     | in    | ``hclk``       | North  | in 4.5 ns    | Byte address                             |
+---------------------+--------+-------+----------------+--------+--------------+------------------------------------------+
| ``htrans[1:0]``     | 2      | in    | ``hclk``       | North  | in 4.5 ns    | Transfer type (IDLE, BUSY, NONSEQ, SEQ)  |
+---------------------+--------+-------+----------------+--------+--------------+------------------------------------------+
| ``hwrite``          | 1      | in    | ``hclk``       | North  | in 4.5 ns    | Write when 1                             |
+---------------------+--------+-------+----------------+--------+--------------+------------------------------------------+
| ``hsize[2:0]``      | 3      | in    | ``hclk``       | North  | in 4.5 ns    | Transfer size, only 0b010 (word) is      |
|                     |        |       |                |        |              | accepted                                 |
+---------------------+--------+-------+----------------+--------+--------------+------------------------------------------+
| ``hwdata[31:0]``    | 32     | in    | ``hclk``       | North  | in 4.5 ns    | Write data, taken in the data phase      |
+---------------------+--------+-------+----------------+--------+--------------+------------------------------------------+
| ``hready``          | 1      | in    | ``hclk``       | North  | in 4.5 ns    | Previous transfer complete               |
+---------------------+--------+-------+----------------+--------+--------------+------------------------------------------+
| ``hrdata[31:0]``    | 32     | out   | ``hclk``       | North  | out 4.5 ns   | Read data, valid in the OKAY response of |
|                     |        |       |                |        |              | a read and free otherwise                |
+---------------------+--------+-------+----------------+--------+--------------+------------------------------------------+
| ``hreadyout``       | 1      | out   | ``hclk``       | North  | out 4.5 ns   | Transfer done                            |
+---------------------+--------+-------+----------------+--------+--------------+------------------------------------------+
| ``hresp``           | 1      | out   | ``hclk``       | North  | out 4.5 ns   | 0 OKAY, 1 ERROR                          |
+---------------------+--------+-------+----------------+--------+--------------+------------------------------------------+
| ``irq``             | 1      | out   | ``hclk``       | North  | out 5.0 ns   | Interrupt, active high level, from a     |
|                     |        |       |                |        |              | register                                 |
+---------------------+--------+-------+----------------+--------+--------------+------------------------------------------+
| ``tms``             | 1      | in    | ``tck``        | North  | in 20 ns     | TAP mode select                          |
+---------------------+--------+-------+----------------+--------+--------------+------------------------------------------+
| ``tdi``             | 1      | in    | ``tck``        | North  | in 20 ns     | TAP data in                              |
+---------------------+--------+-------+----------------+--------+--------------+------------------------------------------+
| ``tdo``             | 1      | out   | ``tck``        | North  | out 20 ns    | TAP data out, launched on the falling    |
|                     |        |       |                |        |              | edge and always driven                   |
+---------------------+--------+-------+----------------+--------+--------------+------------------------------------------+
| ``test_mode``       | 1      | in    | static         | North  | 25%          | Scan test mode, static during test       |
+---------------------+--------+-------+----------------+--------+--------------+------------------------------------------+
| ``scan_en``         | 1      | in    | each chain's   | North  | 25%          | Scan shift enable and clock gate test    |
|                     |        |       |                |        |              | enable                                   |
+---------------------+--------+-------+----------------+--------+--------------+------------------------------------------+
| ``scan_in[7:0]``    | 8      | in    | each chain's   | North  | 25%          | Chain inputs, not read by the RTL        |
+---------------------+--------+-------+----------------+--------+--------------+------------------------------------------+
| ``scan_out[7:0]``   | 8      | out   | each chain's   | North  | 25%          | Chain outputs, low while scan_en is low  |
+---------------------+--------+-------+----------------+--------+--------------+------------------------------------------+
| ``sample_clk``      | 1      | in    | none           | North  | none         | Sample clock                             |
+---------------------+--------+-------+----------------+--------+--------------+------------------------------------------+
| ``sample_rst_n``    | 1      | in    | none           | North  | none         | Sample domain reset, active low,         |
|                     |        |       |                |        |              | asynchronous                             |
+---------------------+--------+-------+----------------+--------+--------------+------------------------------------------+
| ``hclk``            | 1      | in    | none           | North  | none         | AHB-Lite clock                           |
+---------------------+--------+-------+----------------+--------+--------------+------------------------------------------+
| ``hresetn``         | 1      | in    | ``hclk``       | North  | in 4.5 ns    | AHB-Lite reset, active low, released     |
|                     |        |       |                |        |              | synchronously                            |
+---------------------+--------+-------+----------------+--------+--------------+------------------------------------------+
| ``tck``             | 1      | in    | none           | North  | none         | TAP clock                                |
+---------------------+--------+-------+----------------+--------+--------------+------------------------------------------+
| ``trst_n``          | 1      | in    | ``tck``        | North  | in 20 ns     | TAP reset, active low, release timed     |
|                     |        |       |                |        |              | against ``tck``                          |
+---------------------+--------+-------+----------------+--------+--------------+------------------------------------------+

In the ``shift`` mode every port is held to 25% of the 40 ns period, in and
out, because the functional budgets belong to the functional clocks. The scan
ports and ``test_mode`` are held to 25% of their clock's period in every mode.
For timing, every input is driven by ``sg13g2_buf_4`` and every output drives
20 fF.

1.1 Sample inputs
-----------------

A sample is taken on a rising ``sample_clk`` edge when its valid is 1. There
is no backpressure and no other handshake. The mode sample count and the legal
distance of ``sum_tag`` behind it are defined in the Mangosteen-TRK
Specification, sections 5.1 and 5.3. After ``sample_rst_n`` rises, the sources
hold ``mode_valid`` and ``sum_valid`` low as its section 2.2 requires.

1.2 Pass-through bus
--------------------

``bus_out`` equals ``bus_in`` delayed by exactly two rising ``sample_clk``
edges, in every cycle. The bus has no valid and its registers have no reset,
so it keeps flowing while ``sample_rst_n`` is asserted.

2 Behaviour at reset
====================

No port accepts a transfer while the logic behind it is in reset. The ports
behave as the following table shows during their own domain's reset and right
after it.

+------------------+------------------------------------+------------------------------------------------+
| Ports            | During the reset                   | After the release                              |
+==================+====================================+================================================+
| Mode and sum     | Ignored                            | Taken from the edge given in the               |
| inputs           |                                    | Specification, section 2.2                     |
+------------------+------------------------------------+------------------------------------------------+
| ``bus_in``,      | Flowing                            | Flowing                                        |
| ``bus_out``      |                                    |                                                |
+------------------+------------------------------------+------------------------------------------------+
| AHB-Lite         | ``hreadyout`` 1, ``hresp`` 0,      | The address phase sampled on the first rising  |
|                  | ``hrdata`` 0, no transfer taken    | ``hclk`` edge is taken. ``hclk`` runs during   |
|                  |                                    | the reset and the hclk copies of the           |
|                  |                                    | sample-domain levels are not reset, so         |
|                  |                                    | SAMPLE_READY is valid at the release and a     |
|                  |                                    | sample-domain access in the first cycle is     |
|                  |                                    | served.                                        |
+------------------+------------------------------------+------------------------------------------------+
| ``irq``          | 0                                  | 0 until an event is set and enabled, or FORCE  |
|                  |                                    | is written 1                                   |
+------------------+------------------------------------+------------------------------------------------+
| TAP              | Test-Logic-Reset, ``tdo`` 0        | The controller acts on the first rising        |
|                  |                                    | ``tck`` edge                                   |
+------------------+------------------------------------+------------------------------------------------+

A reset of one domain alone has the following effect at the ports of the
other domains.

+--------------------+--------------------------------------------------------------------------------+
| Reset alone        | Effect at the other ports                                                      |
+====================+================================================================================+
| ``sample_rst_n``   | SAMPLE_READY falls. From then on every sample-domain access and every          |
|                    | BIST_CTRL write ends with ERROR, until SAMPLE_READY reads 1 again within three |
|                    | ``hclk`` cycles of the first ``sample_clk`` edge on which samples are taken    |
|                    | (Specification, section 2.2). An access that is waiting when SAMPLE_READY      |
|                    | falls ends with ERROR. A write in it may have landed before the reset, and     |
|                    | STORE_LOST reads 1 afterwards in any case. The hclk registers answer as usual. |
|                    | A TAP start is dropped. An event that has reached IRQ_STATUS stays there. A    |
|                    | BIST run ends without BIST_DONE.                                               |
+--------------------+--------------------------------------------------------------------------------+
| ``hresetn``        | The sample domain runs on with its settings, store and taps. A sample-domain   |
|                    | write that is in flight either lands whole or is dropped whole. Which of the   |
|                    | two happens is free. A set change that has started runs to its end. Events     |
|                    | that have not reached IRQ_STATUS are discarded.                                |
+--------------------+--------------------------------------------------------------------------------+
| ``trst_n``         | A BIST run that has started continues. A TAP start in flight is either taken   |
|                    | or dropped. Which of the two happens is free.                                  |
+--------------------+--------------------------------------------------------------------------------+

3 AHB-Lite slave
================

The slave follows AHB-Lite with a single master. A transfer is taken when
``hsel``, ``hready`` and ``htrans[1]`` are 1 on a rising ``hclk`` edge, which
ends the address phase. SEQ is treated as NONSEQ. Only word transfers are
accepted, with ``hsize`` = 0b010 and ``haddr[1:0]`` = 0b00. The responses are
given in the following table.

+----------------------------------------------+------------------------------------------------------+
| Transfer                                     | Data phase                                           |
+==============================================+======================================================+
| IDLE or BUSY                                 | OKAY with no wait state                              |
+----------------------------------------------+------------------------------------------------------+
| hclk register (0x000 to 0x014)               | OKAY with no wait state. A read returns the register |
|                                              | as it stands after the edge that ends its address    |
|                                              | phase, so a read right behind a write returns the    |
|                                              | written value.                                       |
+----------------------------------------------+------------------------------------------------------+
| Sample-domain register or store,             | ``hreadyout`` 0 until the handshake returns, then    |
| SAMPLE_READY 1                               | OKAY or ERROR as the sample domain answers           |
+----------------------------------------------+------------------------------------------------------+
| Sample-domain register or store,             | ERROR with no wait state before it                   |
| SAMPLE_READY 0 at the address phase          |                                                      |
+----------------------------------------------+------------------------------------------------------+
| Sample-domain register or store,             | ERROR                                                |
| SAMPLE_READY falling while waiting           |                                                      |
+----------------------------------------------+------------------------------------------------------+
| Unmapped address, write to a read-only       | ERROR with no wait state before it                   |
| register, other size or alignment            |                                                      |
+----------------------------------------------+------------------------------------------------------+

ERROR is the two-cycle response of AHB-Lite, with ``hreadyout`` 0 and ``hresp``
1 in the first cycle and ``hreadyout`` 1 and ``hresp`` 1 in the second. An
ERROR that the sample domain gives follows the handshake wait. The wait of a
sample-domain access depends on the phase between the clocks. At the nominal
clock rates it is at most 32 ``hclk`` cycles, which includes the return to
idle of the previous handshake and a whole set change.

The request of a sample-domain access rises on the second ``hclk`` edge after
the edge that ends its address phase, or later while the previous handshake
has not yet closed. It reaches the sample domain on the second ``sample_clk``
edge after it rises (the third when the synchronizer resolves late). A
register write lands, or the read data are taken, two edges after that, and
ack rises on the next edge. A store access or set change raises ack once it
has completed. Read data are taken at one ``sample_clk`` edge, so a 32-bit
value is always coherent.

4 Registers
===========

The registers are listed in the following table. Addresses 0x000 to 0x014 are
hclk registers, and 0x100 to 0x154 are sample-domain registers reached through
the handshake. The tap registers exist for k = 0 to NTAPS − 1 only, which is
k = 0 to 2 at NTAPS = 3. The slots of k = 3 to 5 (0x158 to 0x16C) end with
ERROR like every other unlisted address. Bits that are not listed read as 0
and are ignored on write.

+------------+-----------------+----------------+--------------+------------------------------------------------------------+
| Address    | Name            | Access         | Reset        | Fields                                                     |
+============+=================+================+==============+============================================================+
| 0x000      | ID              | RO             | 0x54524B02   | [31:0] block identification, revision in [7:0]             |
+------------+-----------------+----------------+--------------+------------------------------------------------------------+
| 0x004      | STATUS          | RO             | not reset    | [0] SAMPLE_READY, [1] BIST_BUSY, [2] BIST_DONE, [3]        |
|            |                 |                |              | BIST_FAIL, [7:4] BIST_FAIL_MACRO                           |
+------------+-----------------+----------------+--------------+------------------------------------------------------------+
| 0x008      | IRQ_STATUS      | W1C            | 0x00000000   | [0] WINDOW, [1] SLIP, [2] SET_DONE, [3] BIST_DONE          |
+------------+-----------------+----------------+--------------+------------------------------------------------------------+
| 0x00C      | IRQ_ENABLE      | RW             | 0x00000000   | [3:0] enables, bits as in IRQ_STATUS                       |
+------------+-----------------+----------------+--------------+------------------------------------------------------------+
| 0x010      | BIST_CTRL       | WO, reads as   | 0x00000000   | [0] START                                                  |
|            |                 | STATUS         |              |                                                            |
+------------+-----------------+----------------+--------------+------------------------------------------------------------+
| 0x014      | IRQ_TEST        | RW             | 0x00000000   | [0] FORCE                                                  |
+------------+-----------------+----------------+--------------+------------------------------------------------------------+
| 0x100      | CTRL            | RW             | 0x00000A00   | [0] ADAPT_EN, [7:4] LMS_SHIFT, [12:8] WIN_LOG2             |
+------------+-----------------+----------------+--------------+------------------------------------------------------------+
| 0x104      | SAMPLE_STATUS   | RO, W1C        | 0x00000018   | [0] EPS_VALID, [1] FLOOR, [2] RANGE_ERR, [3] ADAPT_HOLD,   |
|            |                 |                |              | [4] STORE_LOST, [5] LIVE_VALID, [6] SET_BUSY               |
+------------+-----------------+----------------+--------------+------------------------------------------------------------+
| 0x108      | COUNT_FLOOR     | RW             | 0x00000020   | [16:0] least valid count for a result                      |
+------------+-----------------+----------------+--------------+------------------------------------------------------------+
| 0x10C      | POWER_FLOOR     | RW             | 0x00000400   | [31:0] sum power that a result must exceed                 |
+------------+-----------------+----------------+--------------+------------------------------------------------------------+
| 0x110      | EPS             | RO             | 0x00000000   | [15:0] εI, [31:16] εQ of the newest result                 |
+------------+-----------------+----------------+--------------+------------------------------------------------------------+
| 0x114      | WIN_VALID       | RO             | 0x00000000   | [16:0] N of the last closed window                         |
+------------+-----------------+----------------+--------------+------------------------------------------------------------+
| 0x118      | SLIP_COUNT      | RO, write      | 0x00000000   | [31:0] invalid sum samples, saturating                     |
|            |                 | clears         |              |                                                            |
+------------+-----------------+----------------+--------------+------------------------------------------------------------+
| 0x11C      | SET_SELECT      | RW             | 0x00000000   | [7:0] set to load on write, LIVE_INDEX on read             |
+------------+-----------------+----------------+--------------+------------------------------------------------------------+
| 0x120      | STORE_ADDR      | RW             | 0x00000000   | [7:0] INDEX, [10:8] PART                                   |
+------------+-----------------+----------------+--------------+------------------------------------------------------------+
| 0x124      | STORE_DATA      | RW             | store        | [31:0] part PART of set INDEX                              |
|            |                 |                | contents     |                                                            |
+------------+-----------------+----------------+--------------+------------------------------------------------------------+
| 0x128      | EPS_LIVE        | RO             | 0x00000000   | [15:0] live εI, [31:16] live εQ                            |
+------------+-----------------+----------------+--------------+------------------------------------------------------------+
| 0x12C      | WIN_COUNT       | RO             | 0x00000000   | [31:0] windows closed since reset, wrapping                |
+------------+-----------------+----------------+--------------+------------------------------------------------------------+
| 0x140 + 8k | TAP_I[k]        | RO             | 0x00000000   | [31:0] live accumulator AI of tap k                        |
+------------+-----------------+----------------+--------------+------------------------------------------------------------+
| 0x144 + 8k | TAP_Q[k]        | RO             | 0x00000000   | [31:0] live accumulator AQ of tap k                        |
+------------+-----------------+----------------+--------------+------------------------------------------------------------+

Writing 1 to a W1C bit clears it and writing 0 leaves it. When the bit is set
in the cycle of the clear, it stays set. The fields that need more than a name
are described in the following table.

+------------------+-----------------+--------------------------------------------------------------------+
| Register         | Field           | Function                                                           |
+==================+=================+====================================================================+
| STATUS           | SAMPLE_READY    | The sample domain is out of reset, as seen through the hclk        |
|                  |                 | synchronizer                                                       |
+------------------+-----------------+--------------------------------------------------------------------+
| STATUS           | BIST_BUSY       | 1 from a BIST_CTRL start until its handshake has closed (section   |
|                  |                 | 4.1), and while a run is pending or running (Specification,        |
|                  |                 | section 8). A start from the TAP shows here once it has reached    |
|                  |                 | the sample domain.                                                 |
+------------------+-----------------+--------------------------------------------------------------------+
| STATUS           | BIST_DONE       | Set at the end of a run, cleared at the start of the next. After a |
|                  |                 | completed run BIST_BUSY never reads 0 while BIST_DONE reads 0,     |
|                  |                 | until the next run starts. At the start of a run from the other    |
|                  |                 | port (the TAP here, AHB-Lite in the TAP's BIST register), one read |
|                  |                 | can show BIST_BUSY 0 with BIST_DONE 0.                             |
+------------------+-----------------+--------------------------------------------------------------------+
| STATUS           | BIST_FAIL       | A miscompare occurred in the last run                              |
+------------------+-----------------+--------------------------------------------------------------------+
| STATUS           | BIST_FAIL_MACRO | First failing macro, 0 to 9 for buffer macro i (word bits          |
|                  |                 | [16i+15:16i]) and 10 to 13 for store macros 0 to 3. 0 when         |
|                  |                 | BIST_FAIL is 0. Valid while BIST_DONE is 1.                        |
+------------------+-----------------+--------------------------------------------------------------------+
| BIST_CTRL        | START           | A write of 1 starts BIST (section 5) and a write of 0 does         |
|                  |                 | nothing, both with OKAY and no wait state. While SAMPLE_READY is 0 |
|                  |                 | any write ends with ERROR.                                         |
+------------------+-----------------+--------------------------------------------------------------------+
| IRQ_TEST         | FORCE           | While 1, ``irq`` is asserted whatever IRQ_STATUS and IRQ_ENABLE    |
|                  |                 | hold (section 6). It sets no IRQ_STATUS bit and creates no event.  |
|                  |                 | Reset to 0 by ``hresetn`` only.                                    |
+------------------+-----------------+--------------------------------------------------------------------+
| CTRL             | ADAPT_EN        | Enables adaptation, subject to ADAPT_HOLD                          |
+------------------+-----------------+--------------------------------------------------------------------+
| CTRL             | LMS_SHIFT       | Step size exponent S, 0 to 15                                      |
+------------------+-----------------+--------------------------------------------------------------------+
| CTRL             | WIN_LOG2        | Window of 2^WIN_LOG2 sum samples, 6 to 16. A write with another    |
|                  |                 | value ends with ERROR and changes no field. A write that changes   |
|                  |                 | it restarts the window.                                            |
+------------------+-----------------+--------------------------------------------------------------------+
| SAMPLE_STATUS    | EPS_VALID       | A window has produced a result since reset                         |
+------------------+-----------------+--------------------------------------------------------------------+
| SAMPLE_STATUS    | FLOOR           | The last closed window produced no result                          |
+------------------+-----------------+--------------------------------------------------------------------+
| SAMPLE_STATUS    | RANGE_ERR       | Sticky, set by an out-of-range sum sample, W1C                     |
+------------------+-----------------+--------------------------------------------------------------------+
| SAMPLE_STATUS    | ADAPT_HOLD      | Hardware adaptation hold, 1 after reset                            |
+------------------+-----------------+--------------------------------------------------------------------+
| SAMPLE_STATUS    | STORE_LOST      | Set by reset and at BIST start, W1C                                |
+------------------+-----------------+--------------------------------------------------------------------+
| SAMPLE_STATUS    | LIVE_VALID      | The live taps were loaded from set LIVE_INDEX                      |
+------------------+-----------------+--------------------------------------------------------------------+
| SAMPLE_STATUS    | SET_BUSY        | A set change or a store access is in progress                      |
+------------------+-----------------+--------------------------------------------------------------------+
| COUNT_FLOOR,     | all             | Read eight ``sample_clk`` cycles after each window's close         |
| POWER_FLOOR      |                 | (Specification, section 6.1). A write that lands later applies     |
|                  |                 | from the next close.                                               |
+------------------+-----------------+--------------------------------------------------------------------+
| SLIP_COUNT       | all             | Any write clears it, whatever the data. A slip in the cycle of the |
|                  |                 | clear is counted, so the count becomes 1.                          |
+------------------+-----------------+--------------------------------------------------------------------+
| SET_SELECT       | all             | A write starts a set change (Specification, section 7.2). The      |
|                  |                 | write completes once the taps have switched.                       |
+------------------+-----------------+--------------------------------------------------------------------+
| STORE_ADDR       | PART            | Selects store word bits [32p+31:32p] for PART = p                  |
+------------------+-----------------+--------------------------------------------------------------------+
| STORE_DATA       | all             | A read returns the selected part from the store. A write writes it |
|                  |                 | and leaves the rest of the word. Both complete once the macro      |
|                  |                 | access has been made. A write while INDEX equals LIVE_INDEX clears |
|                  |                 | LIVE_VALID.                                                        |
+------------------+-----------------+--------------------------------------------------------------------+
| TAP_I, TAP_Q     | all             | The live accumulators, taken at one ``sample_clk`` edge            |
+------------------+-----------------+--------------------------------------------------------------------+

STATUS is not reset by ``hresetn``. It follows the sample domain through
synchronizers, up to three ``hclk`` cycles late, and reads 0 while the sample
domain is in reset.

4.1 BIST busy
-------------

Each port sends its BIST start to the sample domain through a four-phase
handshake of its own (Specification, section 2.3). BIST_BUSY reads 1 from the
start until that handshake has closed, in STATUS for a start from AHB-Lite and
in the TAP's BIST register for a start from the TAP. It also reads 1 while a
run is pending or running, as seen through the synchronizers of the port's
clock. It therefore falls at the close of the handshake or at the end of the
run that the start began, whichever is later. A start that reaches the sample
domain while a run is pending or running is ignored, but its handshake still
runs to the end. When such a start arrives in the last cycles of a run, its
handshake can close after the run has ended, and BIST_BUSY then reads 1
together with BIST_DONE 1 until the handshake has closed. A start taken while
the port's previous handshake is still open waits and is sent once that one
has closed, and BIST_BUSY stays 1 in between.

The length of the handshake follows from its synchronizers. The requester
registers the start and raises req one cycle of its clock later. Each of the
four level changes passes a two-flop synchronizer (``trk_sync``) and is acted
on at the next edge of the receiving clock, so it takes more than two and at
most three cycles of that clock. The start reaches the sample domain on the
second ``sample_clk`` edge after req rises, and ack rises on the third. The
requester counts req and the closing state on its own edges, so they last a
whole number of its cycles. At the nominal clock rates a crossing into the
sample domain takes 16 to 24 ns, less than one ``tck`` cycle, so every TAP
handshake has the same length. The least and greatest lengths at the nominal
clock rates are given in the following table.

+----------------------------------------+-------------------------------+------------------------+
| Interval                               | Start from AHB-Lite           | Start from the TAP     |
+========================================+===============================+========================+
| Start taken to req rising              | 1 hclk                        | 1 tck                  |
+----------------------------------------+-------------------------------+------------------------+
| req high, until the requester sees ack | 4 to 5 hclk                   | 3 tck                  |
+----------------------------------------+-------------------------------+------------------------+
| ack high in the sample domain          | 5 to 6 sample_clk             | 15 to 21 sample_clk    |
+----------------------------------------+-------------------------------+------------------------+
| Closing, req low until the requester   | 4 to 5 hclk                   | 3 tck                  |
| sees ack low                           |                               |                        |
+----------------------------------------+-------------------------------+------------------------+
| Whole handshake, start taken to close  | 9 to 11 hclk (90 to 110 ns)   | 7 tck (350 ns)         |
+----------------------------------------+-------------------------------+------------------------+

For a start from AHB-Lite, let the data phase of the BIST_CTRL write be
``hclk`` cycle 0. A read of STATUS whose data phase falls in cycles 1 to 9
returns BIST_BUSY 1. From cycle 12 on, and in cycles 10 and 11 once the
handshake has closed, BIST_BUSY shows only the run. For a start from the TAP,
let the rising ``tck`` edge that leaves Update-DR be edge 0. A Capture-DR on
edges 1 to 7 loads BIST_BUSY 1, and from edge 8 on it loads only the run. The
earliest Capture-DR after the start is on edge 2, through Select-DR.

5 Requests that meet
====================

The outcome where requests meet on one address or resource is given in the
following table.

+------------------------------------------+----------------------------------------------------------+
| Requests                                 | Outcome                                                  |
+==========================================+==========================================================+
| Buffer write and buffer read in the same | The read goes first. The completed word waits in the     |
| cycle                                    | holding buffer and takes the port in the next cycle      |
|                                          | (Specification, section 5.1). Nothing is visible at the  |
|                                          | ports, and no mode sample is lost.                       |
+------------------------------------------+----------------------------------------------------------+
| STORE_DATA access or SET_SELECT write    | Whichever reaches the sample domain first is served      |
| and a BIST start from either port        | first. An access that arrives after the start ends with  |
|                                          | ERROR and changes nothing, even while STATUS.BIST_BUSY   |
|                                          | still reads 0. A start that arrives after the access     |
|                                          | waits until the store sequencer is idle, so a set change |
|                                          | completes with SET_DONE before the run begins. Which     |
|                                          | arrives first is free when the two cross at about the    |
|                                          | same time.                                               |
+------------------------------------------+----------------------------------------------------------+
| STORE_DATA access or SET_SELECT write    | ERROR, nothing changes. Because these writes complete    |
| while SET_BUSY is 1                      | only once the sequencer has finished, this happens only  |
|                                          | after ``hresetn`` cut a SET_SELECT write short.          |
+------------------------------------------+----------------------------------------------------------+
| BIST start during sample traffic         | Functional buffer access stops. Sum samples are invalid  |
|                                          | during the run and refill after it (Specification,       |
|                                          | section 8).                                              |
+------------------------------------------+----------------------------------------------------------+
| BIST start that reaches the sample       | Ignored and acknowledged (OKAY from AHB-Lite). BIST_BUSY |
| domain while a run is pending or running | of that port reads 1 until the start's handshake has     |
|                                          | closed, which can be after the run has ended (section    |
|                                          | 4.1).                                                    |
+------------------------------------------+----------------------------------------------------------+
| BIST starts from TAP and AHB-Lite in the | One run. Both starts are acknowledged.                   |
| same cycle                               |                                                          |
+------------------------------------------+----------------------------------------------------------+
| BIST_CTRL write while SAMPLE_READY is 0  | ERROR, no run                                            |
+------------------------------------------+----------------------------------------------------------+
| ``sample_rst_n`` after a BIST start was  | The start is dropped, no run                             |
| acknowledged and before the run began    |                                                          |
+------------------------------------------+----------------------------------------------------------+
| BIST start from the TAP while the sample | Dropped, no run. A start made before the tck side sees   |
| domain is in reset                       | the reset is sent and ended with an error. A Capture-DR  |
|                                          | after the start on the fifth rising ``tck`` edge after   |
|                                          | ``sample_rst_n`` falls, or later, loads BIST_BUSY 0.     |
+------------------------------------------+----------------------------------------------------------+
| STORE_DATA write to the live index       | The store is written and LIVE_VALID is cleared. The live |
|                                          | taps are unchanged. The next set change does not save    |
|                                          | them, so the written data stay.                          |
+------------------------------------------+----------------------------------------------------------+
| STORE_DATA read of the live index        | Returns the stored set, not the live taps, which are     |
|                                          | read in TAP_I and TAP_Q                                  |
+------------------------------------------+----------------------------------------------------------+
| SET_SELECT write of the live index       | The live taps are saved (if LIVE_VALID is 1) and loaded  |
|                                          | back, rounded as stored                                  |
+------------------------------------------+----------------------------------------------------------+
| CTRL write that changes WIN_LOG2 during  | Both restart the window, and the window that counts      |
| a set change                             | starts at the later restart. The order is free.          |
+------------------------------------------+----------------------------------------------------------+
| SLIP_COUNT write and a slip in the same  | The count becomes 1                                      |
| cycle                                    |                                                          |
+------------------------------------------+----------------------------------------------------------+
| STORE_ADDR, CTRL or floor write during a | Taken as usual                                           |
| set change or BIST                       |                                                          |
+------------------------------------------+----------------------------------------------------------+
| W1C clear and a set of that bit in the   | The bit stays 1. This holds for IRQ_STATUS, RANGE_ERR    |
| same cycle                               | and STORE_LOST.                                          |
+------------------------------------------+----------------------------------------------------------+
| FORCE write and an event on the same     | FORCE and IRQ_STATUS are independent. The event sets its |
| edge, or a FORCE write and an            | bit and the clear clears its bits as they would alone,   |
| IRQ_STATUS clear on consecutive edges    | and ``irq`` on each next edge is the OR of FORCE and the |
|                                          | enabled status as they then stand (section 6.1)          |
+------------------------------------------+----------------------------------------------------------+
| ``sample_rst_n`` during a set change     | The change is abandoned. Set LIVE_INDEX may be partly    |
|                                          | written, which STORE_LOST (1 after reset) reports.       |
+------------------------------------------+----------------------------------------------------------+
| ``sample_rst_n`` during BIST             | The run ends at once with no BIST_DONE. The macro under  |
|                                          | test holds undefined data, and STORE_LOST reads 1.       |
+------------------------------------------+----------------------------------------------------------+

6 Interrupt
===========

``irq`` is registered. On each ``hclk`` edge it takes the OR of IRQ_TEST.FORCE
and of IRQ_STATUS and IRQ_ENABLE, ANDed bit by bit. It rises on the ``hclk``
edge after an enabled bit is set and falls on the edge after the last enabled
bit is cleared, unless FORCE holds it. The four events are:

* WINDOW, at every window close, once EPS, FLOOR and WIN_VALID show that
  window,
* SLIP, at stage 4 of every invalid sum sample (Specification, section
  3.2),
* SET_DONE, at the tap switch of a set change,
* BIST_DONE, at the end of a run.

Every event is delivered at least once. An event of a kind whose previous
report is still crossing is queued, and all queued events of that kind are
sent as one further report once the previous one has completed its round trip.
A bit that software clears in the meantime is therefore set again, and a
burst of events gives one or two reports. An event sets its IRQ_STATUS bit
within 16 ``hclk`` cycles at the nominal clock rates, including the wait
behind a report of its kind. Events are discarded while ``hresetn`` is
asserted.

6.1 Interrupt test
------------------

IRQ_TEST lets chip integration drive ``irq`` at bring-up without creating an
event. Let the rising ``hclk`` edge that ends the address phase of a write to
IRQ_TEST be edge 0. The write data are taken on edge 1, which ends the data
phase, and FORCE changes on that edge. ``irq`` follows on edge 2, so a write
of FORCE 1 raises ``irq`` on edge 2 and a write of FORCE 0 lets it fall on
edge 2 unless an enabled IRQ_STATUS bit holds it. This is the timing of a
write to IRQ_ENABLE. A read of IRQ_TEST returns FORCE in bit 0.

FORCE is separate from IRQ_STATUS. A write of FORCE whose data phase ends on
the edge on which an event sets an IRQ_STATUS bit changes neither, and ``irq``
on the next edge is the OR of both. A W1C write to IRQ_STATUS and a write of
FORCE cannot end on the same edge, since each has a data phase of its own.
With FORCE 1 and an enabled IRQ_STATUS bit set, a clear of that bit ending on
edge 1 followed by a write of FORCE 0 ending on edge 2 lets ``irq`` fall on
edge 3. In the other order, FORCE 0 on edge 1 and the clear on edge 2, it
falls on edge 3 as well. Clearing every IRQ_STATUS bit does not lower ``irq``
while FORCE is 1.

``hresetn`` alone clears FORCE and ``irq`` at once and holds them at 0 while
it is asserted. ``sample_rst_n`` and ``trst_n`` leave FORCE as it is. An
access to IRQ_TEST in the first cycle after ``hresetn`` ends is served like
any hclk register, with OKAY and no wait state.

7 TAP
=====

The TAP follows IEEE 1149.1 with a 4-bit instruction register that captures
0b0001. ``tdo`` carries the shifted bit in Shift-IR and Shift-DR and is 0
otherwise. Test-Logic-Reset selects IDCODE. The instructions are listed in the
following table.

+------------+--------------+--------------------+----------+------------------------------------------+
| Code       | Instruction  | Data register      | Length   | Capture                                  |
+============+==============+====================+==========+==========================================+
| 0b0001     | IDCODE       | Identification     | 32       | 0x1254B001                               |
+------------+--------------+--------------------+----------+------------------------------------------+
| 0b1000     | BIST         | BIST               | 8        | BIST status                              |
+------------+--------------+--------------------+----------+------------------------------------------+
| 0b1111     | BYPASS       | Bypass             | 1        | 0                                        |
+------------+--------------+--------------------+----------+------------------------------------------+
| Others     | BYPASS       | Bypass             | 1        | 0                                        |
+------------+--------------+--------------------+----------+------------------------------------------+

The identification code holds version 1 in bits 31:28, part number 0x254B in
bits 27:12, manufacturer 0 in bits 11:1 and 1 in bit 0. The BIST register has
the fields in the following table.

+----------+----------------------+------------------------------------------+
| Bits     | Capture-DR           | Update-DR                                |
+==========+======================+==========================================+
| 0        | BIST_BUSY            | 1 requests a start                       |
+----------+----------------------+------------------------------------------+
| 1        | BIST_DONE            | Ignored                                  |
+----------+----------------------+------------------------------------------+
| 2        | BIST_FAIL            | Ignored                                  |
+----------+----------------------+------------------------------------------+
| 3        | 0                    | Ignored                                  |
+----------+----------------------+------------------------------------------+
| 7:4      | BIST_FAIL_MACRO      | Ignored                                  |
+----------+----------------------+------------------------------------------+

The instruction register and the BIST request are updated on the rising
``tck`` edge that leaves Update-IR or Update-DR. Capture-DR loads the BIST
status through the tck synchronizers, up to three ``tck`` cycles late. A
start requested in Update-DR crosses to the sample domain and is handled as
in section 5. BIST_BUSY in this register is also 1 from that start until its
handshake has closed (section 4.1).

8 Revisions
===========

The revisions of the block are given in the following table. Software tells
them apart by ID. The TAP identification code is the same in both.

Revision-1 software gets an ERROR from 0x014 and so has no reason to write it.
Software that writes it anyway, to probe for bus errors or to clear a range of
registers, gets OKAY in revision 2, and a 1 in bit 0 then asserts ``irq``
with IRQ_STATUS at 0 until FORCE is written 0 or ``hresetn`` is asserted. Such
software must write 0 to IRQ_TEST on revision 2.

+----------+------------+----------+--------------------------------------------------------------+
| Revision | ID         | Releases | Difference                                                   |
+==========+============+==========+==============================================================+
| 1        | 0x54524B01 | 1.0 to   | First revision. An access to 0x014 ends with ERROR.          |
|          |            | 1.1      |                                                              |
+----------+------------+----------+--------------------------------------------------------------+
| 2        | 0x54524B02 | 1.2      | IRQ_TEST at 0x014 (sections 4 and 6.1). Every other          |
|          |            |          | register, response and timing is that of revision 1.         |
+----------+------------+----------+--------------------------------------------------------------+
