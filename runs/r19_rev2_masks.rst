r19 Revision 2 with the masks above Metal4 held (release 1.2.1)
================================================================

Release 1.2 (commit ``3a9d137``, run P, ``runs/r18_rev2_eco.rst``) left
revision 2 without sign-off: the detailed router changed 10 shapes on Metal5
and on Via4, the goals held cells_added and cells_removed at 0 against a
plan that renames every spare it takes, and 144 nets were rerouted against
the 100 whose pins changed. This record covers the fifth attempt at holding
the masks, made by the method of ``signoff help closing`` (a scratch session
from the DEF with the held nets as special wires, and the new wiring spliced
back), the goals that count what the plan changes, the names that the frozen
check counts as removed, and the release of revision 2 as 1.2.1. The
function, the Interface, the RTL and bench patches in ``eco/rev2/``, and
release 1.1's sources and database are unchanged. The plan is the
Specification, section 10.6; the findings are DR-44 to DR-49 of the design
review.

1 Names and goals
-----------------

Every instance name of release 1.1's ``6_final.odb`` and of run P's revision
2 database was listed as odb returns it (``dbInst getName``): the two lists
of 155,737 differ by the 46 renamed spares alone, and the 117 names with an
escaped slash (``clkbuf_0_u_equalizer\/g_tap\[0\].u_slice\/accumulator_clk``
and the rest of the equalizer's gated-clock tree) are equal byte for byte in
both. Net names are equal too, but for the 11 tie nets that the ECO removes
and its 46 new nets.

The frozen check lists release 1.1's database as read (its ``start``
listing) and revision 2's through sign-off's own layout export (its
``final`` listing). That export renames every instance and net whose name
holds an escaped slash once any name holds a plain one, which both databases
do (55,712 names with a plain slash in release 1.1), so only the final
listing loses the backslash:

::

    start listing   clkbuf_0_u_equalizer\/g_tap\[0\].u_slice\/accumulator_clk
    final listing   clkbuf_0_u_equalizer/g_tap\[0\].u_slice/accumulator_clk

No stage of the ECO changes a name: a DEF written and read back by the flow
gave the same 155,737 names, masters and places as release 1.1's database.
The excess in cells_removed (9 in run P, 10 in this revision) is therefore
the check's, and stands in ``signoff/pending`` as a ``tool:`` row. The own
check that stands in is ``make eco_names`` (``scripts/eco_names.py``): it
lists every instance of both databases through odb and compares name,
master, place and orientation byte for byte, allowing only a spare renamed
to ``eco_spare_*`` or to a register's name ending in ``$_eco_spare_*`` with
the same master and place. ``make eco_names_fault`` writes a copy of
revision 2's database with one name changed as the frozen check prints it,
and passes only if the check fails on it:

::

    make eco_names
    equal in name, master, place and orientation: 155691
    spares renamed with master, place and orientation kept: 46
    names with an escaped slash (backslash before /): 117 in build/flow/results/6_final.odb, 117 of them equal in build/rev2/flow/results/6_final.odb
    ECO NAMES PASS: 0 differences beyond the renamed spares

    make eco_names_fault
    renamed clkbuf_0_u_equalizer\/g_tap\[2\].u_slice\/accumulator_clk to clkbuf_0_u_equalizer/g_tap\[2\].u_slice/accumulator_clk
    DIFFERS clkbuf_0_u_equalizer\/g_tap\[2\].u_slice\/accumulator_clk is missing
    DIFFERS clkbuf_0_u_equalizer/g_tap\[2\].u_slice/accumulator_clk is new
    ECO NAMES FAIL: 2 differences beyond the renamed spares
    eco_names_fault: the check failed on the changed name, as it must

The goals of ``signoff/trk_rev2.toml`` now hold cells_added and
cells_removed to the plan's 46 renamed spares (the plan keeps the
``eco_spare_`` names and the flops' register names of section 10.5), with the
reason beside them; cells_resized and cells_moved stay at 0, and that no cell
is added, removed or moved is held by the frozen placement and base_layers
items. nets_rerouted is held to the plan's 145 (section 2).

2 Route: the fifth attempt
--------------------------

The stage is ``flow/eco_rev2.sh``, which ``make rev2_final`` runs:

#. ``flow/eco_rev2.tcl`` joins the spares on release 1.1's database, as in
   release 1.2 but for the changes below, and writes the connected database
   and DEF with the routed nets' wires removed, and the plan.
#. ``flow/eco_rev2_def.py cut`` takes out of the ID select's wiring the
   branch to ``u_ahb_regs/_426_/B1``, the pin that it loses: the patched DEF.
#. ``flow/eco_rev2_route.tcl`` reads the patched DEF (not the database) over
   the kit's LEFs, makes every net that the plan does not route special with
   its routed shapes as special wires, clock trunks included, and routes the
   plan's nets on Metal2 to Metal4 (pins reached on Metal1). A held net that
   the router leaves in violation with a routed net is freed and the route
   runs again; a violation that no freeing resolves, or a fifth round, stops
   the stage.
#. Nets over the antenna ratio are routed again on Metal2 and Metal3 in a
   pass of their own (section 3).
#. ``flow/eco_rev2_def.py splice`` takes the routed nets' wiring into the
   patched DEF and checks it against release 1.1's DEF; ``wires`` writes
   that wiring for the final session (section 4).

Changes to the joining, each from a finding of release 1.2:

* The ID select (``u_ahb_regs/read_select[3]``, Metal5 in release 1.1) gains
  no load: ``hrdata[1]`` is now a nand of the old bit inverted and the ID
  select's inverse, ``u_ahb_regs/_162_``, the output of the inverter
  ``u_ahb_regs/_383_`` that it drives. It loses one load, ``_426_/B1``,
  which the tie cell takes, and keeps its wiring less that branch: the cut
  removed 4 statements (the Via1 and Via2 on the pin, their Metal2 patch and
  the 14.4 µm Metal3 run to the junction) and kept 28.
* The new flops' reset comes from any net of ``hresetn``'s buffer tree with
  room for a load and no shapes on Via4 or above: ``u_ahb_regs/net9337``
  for test_write and test_read, ``net3501`` for FORCE. ``net9340`` (Metal5)
  gains no load. Clock and scan enable nets are as in release 1.2.
* A spare is not taken where a net with shapes on Via4 or above lies on its
  pins; 12 spares of the kinds used are so passed over
  (``eco_rev2.txt``). The spares taken are release 1.2's but for
  ``hrdata[1]``: g28's oai21 and inverter in place of a nor2 in g29 and an
  inverter in g35. 46 spares: 3 flops, 3 mux2, 7 nor2, 5 aoi21, 10 nand2,
  6 oai21, 11 inverters and 1 tie cell.
* Nets freed before the route, by query of release 1.1's wires: every net
  whose wiring on Metal1, Via1 or Metal2 lies on a taken spare's signal pin
  or within 0.21 µm of it (a Metal2 spacing), since the new net lands its
  Via1 and pad there. The fourth attempt's 32 Metal2 shorts were of this
  kind (``clknet_5_23__leaf_hclk`` over ``eco_rev2_word_n``). A first query
  that also counted Metal3 found other nets on 1,911 of the spares' pins,
  since Metal3 tracks cross nearly every spare, and was narrowed. 27 nets
  are freed, named in section 10.6; none has shapes on Via4 or above.

The tries, each judged on the route's own report and, from the second on,
on the frozen check (``signoff run signoff/trk_rev2.toml --only
frozen,goals`` with its own ``--out``):

+----+------------------------------------------+-------------------------------------------------+
| Try| Route                                    | Result                                          |
+====+==========================================+=================================================+
| 1  | 100 changed and 27 freed nets, 4         | 7 violations after 20 iterations (8 min), all   |
|    | threads, one round, 20 router iterations | between a routed net and a held neighbour:      |
|    |                                          | ``u_ahb_regs/_199_`` against the freed          |
|    |                                          | ``u_ahb_regs/irq_enable[0]`` (3),               |
|    |                                          | ``hwdata[22]`` and ``hrdata[16]`` against       |
|    |                                          | ``net3494``, ``u_ahb_regs/_114_`` against       |
|    |                                          | ``net3498``, ``u_tap/_115_`` against            |
|    |                                          | ``u_tap/net4003``. Stopped                      |
+----+------------------------------------------+-------------------------------------------------+
| 2  | Rounds that free the held partner of     | Rounds of 127, 132 and 133 nets: 5, 1 and 0     |
|    | each violation; final database read from | violations; splice equal to release 1.1 but for |
|    | the spliced DEF                          | the plan. Frozen: every layer kept (Metal5 and  |
|    |                                          | Via4 pass); cells_removed 56, nets_rerouted 145.|
|    |                                          | 2 nets over the antenna ratio (section 3); the  |
|    |                                          | flow's timing off (section 4)                   |
+----+------------------------------------------+-------------------------------------------------+
| 3  | Global router's jumper repair before the | Found 0 antenna violations at ratio margins of  |
|    | route (``repair_antennas -jumper_only``) | 10, 50 and 90%; no change                       |
+----+------------------------------------------+-------------------------------------------------+
| 4  | Antenna nets routed again in the same    | Same ratios (225.37, 248.59): the router keeps  |
|    | session on Metal2 and Metal3             | the layer range of its first call               |
+----+------------------------------------------+-------------------------------------------------+
| 5  | Antenna pass in a session of its own     | 0 violations, 0 nets over the ratio             |
+----+------------------------------------------+-------------------------------------------------+
| 6  | Final database from the connected        | Final DEF equal to the spliced DEF for all      |
|    | database with the spliced wiring encoded | 59,732 nets; flow timing as release 1.1's.      |
|    | (``make rev2_final``, 8 threads, 850 s)  | Sign-off on this build: frozen 11 of 11,        |
|    |                                          | equivalence, timing, power, mutants pass, but   |
|    |                                          | routing and DRC find 16 Metal2 spacing markers  |
|    |                                          | (M2.b, 0.21 µm) and LVS one short, each between |
|    |                                          | a routed net and a held one                     |
+----+------------------------------------------+-------------------------------------------------+
| 7  | Held nets keep their RECT patches        | Routing 6 of 6, LVS 11 of 11, frozen 11 of 11   |
|    | (``make rev2_final``, 8 threads, 985 s)  | (section 5)                                     |
+----+------------------------------------------+-------------------------------------------------+

In try 6 the short lay on a RECT patch of the held net
``u_ahb_regs/_244_`` (Metal2, 1549.34 to 1549.54 by 1109.07 to 1109.64 µm),
which the scratch session had not held: OpenROAD's wire path iterator, which
gave the held shapes, leaves out a wire's RECT patches (the pads that meet
the minimum area at a via), and the decoder's ``getRect`` cannot be called
from Tcl. ``flow/eco_rev2_def.py patches`` now reads every patch from the
DEF that a session reads (101,312 in release 1.1's), the route session adds
them to the held nets' special wires, and the pin query counts them.

The stage's own lines in the working build after try 7 (``make rev2_final
THREADS=8``, ``build/rev2/flow/reports/eco_rev2_rounds.txt``, the route logs
and ``eco_rev2_splice.txt``):

::

    ECO route: 127 nets to route, 59599 nets held as special wires with 101312 patches
    round 1: 127 nets routed, 5 violations, 1 nets over the antenna ratio
    5 violations; held nets freed for the next route: 5 hwdata[22] hrdata[16] u_ahb_regs/_199_ u_tap/_115_ u_ahb_regs/_114_
    round 2: 132 nets routed, 1 violations, 2 nets over the antenna ratio
    1 violations; held nets freed for the next route: 1 u_ahb_regs/_246_
    round 3: 133 nets routed, 0 violations, 1 nets over the antenna ratio
    antenna pass: 1 nets routed on Metal2 and Metal3, 0 violations, 0 nets over the antenna ratio
    COMPONENTS: 155737 and 155737 components, 46 renamed spares, masters, places and orientations equal
    held nets with release 1.1's wiring: 59598; routed: 133; cut: 1
    wiring of 134 nets written to build/rev2/flow/results/eco_rev2_wires.tcl
    final DEF: all 59732 nets equal the spliced DEF's, connections and wiring

The router's violations in the first round's report (each between a routed
net and a held one, all on Metal2):

::

    Short          hwdata[22] / net3494                 (1622.78, 1217.90) - (1622.98, 1218.10)
    Metal Spacing  hrdata[16] / net3494                 (1623.46, 1217.90) - (1623.64, 1218.10)
    Metal Spacing  u_ahb_regs/_199_ / irq_enable[0]     (1516.74, 1125.28) - (1516.90, 1125.40)
    Metal Spacing  u_tap/_115_ / u_tap/net4003          (1440.58, 1165.96) - (1440.76, 1166.02)
    Metal Spacing  net3498 / u_ahb_regs/_114_           (1582.18, 1222.94) - (1582.36, 1222.98)

``hwdata[22]`` and ``hrdata[16]`` are port nets next to the input buffer of
``haddr[4]`` (``net3494``) at the north edge; none of the six nets freed by
the rounds has shapes on Via4 or above. The plan's count of nets whose
wiring changes is 133 routed, the ID select and the 11 removed tie nets:
145. The 27 nets of the query are named by the stage before it routes; the
6 of the rounds come from the router's reports, so section 10.6 names them
as the working build's stage found them, and that text was committed before
run Q's route, which freed the same nets.

3 Antennas
----------

After the third round of try 2 two routed nets broke the antenna ratio on
Metal3 (the flow's ``check_antennas``), and after that of try 7 the first
of them:

::

    eco_rev2_irq_d   cumulative area ratio 225.37 (200.00) VIOLATED
    net3490          cumulative area ratio 248.59 (200.00) VIOLATED

``eco_rev2_irq_d`` runs 254 µm on Metal3 from g38's inverter to the D pin of
``irq``; the router reached the inverter through a 36 µm Metal4 segment, so
while Metal3 is etched the run joins only the flop's gate. Routed again on
Metal2 and Metal3 alone, from the first pass's DEF with every other net held
(the routed ones too), the nets joined their drivers below Metal3: in try 7
the pass's router ended at 0 violations after four iterations and no net is
over the ratio. No cell was added. The stage stops if a net stays over the ratio,
and so does the final session.

4 Final database
----------------

In try 2 the final database was read from the spliced DEF. Its layout was
right (frozen passed), but the flow's own timing of it on extracted
parasitics read a hold miss of -0.222 ns on 165 ``sample_clk`` endpoints at
the SRAMs, with 1,001 names of the SPEF not found, and so did a DEF written
and read back from release 1.1's database with no ECO. A database read from
DEF has one module, where release 1.1's has 79 and 78 module instances, and
the names under a module then do not annotate. The final database is
therefore the connected one of ``flow/eco_rev2.tcl`` (release 1.1's, with
its hierarchy and every held net's wire object), into which
``flow/eco_rev2_final.tcl`` encodes the spliced wiring of the 133 routed
nets and the cut ID select as a DEF reader would. Its DEF equals the spliced
DEF for all 59,732 nets, and the flow's timing equals release 1.1's but for
the ECO's paths:

::

    group        check  corner     wns_ns     tns_ns  failing
    sample_clk   max    slow        0.372      0.000        0
    hclk         max    slow        0.379      0.000        0
    tck          max    slow        3.938      0.000        0
    asynchronous max    slow        0.617      0.000        0
    path_delay   max    slow        0.615      0.000        0
    sample_clk   min    fast        0.061      0.000        0
    hclk         min    fast        0.133      0.000        0
    tck          min    fast        0.141      0.000        0
    asynchronous min    fast        0.101      0.000        0

The slack of every path that the ECO made or rewired (``make eco_paths``,
the flow's constraints on extracted parasitics, slow corner setup and fast
corner hold), against run P (release 1.2):

+----------------------------------+--------------+--------------+--------------+--------------+
| Endpoint                         | Setup, run P | Setup, 1.2.1 | Hold, run P  | Hold, 1.2.1  |
+==================================+==============+==============+==============+==============+
| ``state[0]`` (OKAY)              | +1.180       | +0.877       | +0.403       | +0.412       |
+----------------------------------+--------------+--------------+--------------+--------------+
| ``state[1]`` (ERROR_SECOND)      | +0.733       | +0.379       | +0.356       | +0.371       |
+----------------------------------+--------------+--------------+--------------+--------------+
| ``state[2]`` (ERROR_FIRST)       | +0.735       | +0.427       | +0.455       | +0.456       |
+----------------------------------+--------------+--------------+--------------+--------------+
| ``state[3]`` (WAIT)              | +0.931       | +0.659       | +0.473       | +0.483       |
+----------------------------------+--------------+--------------+--------------+--------------+
| ``hresp``                        | +0.781       | +0.488       | +0.465       | +0.485       |
+----------------------------------+--------------+--------------+--------------+--------------+
| ``hreadyout``                    | +0.833       | +0.475       | +0.416       | +0.448       |
+----------------------------------+--------------+--------------+--------------+--------------+
| test_write                       | +0.852       | +0.553       | +0.360       | +0.373       |
+----------------------------------+--------------+--------------+--------------+--------------+
| test_read                        | +1.467       | +1.201       | +0.386       | +0.405       |
+----------------------------------+--------------+--------------+--------------+--------------+
| FORCE                            | +4.327       | +4.308       | +0.183       | +0.187       |
+----------------------------------+--------------+--------------+--------------+--------------+
| ``irq``                          | +7.071       | +6.773       | +0.389       | +0.416       |
+----------------------------------+--------------+--------------+--------------+--------------+
| ``hrdata[0]`` (port)             | +2.824       | +2.707       | +0.331       | +0.365       |
+----------------------------------+--------------+--------------+--------------+--------------+
| ``hrdata[1]`` (port)             | +1.719       | +1.948       | +0.484       | +0.498       |
+----------------------------------+--------------+--------------+--------------+--------------+

The worst new path is ``hsize[2]`` to ``state[1]``, +0.379 ns (+0.733 ns in
release 1.2): held to Metal2 to Metal4 among held wires, the decode's long
net from g38 to g33 (0.069 pF in try 6) takes about 1 ns at its oai21
where release 1.2 could use Metal5. The removal check of FORCE from
``hresetn``, whose reset is now the tree's first net, ``net3501``, has
+0.101 ns at the fast corner. These are the flow's figures; sign-off's, with
its derates, are in section 5.

5 Run Q: ``make signoff``
-------------------------

Run Q is ``make signoff THREADS=8`` in a clean clone whose build folder was
a link to an empty folder. The clone was made at commit ``669c419`` (the
last commit of release 1.2's records), and ``make views THREADS=8`` built
release 1.1's database and views there from nothing (about 103 minutes).
The clone was then brought to commit ``0a8abcb``, which changes no input of
release 1.1's stages (``git diff 669c419 0a8abcb`` touches only the revision
2 stage, its scripts and configuration, documents and views), and ``make
signoff THREADS=8`` found every release 1.1 stage up to date by the content
of its inputs, built revision 2 (the ECO stage in 953 s, views, synthesis of
the patched RTL), ran both configurations with ``--record`` and every own
check, and ended with exit status 0 in 6,376 s:

::

    SIGNOFF PASS trk: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN trk_rev2 (not signed off): 30 passed; open: goals; not applicable: levels, faults, record

The trk_rev2 run's checks:

::

    PASS  rebuilt      3 of 3 items passed
    PASS  equiv        6 of 6 items passed
    PASS  bench        14 of 14 items passed
    PASS  frozen       11 of 11 items passed
    PASS  slack        63 of 63 items passed
    PASS  routing      6 of 6 items passed
    PASS  gatesim      18 of 18 items passed
    PASS  mutants      2 of 2 items passed
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed, 1907 s
    OPEN  goals        6 of 7 items passed
            fail cells_removed: 56 (at most 46) [open: tool: 56 against the plan's 46 renamed spares. ...]
    figures: cells_added=46 cells_removed=56 cells_resized=0 cells_moved=0 nets_rerouted=145

and lock, design, size, structure, antenna, placement, grid, crossings,
parasitics, electrical, corners, macros, coverage, constrained, clocks,
exceptions, sdc, power (110.48 mW), IR drop and the RTL comparison passed.
Every item of the frozen check reads 0 changes: placement, base_layers,
pins, outline, and layer/Metal5, TopMetal1, TopMetal2, Via4, TopVia1 and
TopVia2. The record run wrote revision 2's figures to ``runs/signoff.csv``
(hold slack 0.061911 ns, power 110.477 mW, setup 0.377801 ns, wire 3.60622
m against run P's rows); release 1.1's rows did not change.

The project's own checks passed on both databases:

::

    release 1.1   check_final: 21 passed, spare_kinds 780 free and 0 taken cells
                  check_views PASS, scan_shift_final SCAN PASS (chain 6: 138)
                  bist_power 109.13 mW, current_density PASS (53.8% workload, 45.6% BIST)
    revision 2    check_final_rev2: 21 passed, spare_kinds 734 free and 46 taken cells
                  check_views_rev2 PASS, scan_shift_final_rev2 SCAN PASS (chain 6: 141 flops,
                      stream returned after 140 cycles)
                  bist_power_rev2 109.16 mW, current_density_rev2 PASS (53.8% workload, 45.6% BIST)
                  eco_paths: the slacks of section 4, equal
                  eco_names: ECO NAMES PASS: 0 differences beyond the renamed spares
                  eco_names_fault: ECO NAMES FAIL: 2 differences beyond the renamed spares
                      eco_names_fault: the check failed on the changed name, as it must

Run Q's revision 2 database is the working build's of try 7: ``6_final.v``
and ``6_final.def`` are equal byte for byte, and so are the views that it
rebuilt and the committed ones (``rebuilt``, 3 of 3). ``make bist_final``,
the fault bench's BIST run on revision 2's final netlist, passed on the
working build's netlist of try 6 (build 1,388 s, run 2,970 s, 18 GB):

::

    [511236.3 ns] BIST ran about 61576 cycles
    [1302048.4 ns] 1072 register reads and 0 windows checked against the model
    BENCH PASS

That netlist was written by the joining of try 6, which try 7 changed only
in counting patches in the pin query; the query freed the same 27 nets, and
the final netlist depends only on the connections. A netlist written by
try 6's joining in a separate session (``build/e8``) equals try 7's and run
Q's byte for byte, so the BIST run stands for run Q's netlist. It was not
run again on run Q's build.

6 Release run
-------------

On run Q's build, ``signoff run signoff/trk_rev2.toml --release -j 12 --out
build/signoff/trk_rev2_release`` (its own folder, so that run Q's report
stays for section 7) gave

::

    PASS  frozen       11 of 11 items passed, 221 s
            note: placement: frozen.except allows 46 changes
    PASS  mutants      2 of 2 items passed, 535 s
            all pass 86.667 % (at least 85), 26 of 30 caught (3 others proved equivalent, 3 set aside)
            control pass 85 % (at least 70), 17 of 20 caught (2 others proved equivalent, 2 set aside)
    PASS  drc          3 of 3 items passed, 672 s
    FAIL  goals        6 of 7 items passed, 0 s
            fail cells_removed: 56 (at most 46) [open: tool: ...]
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF FAIL trk_rev2 (not signed off): 31 passed; failed: goals; not applicable: levels, faults

in 683 s. Under ``--release`` a pending row no longer holds an item open, so
the goal on cells_removed fails on the check's own count (section 1).
Every other check passed: frozen with every layer kept, DRC with the kit's
full deck, the record against run Q's rows, and the release draw of mutants
by the design's own testbench. Revision 2 is therefore not signed off, and
the one item that stops it is the ``tool:`` row.

7 Before and after
------------------

``make eco_compare ECO_COMPARE_PREVIOUS=/var/cache/trk-relP/signoff/trk_rev2/report.json``
on run Q's build: release 1.1 (before, run Q's ``trk`` run), release 1.2
(earlier, run P's ``trk_rev2`` run, shown where it differs) and release
1.2.1 (after, run Q's ``trk_rev2`` run). The shift mode's setup slack falls
with the new flops in chain 6; every other slack stays within 1 ps of
release 1.1's.


Worst slack in ns, trk before and trk_rev2 after:

+-------+-----------------+--------------+---------------+-------------+-------------+--------------+------------+
| Mode  | Corner          | Setup before | Setup earlier | Setup after | Hold before | Hold earlier | Hold after |
+=======+=================+==============+===============+=============+=============+==============+============+
| func  | slow_1p08V_125C | +0.378       | -             | +0.378      | +0.212      | -            | +0.212     |
+-------+-----------------+--------------+---------------+-------------+-------------+--------------+------------+
| func  | typ_1p20V_25C   | +2.332       | +2.332        | +2.331      | +0.119      | -            | +0.119     |
+-------+-----------------+--------------+---------------+-------------+-------------+--------------+------------+
| func  | fast_1p32V_m40C | +2.851       | -             | +2.851      | +0.062      | -            | +0.062     |
+-------+-----------------+--------------+---------------+-------------+-------------+--------------+------------+
| shift | slow_1p08V_125C | +6.122       | +5.532        | +5.437      | +0.212      | -            | +0.212     |
+-------+-----------------+--------------+---------------+-------------+-------------+--------------+------------+
| shift | typ_1p20V_25C   | +6.900       | +6.536        | +6.481      | +0.119      | -            | +0.119     |
+-------+-----------------+--------------+---------------+-------------+-------------+--------------+------------+
| shift | fast_1p32V_m40C | +7.310       | +7.087        | +7.053      | +0.062      | -            | +0.062     |
+-------+-----------------+--------------+---------------+-------------+-------------+--------------+------------+
| bist  | slow_1p08V_125C | +0.378       | -             | +0.378      | +0.309      | +0.309       | +0.308     |
+-------+-----------------+--------------+---------------+-------------+-------------+--------------+------------+
| bist  | typ_1p20V_25C   | +2.332       | +2.332        | +2.331      | +0.148      | +0.148       | +0.147     |
+-------+-----------------+--------------+---------------+-------------+-------------+--------------+------------+
| bist  | fast_1p32V_m40C | +2.851       | -             | +2.851      | +0.062      | -            | +0.062     |
+-------+-----------------+--------------+---------------+-------------+-------------+--------------+------------+

+------------------------+--------+------------------+--------------------------------------------+
| Figure                 | trk    | trk_rev2 earlier | trk_rev2                                   |
+========================+========+==================+============================================+
| Wire length (m)        | 3.594  | -                | 3.606                                      |
+------------------------+--------+------------------+--------------------------------------------+
| Metal5 wire length (m) | 1.0938 | 1.0941           | 1.0938                                     |
+------------------------+--------+------------------+--------------------------------------------+
| Vias                   | 405878 | 406256           | 406403                                     |
+------------------------+--------+------------------+--------------------------------------------+
| Router violations      | 0      | -                | 0                                          |
+------------------------+--------+------------------+--------------------------------------------+
| DRC markers            | 0      | -                | 0                                          |
+------------------------+--------+------------------+--------------------------------------------+
| Utilization (%)        | 62.02  | -                | 62.02                                      |
+------------------------+--------+------------------+--------------------------------------------+
| Registers              | 6303   | -                | 6306                                       |
+------------------------+--------+------------------+--------------------------------------------+
| Power, workload (mW)   | 110.45 | 110.47           | 110.48                                     |
+------------------------+--------+------------------+--------------------------------------------+
| Leakage, typical (uW)  | 14.90  | -                | 14.90                                      |
+------------------------+--------+------------------+--------------------------------------------+
| IR drop, workload (%)  | 0.432  | -                | 0.432                                      |
+------------------------+--------+------------------+--------------------------------------------+
| Clock skew (ns)        | 0.321  | -                | 0.321                                      |
+------------------------+--------+------------------+--------------------------------------------+
| cells_added            |        | -                | 46                                         |
+------------------------+--------+------------------+--------------------------------------------+
| cells_removed          |        | 55               | 56                                         |
+------------------------+--------+------------------+--------------------------------------------+
| cells_resized          |        | -                | 0                                          |
+------------------------+--------+------------------+--------------------------------------------+
| cells_moved            |        | -                | 0                                          |
+------------------------+--------+------------------+--------------------------------------------+
| nets_rerouted          |        | 144              | 145                                        |
+------------------------+--------+------------------+--------------------------------------------+
| frozen placement       |        | -                | 0 changes                                  |
+------------------------+--------+------------------+--------------------------------------------+
| frozen base_layers     |        | -                | 0 changes                                  |
+------------------------+--------+------------------+--------------------------------------------+
| frozen pins            |        | -                | 0 changes                                  |
+------------------------+--------+------------------+--------------------------------------------+
| frozen outline         |        | -                | 0 changes                                  |
+------------------------+--------+------------------+--------------------------------------------+
| frozen layer/Metal5    |        | 10 changes       | 0 changes                                  |
+------------------------+--------+------------------+--------------------------------------------+
| frozen layer/TopMetal1 |        | -                | 0 changes                                  |
+------------------------+--------+------------------+--------------------------------------------+
| frozen layer/TopMetal2 |        | -                | 0 changes                                  |
+------------------------+--------+------------------+--------------------------------------------+
| frozen layer/Via4      |        | 10 changes       | 0 changes                                  |
+------------------------+--------+------------------+--------------------------------------------+
| frozen layer/TopVia1   |        | -                | 0 changes                                  |
+------------------------+--------+------------------+--------------------------------------------+
| frozen layer/TopVia2   |        | -                | 0 changes                                  |
+------------------------+--------+------------------+--------------------------------------------+
| frozen listed          |        | -                | 0 frozen.except names that match no change |
+------------------------+--------+------------------+--------------------------------------------+

8 CI
----

``make ci`` through ``.ci/run`` from a clean clone with an empty HOME and
build folder: commit ``0a8abcb``, rc 0 in 1,189 s, while run Q and a BIST
simulation shared the machine; commit ``bd452f6`` (the records), rc 0 in
1,031 s alone on the machine.

9 Run R: ``make signoff`` from an empty folder
----------------------------------------------

Run Q built release 1.1 at an earlier commit. Run R is ``make signoff
THREADS=8`` in a clean clone of commit ``140e05f`` with an empty build folder
on a new machine, with ``signoff`` 1.6d, and built both releases in one run
(release 1.1 to its views in 5,312 s, revision 2's ECO stage in
817 s). It ended with exit status 0 in 11,354 s:

::

    SIGNOFF PASS trk: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN trk_rev2 (not signed off): 30 passed; open: goals; not applicable: levels, faults, record

The ``trk_rev2`` run passed frozen (11 of 11), rebuilt and DRC (1,923 s),
and its goals check again read:

::

    OPEN  goals        6 of 7 items passed, 0 s
            fail cells_removed: 56 (at most 46) [open: tool: ...]
    figures: cells_added=46 cells_removed=56 cells_resized=0 cells_moved=0 nets_rerouted=145

So the ``tool:`` row was tried again with ``signoff`` 1.6d and still stands.
``signoff run signoff/trk_rev2.toml --only frozen`` with its own output
folder on run R's build showed that its layout export of revision 2 still
renames the 117 escaped names to plain slashes (final listing ``clkbuf_0_u_equalizer/g_tap\[0\].u_slice/accumulator_clk``,
start listing ``clkbuf_0_u_equalizer\/g_tap\[0\].u_slice\/accumulator_clk``).

Both record runs left ``runs/signoff.csv`` unchanged, and release 1.1's final
netlist has run N's MD5 (``b38b4cdc82baa1622852686ed68357b9``). Every own
check passed with run Q's figures: ``check_final`` 21 passed on each database
(780 free spares, and 734 free and 46 taken), ``check_views`` on each,
``scan_shift_final`` (chain 6: 138 flops, and 141 in revision 2), BIST power
109.13 and 109.16 mW, ``current_density`` on both workloads of both
databases, ``eco_paths`` (the slacks of section 4, equal), ``eco_names`` (0 differences beyond the renamed
spares) and ``eco_names_fault`` (fails on the changed name, as it must).
``make bist_final THREADS=8`` on run R's build ran the fault bench's BIST
test on revision 2's final netlist of run R (build 1,246 s, run 2,640 s):

::

    [511236.3 ns] BIST ran about 61576 cycles
    [1234946.3 ns] late starts: BIST_DONE seen 61478 cycles after the resolved start
    [1302048.4 ns] 1072 register reads and 0 windows checked against the model
    BENCH PASS

so the hand-off netlist's BIST simulation no longer rests on the working
build's netlist (section 5).

10 Open
-------

* ``cells_removed`` reads 56 against the plan's 46: a fault of the frozen
  check's listings (section 1), in ``signoff/pending`` as a ``tool:`` row,
  with ``make eco_names`` in its place. Under ``--release`` it fails, so
  revision 2 is not signed off.
* The worst new path lost 0.35 ns against release 1.2 (+0.379 ns flow,
  section 4), since the new wires keep to Metal2 to Metal4 among held wires.
* As in release 1.2: the RTL comparison rests on random cycles for 846 of
  21,220 points, the Liberty views carry no OCV derate or clock uncertainty,
  and sign-off's BIST power is an over-estimate.
