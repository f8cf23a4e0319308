r08 Store row and detailed routing
==================================

The first detailed routes after r07 did not converge. With the store pairs
back to back, the router left 691 violations after eight iterations, all over
the store macros: Metal4 shorts to the macros' supply stripes and obstructions,
and TopMetal1 and Metal5 spacing. Nets that join a lower and an upper macro
(shared address, data and BIST lines) cross the spine and must drop to the
other macro's pin edge, where its Metal4 supply stubs stand.

1. Store row facing one band
----------------------------

The store was rearranged so that no two macros face each other across a row.
Macros 0 and 1 (taps 0 and 1) stand in one row at mid-height with pins south,
split by the 100 um channel. Macro 2 (tap 2) moved to the south edge and the
spare macro 3 to the north edge, both flush with the east edge. All three tap
slices then sit in the south band. The placed area by band changed as the
table shows (um2 of cells, placed database).

========================== ============ ============
Unit                       South band   North band
========================== ============ ============
Tap slices, back to back   2 of 3       1 of 3
Tap slices, store row      269,468      0
Correlator                 0            142,078
Whole block                495,335      360,641
========================== ============ ============

After the clock tree, sample_clk setup was +0.034 ns and hold +0.035 ns. The
global route ended at -0.287 ns setup (40 endpoints, tap 1's accumulator and
the sample registers) and -0.007 ns hold, with no overflow.

2. Metal4 and TopMetal1 over the macros
---------------------------------------

The memories obstruct Metal4 only between their supply stripes. Closing Metal4
over the macros in global routing alone did not stop the detailed router from
using the gaps: the next route stalled at 240 violations after 14 iterations
(10 minutes an iteration at the end), 100 of them Metal4 shorts to VDD inside
macro 1. Routing blockages on Metal4 over every macro, set while the router
runs and removed before the database is written, moved the violations to
TopMetal1 (268 of 323 after four iterations). TopMetal1's LEF pitch of 2.28 um
is below its width plus spacing (3.28 um), so the tracks now use 3.28 um and
global routing counts TopMetal1 at its real capacity.

A variant with macro 3 on the north edge next to the buffer row, above the
channel, placed worse (-1.153 ns setup before repair at global route against
-0.567 ns) and its detailed route stalled at 749 violations. It was dropped.
