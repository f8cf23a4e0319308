=============================================================================
Mangosteen-TRK Design Review
=============================================================================

1 Findings
==========

The architecture was checked before design work by working concrete cases
through it. Each fault found is listed in the following table with its failing
case, its severity, the fix now in the Mangosteen-TRK Specification and
Interface, and the testbench run or flow check that covers it. DR-19 to DR-25
were found on the routed block, at sign-off, and DR-26 and DR-27 after release
1.0, where the Specification and Interface were read against the RTL. DR-28
to DR-36 come from the review of the spare-cell plan (Specification, section
10.5) before its layout work. That review had only the requirements and the
plan, and worked three cases: an ECO that needs a flop and three gates in the
AHB-Lite registers, a hold fix at a store macro, and a spare group next to a
macro halo. DR-31 was also seen in sign-off's structure check on the placed
database. DR-37 to DR-43 come from the review of the revision 2 ECO plan
(Specification, section 10.6) and the Interface of revision 2, on the plan,
the RTL patch, the ECO stage and the report of a trial run. That review
worked a FORCE write against an event and a W1C clear, ``hresetn`` alone in
mid-transfer with an access in the first cycle after it, back-to-back reads
of 0x014 and ID, revision-1 software that writes 0x014, accesses of other
sizes and areas, a scan shift through the new flops, the budgets of the new
paths and equivalence for any content of the state flops. DR-44 to DR-49
are findings of the revision 2 route that holds the masks above Metal4
(runs/r19_rev2_masks.rst), each from a report, a check or a router marker
named there. DR-50 comes from antenna ratios measured on the final GDS with
the macros' metal and gates (runs/r21_memory_diodes.rst).

+--------+----------------------------------------------+----------+----------------------------------------------+--------------------------------------+
| ID     | Failing case                                 | Severity | Fix, or reason for none                      | Covered by                           |
+========+==============================================+==========+==============================================+======================================+
| DR-01  | With the update w ← w + μ·csgn(e)·conj(x),   | High     | The update subtracts, w ← w −                | workload (taps bit-exact after       |
|        | one real tap at +0.25, no dispersion and     |          | μ·csgn(e)·conj(x).                           | sustained adaptation), convergence   |
|        | x(t+1) = 100 give e = +25, and the tap grows |          |                                              | (ε against the true pointing error)  |
|        | in every sample until it saturates.          |          |                                              |                                      |
+--------+----------------------------------------------+----------+----------------------------------------------+--------------------------------------+
| DR-02  | ``sample_rst_n`` alone during a              | High     | Every crossing is a four-phase handshake or  | resets (each reset alone at its      |
|        | sample-register read leaves ``hreadyout``    |          | an event level that resets to idle. An end   | minimum length across a register     |
|        | low for good. ``hresetn`` alone with a       |          | whose partner's synchronized ready is low    | read, an event crossing and a        |
|        | request left high starts a set change to set |          | clears itself. Sample-register and store     | SET_SELECT write, first access after |
|        | 0 after the release, and event toggles give  |          | accesses end with ERROR while SAMPLE_READY   | each release), ahb (accesses while   |
|        | false interrupts in the same way.            |          | is 0. The minimum reset lengths cover the    | the sample domain is in reset)       |
|        |                                              |          | slowest receiving clock.                     |                                      |
+--------+----------------------------------------------+----------+----------------------------------------------+--------------------------------------+
| DR-03  | After reset the live taps were never loaded, | High     | A live-valid bit is set by a load and        | store (256 sets, sample reset, first |
|        | and the first set change saves them over set |          | cleared by reset, BIST and a write to the    | set change without a save, write to  |
|        | 0. A store write to the live index is        |          | live index. The save runs only while it is   | the live set), setchange (saved set  |
|        | overwritten at the next set change in the    |          | set.                                         | read back)                           |
|        | same way.                                    |          |                                              |                                      |
+--------+----------------------------------------------+----------+----------------------------------------------+--------------------------------------+
| DR-04  | 100 cycles after ``sample_rst_n`` alone, a   | Medium   | A saturating fill count makes every sample   | tags (random tags while the buffer   |
|        | tag 199 samples behind the newest is in      |          | whose window reaches words not written since | fills after a sample reset),         |
|        | range but reads word 499, which holds data   |          | reset or BIST invalid.                       | workload (fill at the longest        |
|        | from before the reset. After BIST the same   |          |                                              | delay), bist (fill restart after     |
|        | read returns March data.                     |          |                                              | BIST)                                |
+--------+----------------------------------------------+----------+----------------------------------------------+--------------------------------------+
| DR-05  | A BIST start in the cycle of a buffer write  | Medium   | A start waits until the store sequencer is   | bist (starts in mid-traffic and from |
|        | raises ``A_BIST_EN`` one cycle later, which  |          | idle. ``A_MEN`` and ``A_BIST_MEN`` are 0 in  | both ports in one cycle, TAP start   |
|        | the macro datasheet forbids. A start during  |          | the cycle before and after each change of    | swept across a SET_SELECT write,     |
|        | a set change loads March data into the live  |          | ``A_BIST_EN``. Set changes and store         | store access and set change refused  |
|        | taps.                                        |          | accesses end with ERROR during BIST. BIST    | during BIST)                         |
|        |                                              |          | clears the fill count and live-valid and     |                                      |
|        |                                              |          | sets STORE_LOST.                             |                                      |
+--------+----------------------------------------------+----------+----------------------------------------------+--------------------------------------+
| DR-06  | A first window with no valid sample has P =  | Medium   | Below COUNT_FLOOR, or at or below            | tags (window without a valid sample, |
|        | 0, and the divider's divide-by-zero code     |          | POWER_FLOOR, no result is produced. ε is     | N below COUNT_FLOOR, P at or below   |
|        | becomes ε, on which adaptation then locks.   |          | held and FLOOR is set.                       | POWER_FLOOR)                         |
+--------+----------------------------------------------+----------+----------------------------------------------+--------------------------------------+
| DR-07  | A one-cycle ``sample_clk`` strobe of 8 ns is | Medium   | Events cross as sticky pending levels with   | ahb (160 windows of 64 samples with  |
|        | missed by a two-flop synchronizer on the 10  |          | an acknowledge. Plain synchronizers carry    | the hclk phase wandering, one        |
|        | ns ``hclk`` about one time in five, and      |          | levels only.                                 | interrupt for each window)           |
|        | ``irq`` stays low.                           |          |                                              |                                      |
+--------+----------------------------------------------+----------+----------------------------------------------+--------------------------------------+
| DR-08  | At six taps a saturated accumulator          | Low      | The rounding to 21 bits saturates, and so do | store (saturated taps at both signs  |
|        | 0x7FFF_FFFF rounds up past the top 21-bit    |          | the live accumulators.                       | saved and loaded back, a tap driven  |
|        | code and reloads as −1.0.                    |          |                                              | past both rails). The 21-bit         |
|        |                                              |          |                                              | rounding is not built at NTAPS = 3.  |
+--------+----------------------------------------------+----------+----------------------------------------------+--------------------------------------+
| DR-09  | A core of 2,240 × 1,120 µm holds 478,800 µm² | Medium   | The core is sized from the first synthesis   | Flow floorplan from the synthesized  |
|        | of cells at 52%, against the 520,000 to      |          | at 52% utilization (Mangosteen-TRK           | area, scripts/check_floorplan.tcl    |
|        | 600,000 µm² that the scan flops and          |          | Specification, section 10.1), with macro     | (outline, utilization at synthesis   |
|        | multipliers need.                            |          | places given against the core edges.         | and after placement, macro places)   |
+--------+----------------------------------------------+----------+----------------------------------------------+--------------------------------------+
| DR-10  | March C− on all 14 macros at once draws      | Medium   | BIST tests one macro at a time               | bist (length of one run), make       |
|        | about 55 mW of macro power, eight times the  |          | (Specification, section 8).                  | bist_power with the drop and current |
|        | 6.7 mW functional peak, so a grid sized for  |          |                                              | density at the BIST run's power      |
|        | the workload fails in BIST.                  |          |                                              | (DR-20)                              |
+--------+----------------------------------------------+----------+----------------------------------------------+--------------------------------------+
| DR-11  | At five or six taps a 64-bit record          | Low      | The store word is packed by spine face, with | store (packing of every part),       |
|        | straddles a lower and an upper store macro,  |          | three 42-bit records a face.                 | setchange. The 42-bit packing is not |
|        | so its coefficients cross the spine.         |          |                                              | built at NTAPS = 3, whose floorplan  |
|        |                                              |          |                                              | has no spine: every tap macro faces  |
|        |                                              |          |                                              | the south band (check_floorplan).    |
+--------+----------------------------------------------+----------+----------------------------------------------+--------------------------------------+
| DR-12  | In the ``shift`` mode a 20 ns budget on      | Medium   | None needed. The 20 ns budget applies at 20  | Flow sign-off timing of the          |
|        | ``tdo``, launched on the falling edge of a   |          | MHz only. In the ``shift`` mode every port   | ``shift`` mode at both corners       |
|        | 40 ns ``tck``, leaves no time.               |          | has 25% of the period (Mangosteen-TRK        |                                      |
|        |                                              |          | Integration, section 6).                     |                                      |
+--------+----------------------------------------------+----------+----------------------------------------------+--------------------------------------+
| DR-13  | A BIST run in mid-traffic restarts the       | High     | The mode sample count runs through BIST.     | bist (mode count running on through  |
|        | block's tag numbering, which the demodulator |          | After ``sample_rst_n`` the sources hold      | BIST), resets (first samples on the  |
|        | cannot see. Its tags then name samples up to |          | ``mode_valid`` low as the Specification,     | third edge after release)            |
|        | 4,095 away and still pass the range check.   |          | section 2.2, requires, so both sides start   |                                      |
|        |                                              |          | at 0.                                        |                                      |
+--------+----------------------------------------------+----------+----------------------------------------------+--------------------------------------+
| DR-14  | A set change 300 samples into a 1,024-sample | Medium   | The window restarts at the tap switch and    | setchange (set changes in mid-window |
|        | window closes a window that mixes two        |          | in-flight updates are dropped. Adaptation is | with traffic and adaptation, hold    |
|        | channels, and the new taps adapt with an ε   |          | held until the ε of a window that started    | through the first two windows of the |
|        | of the old channel.                          |          | after the switch is live.                    | new set)                             |
+--------+----------------------------------------------+----------+----------------------------------------------+--------------------------------------+
| DR-15  | With ``hresetn`` through a two-flop          | Medium   | ``hresetn`` and ``trst_n`` are used          | resets (AHB access in the first      |
|        | synchronizer, a NONSEQ on the first ``hclk`` |          | directly. ``hresetn`` is released            | ``hclk`` cycle after ``hresetn``,    |
|        | edge after the release, which AMBA allows,   |          | synchronously by the system, and the release | IDCODE on the first ``tck`` edge     |
|        | is lost while ``hreadyout`` reads 1. The TAP |          | of ``trst_n`` is held to the TAP input       | after ``trst_n``), ahb (TAP after    |
|        | ignores ``tms`` on its first two edges after |          | budget.                                      | ``trst_n`` at start-up)              |
|        | ``trst_n`` in the same way.                  |          |                                              |                                      |
+--------+----------------------------------------------+----------+----------------------------------------------+--------------------------------------+
| DR-16  | ``hresetn`` alone clears the sample end of a | High     | Each end is reset by its own domain only and | resets (``hresetn`` across a word    |
|        | handshake asynchronously while               |          | clears itself synchronously when the         | read, an event crossing and a        |
|        | ``sample_clk`` runs, so logic that samples   |          | partner's synchronized ready is low.         | SET_SELECT write), scripts/xcheck.sh |
|        | it sees the change anywhere in the cycle and |          | Four-phase handshakes reset to idle.         | (no control output unknown after     |
|        | can act on half a state.                     |          |                                              | reset)                               |
+--------+----------------------------------------------+----------+----------------------------------------------+--------------------------------------+
| DR-17  | The read window keeps words read before BIST | Medium   | Slot valid bits are cleared when their       | tags (sum gaps near 4,096 mode       |
|        | and serves them after it, and a slot keeps a |          | address is written and throughout BIST. The  | samples, out-of-range stretches),    |
|        | word after the packer has overwritten its    |          | sample after an out-of-range or fill failure | bist (refill after BIST)             |
|        | address, so a span mixes samples 4,096       |          | starts a refill.                             |                                      |
|        | apart. After an out-of-range sample the      |          |                                              |                                      |
|        | stream goes on from stale slots.             |          |                                              |                                      |
+--------+----------------------------------------------+----------+----------------------------------------------+--------------------------------------+
| DR-18  | ``sample_rst_n`` during BIST leaves the      | Medium   | STORE_LOST resets to 1 and is set at BIST    | bist (sample reset during BIST,      |
|        | macro under test holding March data, and     |          | start.                                       | STORE_LOST set at a start after a    |
|        | STORE_LOST, which reset to 0, does not       |          |                                              | clear), resets (reset during BIST)   |
|        | report it.                                   |          |                                              |                                      |
+--------+----------------------------------------------+----------+----------------------------------------------+--------------------------------------+
| DR-19  | The sustained workload writes all ten buffer | Medium   | power.macro_mw in signoff/trk.toml adds      | Run B of the Specification, section  |
|        | macros once every eight samples and reads    |          | 0.503 mW to each 512x16 macro, derived from  | 11.6 (power, ir and make             |
|        | them as often, 8,951 writes and 8,960 reads  |          | the counted accesses (Specification, section | current_density on the final         |
|        | in the power window, 6.72 mW at the typical  |          | 11.2).                                       | database), runs/r13_grid_peak.rst    |
|        | Liberty's 23.47 pJ a write and 19.57 pJ a    |          |                                              |                                      |
|        | read. Sign-off's analysis weighs the         |          |                                              |                                      |
|        | Liberty's conditions on A_MEN, A_WEN and     |          |                                              |                                      |
|        | A_REN as independent (25%, 12.5%, 12.5%) and |          |                                              |                                      |
|        | gives 1.69 mW, so the grid is judged 5.0 mW  |          |                                              |                                      |
|        | light.                                       |          |                                              |                                      |
+--------+----------------------------------------------+----------+----------------------------------------------+--------------------------------------+
| DR-20  | The testbench's BIST run keeps the mode      | Medium   | make bist_power runs the ir check at the     | Runs C and D of the Specification,   |
|        | input and the pass-through bus switching,    |          | BIST run's power, and make current_density   | section 11.6 (make bist_power, make  |
|        | and sign-off gave it 109.1 mW against the    |          | judges the currents of both runs. With the   | current_density),                    |
|        | workload's 105.4 mW in run H, so a grid      |          | macros counted, BIST draws 96.1 mW (99.8 mW  | runs/r13_grid_peak.rst               |
|        | judged only at the workload's power is not   |          | while a store macro is under test), below    |                                      |
|        | judged at the highest figure. That figure    |          | the workload's 110.4 mW, which is the peak.  |                                      |
|        | charges all ten buffer macros with the       |          | Sign-off's figure, 13.0 mW over the counted  |                                      |
|        | accesses of the one under test, through      |          | one, is kept as an over-estimate, since      |                                      |
|        | shared BIST enables that the Liberty's       |          | macro_mw takes only a power above zero.      |                                      |
|        | conditions read without A_BIST_EN.           |          |                                              |                                      |
+--------+----------------------------------------------+----------+----------------------------------------------+--------------------------------------+
| DR-21  | LEF defines a cut layer's DCCURRENTDENSITY   | Medium   | The SG13G2 Process Specification, section    | make current_density                 |
|        | per square micrometre. Read so, Via1's 0.4   |          | 2.15, gives the via limits in mA per via,    | (scripts/current_density.py reads    |
|        | allows a 0.19 µm cut 0.014 mA, and the worst |          | equal to the LEF's values, so they are read  | per cut), runs/r13_grid_peak.rst     |
|        | Via1 to Via4 array of the grid, at 3.8% per  |          | per cut (Specification, section 11.4). The   |                                      |
|        | cut, reaches 105%, over the 70% bar.         |          | grid needs no change.                        |                                      |
+--------+----------------------------------------------+----------+----------------------------------------------+--------------------------------------+
| DR-22  | ``trst_n`` was bounded by an 8 ns maximum    | Medium   | ``trst_n`` carries the TAP input budget (0   | Sign-off slack (recovery and removal |
|        | delay with no removal check, so a release    |          | to 20 ns against ``tck``) in ``func`` and    | at the TAP registers in ``func`` and |
|        | close to a rising ``tck`` edge could break   |          | ``bist``, as ``hresetn`` does on ``hclk``,   | ``bist``, both corners)              |
|        | removal at the TAP registers without a       |          | so its recovery and removal are timed.       |                                      |
|        | timing miss.                                 |          |                                              |                                      |
+--------+----------------------------------------------+----------+----------------------------------------------+--------------------------------------+
| DR-23  | The kit's macro models never miscompare, so  | Medium   | The fault bench (``tb/trk_fault_tb.sv``)     | Fault bench (bist run with read data |
|        | no test reached the BIST fail flag or the    |          | forces one read data bit of buffer macro 7   | bit 5 of macro 7 and bit 41 of macro |
|        | failing macro's number at the top level. A   |          | and of store macro 13 during their passes    | 13 stuck), make bist_cases (fail     |
|        | fail field stuck at 0 passed every run.      |          | and expects the flag and the number in       | flag expected off, wrong macro       |
|        |                                              |          | STATUS, BIST_CTRL and the TAP BIST register. | number)                              |
+--------+----------------------------------------------+----------+----------------------------------------------+--------------------------------------+
| DR-24  | The grid is sized for one macro under BIST   | Medium   | The fault bench asserts at most one          | Fault bench, make bist_cases (two    |
|        | (DR-10), but nothing checked the rule. A     |          | ``A_BIST_EN`` high over all 14 macros, the   | BIST selects high, a write-through,  |
|        | store macro's BIST select stuck at 1 during  |          | enable guard around each change, no          | a broken guard, an access during     |
|        | a buffer macro's pass passed every run.      |          | functional access during BIST and the March  | BIST)                                |
|        |                                              |          | C- order of every pass.                      |                                      |
+--------+----------------------------------------------+----------+----------------------------------------------+--------------------------------------+
| DR-25  | A BIST start in the last cycles of a run was | Low      | The bist run issues a TAP start about 28     | bist run, make bist_cases (a second  |
|        | never issued, so the closing state of the    |          | cycles and an AHB start about 14 cycles      | run after the late starts), busy run |
|        | request handshakes was not exercised.        |          | before the predicted end and checks that     |                                      |
|        |                                              |          | both are acknowledged and ignored.           |                                      |
+--------+----------------------------------------------+----------+----------------------------------------------+--------------------------------------+
| DR-26  | In the fault bench's first BIST run the run  | Low      | Section 8 holds the functional ports of all  | Fault bench (every macro over that   |
|        | goes busy in cycle 2,299 and the first       |          | 14 macros from the interval's second cycle,  | span), make bist_cases (cases        |
|        | A_BIST_EN rises in 2,301, and all ten buffer |          | the cycle before the first A_BIST_EN rises,  | before, after and access)            |
|        | macros take a write in 2,299, inside the     |          | to three cycles after the last one falls. A  |                                      |
|        | interval that section 8 held free of         |          | buffer access in the first cycle is          |                                      |
|        | functional accesses. The bench checked only  |          | discarded with the window slots or           |                                      |
|        | the cycle before the rise, and there only    |          | overwritten by March. The slip rule and the  |                                      |
|        | the macro whose A_BIST_EN changed, so a read |          | timing of STORE_LOST, LIVE_VALID, the slots  |                                      |
|        | of store macro 1 in that cycle passed.       |          | and the fill count keep the interval's       |                                      |
|        |                                              |          | start, as the RTL and the model do. The RTL  |                                      |
|        |                                              |          | is unchanged.                                |                                      |
+--------+----------------------------------------------+----------+----------------------------------------------+--------------------------------------+
| DR-27  | The Interface said that BIST_BUSY reads 1    | Low      | Interface section 4.1 states that BIST_BUSY  | busy run (three offsets a port,      |
|        | while the start crosses. The requester keeps |          | holds from a start until its four-phase      | every read inside the least length   |
|        | busy until req has fallen and ack has been   |          | handshake has closed, with the least and     | must show BIST_BUSY 1), mutants      |
|        | seen low again, so after a start ignored in  |          | greatest handshake lengths in hclk,          | (closing state of both requests      |
|        | the last cycles of a run, STATUS reads       |          | sample_clk and tck cycles derived from the   | caught)                              |
|        | BIST_BUSY 1 with BIST_DONE 1 for up to 11    |          | synchronizer stages (9 to 11 hclk from       |                                      |
|        | hclk cycles (the TAP's register for up to 7  |          | AHB-Lite, 7 tck from the TAP). The RTL is    |                                      |
|        | tck). No run read STATUS or the TAP register |          | unchanged.                                   |                                      |
|        | inside that closing phase, so the closing    |          |                                              |                                      |
|        | state of either request stuck at 0 passed    |          |                                              |                                      |
|        | every run.                                   |          |                                              |                                      |
+--------+----------------------------------------------+----------+----------------------------------------------+--------------------------------------+
| DR-28  | An ECO that adds a register bit with a       | Medium   | Specification 10.5 takes the spare flop's    | equiv and rtl checks of the ECO's    |
|        | write-enable mux in u_ahb_regs took the      |          | clock from the path that the changed RTL     | netlist against the changed RTL      |
|        | clock leaf of the nearest hclk flop. That    |          | gives the register (the ungated tree for a   | (next ECO)                           |
|        | leaf can sit behind a clock gate of another  |          | load-enable mux, or the output of the same   |                                      |
|        | register word, so the new bit loads only     |          | clock gate as the word it extends), the      |                                      |
|        | when both enables are high and a write is    |          | nearest leaf of that path, confirmed by      |                                      |
|        | lost.                                        |          | equivalence against the changed RTL.         |                                      |
+--------+----------------------------------------------+----------+----------------------------------------------+--------------------------------------+
| DR-29  | An ECO that rewires a spare flop and its tie | Low      | Specification 10.5 and Integration section   | check_floorplan spare_fixed on the   |
|        | net met the dont_touch marking that the plan |          | 8: the ECO lifts dont_touch from the cells   | ECO's database                       |
|        | gives every spare cell and tie net, and the  |          | it takes and their tie nets, edits, and sets |                                      |
|        | plan gave no step that lifts and restores    |          | it again on those cells and on every tie net |                                      |
|        | it.                                          |          | that still has loads.                        |                                      |
+--------+----------------------------------------------+----------+----------------------------------------------+--------------------------------------+
| DR-30  | After an ECO, the cells taken keep their     | Medium   | A taken cell is renamed from ``spare_`` to   | check_floorplan spare_kinds,         |
|        | ``spare_`` names, so the floorplan check     |          | ``eco_spare_`` and stays FIRM. The floorplan | spare_fixed, spare_connections;      |
|        | fails a correct netlist (inputs no longer    |          | check counts both names in a group and holds | sign-off structure                   |
|        | tied, outputs loaded), and a name pattern    |          | only ``spare_`` cells to tied inputs and     |                                      |
|        | for sign-off would still cover a floating    |          | open outputs. No [[allow]] entry names spare |                                      |
|        | input left by the ECO.                       |          | cells, since the structure check finds       |                                      |
|        |                                              |          | nothing on them.                             |                                      |
+--------+----------------------------------------------+----------+----------------------------------------------+--------------------------------------+
| DR-31  | Tie nets named exactly like their tie cells  | High     | Each tie net is named after its tie cell     | check_floorplan spare_connections    |
|        | gave a netlist that Yosys, Icarus Verilog    |          | with the suffix _lo.                         | (net name), sign-off structure and   |
|        | and Verilator reject, since a net and an     |          |                                              | crossings on the placed database,    |
|        | instance share one name space. Sign-off's    |          |                                              | gatesim and equiv on the final       |
|        | structure and crossings checks stopped on    |          |                                              | netlist                              |
|        | the placed netlist.                          |          |                                              |                                      |
+--------+----------------------------------------------+----------+----------------------------------------------+--------------------------------------+
| DR-32  | A hold fix at an address or control pin of a | Medium   | One delay group of eight dlygate4sd3_1 and   | check_floorplan spare_kinds (two d   |
|        | store row macro found its nearest spare      |          | two tielo stands in front of the address and | groups) and spare_spread (a delay    |
|        | delay cells 242 to 839 µm away on the pin    |          | control pins of each store row macro (290    | group within 100 µm of each macro's  |
|        | side, across the read capture rows, adding   |          | µm² for both).                               | pins)                                |
|        | about 0.45 ns of wire at the slow corner.    |          |                                              |                                      |
|        | Groups north of the row cannot be reached    |          |                                              |                                      |
|        | across the macro.                            |          |                                              |                                      |
+--------+----------------------------------------------+----------+----------------------------------------------+--------------------------------------+
| DR-33  | Section 10.2 put the store row's bottom edge | Low      | Section 10.2 gives row 159 (601.02 µm above  | check_floorplan macro_places and     |
|        | at the core's mid-height, half a row off the |          | the core's south edge), where the floorplan  | keep_outs                            |
|        | row grid. Read so, two groups of the u_mbist |          | places the row. The stage keeps every group  |                                      |
|        | pair stand 3.41 µm from the macro halo,      |          | 4.8 µm clear of halos in x and y.            |                                      |
|        | under the 4.8 µm clearance.                  |          |                                              |                                      |
+--------+----------------------------------------------+----------+----------------------------------------------+--------------------------------------+
| DR-34  | The plan put each grid group where its       | Low      | Section 10.5 states the group centre, as     | Document only                        |
|        | origin is nearest the grid cell's centre,    |          | flow/spares.tcl places it.                   |                                      |
|        | while the places that it listed put the      |          |                                              |                                      |
|        | group's centre there (g00 16.65 µm apart).   |          |                                              |                                      |
+--------+----------------------------------------------+----------+----------------------------------------------+--------------------------------------+
| DR-35  | The cost table promised the measured         | Low      | The table gains the distance row, and both   | check_floorplan utilization_placed   |
|        | distance but had no row for it, and its      |          | utilization figures come from the floorplan  | and spare_spread                     |
|        | placed utilization before the spares (59%)   |          | check on the databases of release 1.0.1 (run |                                      |
|        | came from another run than section 10.1's    |          | L) and 1.1.                                  |                                      |
|        | 57.6%.                                       |          |                                              |                                      |
+--------+----------------------------------------------+----------+----------------------------------------------+--------------------------------------+
| DR-36  | The clearance rule named the read capture    | Low      | Section 10.5 names the flops that capture    | check_floorplan read_capture         |
|        | flops of section 10.3, which that section    |          | the macros' read data (section 3.2), fixed   |                                      |
|        | does not describe, so the clearance in front |          | by global placement in the first free rows   |                                      |
|        | of a macro could not be checked against the  |          | in front of each macro's data pins.          |                                      |
|        | plan.                                        |          |                                              |                                      |
+--------+----------------------------------------------+----------+----------------------------------------------+--------------------------------------+
| DR-37  | Two nets that the ECO must load, the ID      | High     | The ECO prefers, for each net it may choose, | frozen (layer/Metal5, layer/Via4);   |
|        | select (``read_select[3]``) and the          |          | one without wires above Metal4, and reports  | ``eco_rev2.txt``; open in            |
|        | ``hresetn`` net ``net9340``, carry Metal5    |          | the nets it must route that have them. The   | signoff/pending                      |
|        | segments and Via4 cuts in release 1.1. Their |          | ID select has no other net, and no           |                                      |
|        | wires are rerouted, so those shapes change,  |          | ``hresetn`` net without Metal5 wires has     |                                      |
|        | against the claim that the Metal5 and Via4   |          | room for a load, so both stay, and the       |                                      |
|        | masks are reused.                            |          | router also moves some clock trunks there.   |                                      |
|        |                                              |          | The masks above Metal4 are listed as changed |                                      |
|        |                                              |          | until the held wires are kept as special     |                                      |
|        |                                              |          | nets while the ECO routes.                   |                                      |
+--------+----------------------------------------------+----------+----------------------------------------------+--------------------------------------+
| DR-38  | The trial report put the new flops on clock  | Medium   | The rule stands, and section 10.6 cites the  | equiv (clocks), scan_shift_final on  |
|        | leaves that also drive a tree's load         |          | report of the run that builds the revision,  | the ECO netlist                      |
|        | inverter, which the stated rule (register    |          | made with it.                                |                                      |
|        | clocks only) excludes, so the plan's places  |          |                                              |                                      |
|        | did not follow from its script.              |          |                                              |                                      |
+--------+----------------------------------------------+----------+----------------------------------------------+--------------------------------------+
| DR-39  | The hit path ran haddr → g33 → g32 → g39 →   | Medium   | Spares are taken longest path first: hit and | slack (func and bist, slow corner)   |
|        | g29 → g39 → state flops, eight size-1 stages |          | its inverter nearest the state flops, then   |                                      |
|        | on about 1.6 mm of wire, +0.19 ns estimated  |          | the forcing gates, then the decode towards   |                                      |
|        | at the slow corner, less than the 0.30 ns    |          | the inputs. Section 10.6 gives the budgets.  |                                      |
|        | clock skew.                                  |          |                                              |                                      |
+--------+----------------------------------------------+----------+----------------------------------------------+--------------------------------------+
| DR-40  | Revision-1 software that writes 0x014 with   | Medium   | Interface, section 8 states the outcome and  | ahb (writes of 0xFFFFFFFF,           |
|        | bit 0 set gets OKAY in revision 2 and        |          | that such software must write 0 there.       | 0xFFFFFFFE and 1 to IRQ_TEST)        |
|        | asserts ``irq`` with IRQ_STATUS at 0, which  |          |                                              |                                      |
|        | the Interface did not state.                 |          |                                              |                                      |
+--------+----------------------------------------------+----------+----------------------------------------------+--------------------------------------+
| DR-41  | A FORCE write and a W1C clear of IRQ_STATUS  | Low      | Interface, sections 5 and 6.1 give the       | ahb (back-to-back FORCE and clear    |
|        | on the same edge cannot happen, since each   |          | back-to-back cases with their edges.         | writes in both orders)               |
|        | write has a data phase of its own.           |          |                                              |                                      |
+--------+----------------------------------------------+----------+----------------------------------------------+--------------------------------------+
| DR-42  | The aoi21 and oai21 used as 2-input gates    | Low      | Section 10.6 says so and names the nets at   | electrical (fanout)                  |
|        | load their joined input twice. In the trial  |          | the limit. The ECO checks every changed net  |                                      |
|        | ``haddr[2]`` went from 6 to 8 loads and      |          | against the limit of 8.                      |                                      |
|        | ``hwrite`` from 7 to 8, where the plan said  |          |                                              |                                      |
|        | one load each.                               |          |                                              |                                      |
+--------+----------------------------------------------+----------+----------------------------------------------+--------------------------------------+
| DR-43  | Groups g38 and g39 stand beside ``u_tap``,   | Low      | Section 10.6 names the groups as they are.   | ``eco_rev2.txt``                     |
|        | not ``u_mbist``.                             |          |                                              |                                      |
+--------+----------------------------------------------+----------+----------------------------------------------+--------------------------------------+
| DR-44  | The goals held cells_added and cells_removed | Medium   | Both goals are held to the plan's 46 renamed | goals (cells_added, cells_removed),  |
|        | at 0, which the plan cannot meet: the        |          | spares, with the reason beside them in       | frozen (placement, base_layers)      |
|        | figures compare instance names, and the plan |          | signoff/trk_rev2.toml; that no cell is       |                                      |
|        | renames every spare that it takes (the flops |          | added, removed or moved stays with [frozen]  |                                      |
|        | to their registers' names, which equivalence |          | placement and base_layers.                   |                                      |
|        | needs).                                      |          |                                              |                                      |
+--------+----------------------------------------------+----------+----------------------------------------------+--------------------------------------+
| DR-45  | cells_removed counts names that both         | Medium   | A tool row in signoff/pending shows one name | eco_names, eco_names_fault           |
|        | databases hold byte for byte: the frozen     |          | in both forms. make eco_names compares every |                                      |
|        | check reads release 1.1's database as it     |          | instance's name, master and place as odb     |                                      |
|        | stands and revision 2's through its layout   |          | returns them; eco_names_fault shows it       |                                      |
|        | export, which drops the backslash of the 117 |          | failing on a copy with one name changed.     |                                      |
|        | names with an escaped slash.                 |          |                                              |                                      |
+--------+----------------------------------------------+----------+----------------------------------------------+--------------------------------------+
| DR-46  | Held wires of other nets cross the taken     | High     | The ECO finds by query every such wire       | eco_rev2_rounds.txt (0 violations),  |
|        | spares' pins on Metal1 and Metal2, so a new  |          | within a Metal2 spacing of a taken spare's   | frozen (layers), drc                 |
|        | net cannot land its Via1 and pad (32 Metal2  |          | signal pins, frees those nets (27) and       |                                      |
|        | shorts in the fourth mask attempt).          |          | routes them with the changed nets; a held    |                                      |
|        |                                              |          | net that a route leaves in violation with a  |                                      |
|        |                                              |          | routed net is freed for the next round (6    |                                      |
|        |                                              |          | more).                                       |                                      |
+--------+----------------------------------------------+----------+----------------------------------------------+--------------------------------------+
| DR-47  | A spare whose pins lie under a net with      | High     | Such spares are passed over (12 listed in    | equiv, frozen (layer/Metal5,         |
|        | shapes on Via4 or above cannot be taken      |          | eco_rev2.txt). hrdata[1] takes the ID        | layer/Via4)                          |
|        | without changing those masks, and the ID     |          | select's inverse from the inverter that it   |                                      |
|        | select and net9340 (Metal5) were loaded.     |          | drives; the flops' reset comes from any      |                                      |
|        |                                              |          | hresetn tree net without such shapes; the ID |                                      |
|        |                                              |          | select keeps its wiring less the branch to   |                                      |
|        |                                              |          | the pin it loses.                            |                                      |
+--------+----------------------------------------------+----------+----------------------------------------------+--------------------------------------+
| DR-48  | Two routed nets broke the antenna ratio on   | Medium   | Nets over the ratio after the route are      | antenna, eco_rev2_antennas.txt       |
|        | Metal3 (eco_rev2_irq_d 225, net3490 249 of   |          | routed again on Metal2 and Metal3 in a pass  |                                      |
|        | 200): the router reached their drivers       |          | of their own, from the first pass's DEF with |                                      |
|        | through Metal4, and the global router's      |          | every other net held; the stage stops if any |                                      |
|        | jumper repair saw neither.                   |          | net stays over the ratio.                    |                                      |
+--------+----------------------------------------------+----------+----------------------------------------------+--------------------------------------+
| DR-49  | The scratch session held the other nets      | High     | Every patch of the DEF that a session reads  | routing, drc, lvs                    |
|        | without their RECT patches, which OpenROAD's |          | joins the held net's special wires           |                                      |
|        | wire path iterator leaves out; routed nets   |          | (eco_rev2_def.py patches), and the pin query |                                      |
|        | then came within 0.21 µm of them (16 M2.b    |          | counts them.                                 |                                      |
|        | markers in sign-off's DRC and routing check) |          |                                              |                                      |
|        | and one shorted on Metal2 (LVS).             |          |                                              |                                      |
+--------+----------------------------------------------+----------+----------------------------------------------+--------------------------------------+
| DR-50  | The flow judges antennas on the LEF          | High     | A diode at every memory input and at every   | antenna_gds, antenna_gds_rev2,       |
|        | abstracts, which hold neither the macros'    |          | gate that a memory drives (Specification,    | antenna_gds_case                     |
|        | metal nor their gates as drawn; a route that |          | section 10.7); each ECO round keeps them on  |                                      |
|        | joins a memory pin below the metal that      |          | their pins' nets; stage 5_5_rep gives a      |                                      |
|        | reaches its driver can break the ratio on    |          | diode to every net within 10% of the limit,  |                                      |
|        | the GDS while check_antennas passes it, and  |          | since a cell's own metal on the GDS read     |                                      |
|        | a new route moves the fault to another net.  |          | 202.1 where check_antennas read 199.65.      |                                      |
+--------+----------------------------------------------+----------+----------------------------------------------+--------------------------------------+

2 Checks
========

Each testbench run compares the block with the reference model bit by bit and
ends with a pass or fail verdict. Every run also checks the pass-through bus,
``scan_out``, ``tdo`` and the form of every AHB-Lite response. The runs and the
other checks named above are listed in the following table.

+-----------------------------+-----------------------------------------------------------------------+
| Check                       | Scope                                                                 |
+=============================+=======================================================================+
| workload                    | Sustained full-scale traffic with adaptation on at the longest delay. |
|                             | Measures the throughput and gives the activity for power.             |
+-----------------------------+-----------------------------------------------------------------------+
| convergence                 | Known echo channel, taps and ε against the model and ε against the    |
|                             | true pointing error                                                   |
+-----------------------------+-----------------------------------------------------------------------+
| tags                        | Tags over the whole range while the buffer fills, range ends, floors, |
|                             | long gaps in the sum stream                                           |
+-----------------------------+-----------------------------------------------------------------------+
| ahb                         | TAP instructions, every register and response, interrupts over        |
|                             | wandering clock phases                                                |
+-----------------------------+-----------------------------------------------------------------------+
| store                       | Store loads and read-back, live-valid, saturated taps, packing        |
+-----------------------------+-----------------------------------------------------------------------+
| bist                        | BIST from both ports in mid-traffic, against set changes and store    |
|                             | accesses, sample reset during a run                                   |
+-----------------------------+-----------------------------------------------------------------------+
| busy                        | Starts ignored in the last cycles of three runs, from AHB-Lite and    |
|                             | the TAP, with STATUS and the TAP's BIST register read back to back    |
|                             | through the close of each handshake                                   |
+-----------------------------+-----------------------------------------------------------------------+
| setchange                   | Set changes paused and in mid-window, window restart, adaptation hold |
+-----------------------------+-----------------------------------------------------------------------+
| resets                      | Each reset alone and all together at their minimum lengths, across    |
|                             | transfers and event crossings                                         |
+-----------------------------+-----------------------------------------------------------------------+
| scripts/xcheck.sh           | Four-state simulation in which no control output may be unknown after |
|                             | reset                                                                 |
+-----------------------------+-----------------------------------------------------------------------+
| scripts/check_floorplan.tcl | Placed and final database against the floorplan, scan and spare cells |
+-----------------------------+-----------------------------------------------------------------------+
| Flow sign-off               | Setup and hold in every mode at both corners on the routed database   |
+-----------------------------+-----------------------------------------------------------------------+

The sign-off timing and the BIST simulation on the final netlist run on the
routed database (runs/r12_routed_eco.rst and runs/r13_grid_peak.rst).
