r01 First synthesis and the tap count
=====================================

The first synthesis of the whole RTL, with four adaptive taps as planned, gave
53,386 cells without ABC buffers (56,864 with them) and 749,726 um2 of cells.
Each adaptive tap slice costs about 5,600 cells: four 16 x 10 complex partial
product groups, the tap's two saturating 32-bit accumulators and its update term.

The plan fixes the tap count after the first synthesis to the value that comes
nearest the 32,000-cell estimate, within the accepted 3 to 6.

======= ================ =================
NTAPS   Cells            Cell area (um2)
======= ================ =================
4       53,386           749,726
3       46,411           665,634
======= ================ =================

NTAPS is therefore 3. At four taps the placed design also held 64,049 cells,
over the specification's ceiling of 64,000. Coefficient store macro 3 holds no
coefficient at three taps, and is still placed and tested because the store is
specified as four macros. The outline was refitted to the three-tap synthesis.
