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
Specification, section 10.6; the findings are DR-44 to DR-48 of the design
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
|    | database with the spliced wiring encoded | 59,732 nets; flow timing as release 1.1's       |
|    | (``make rev2_final``, 8 threads, 850 s)  |                                                 |
+----+------------------------------------------+-------------------------------------------------+

The stage's own lines in the working build (``make rev2_final THREADS=8``,
``build/rev2/flow/reports/eco_rev2_rounds.txt`` and ``eco_rev2_splice.txt``):

::

    round 1: 127 nets routed, 5 violations, 1 nets over the antenna ratio
    5 violations; held nets freed for the next route: 5 hwdata[22] hrdata[16] u_ahb_regs/_199_ u_tap/_115_ u_ahb_regs/_114_
    round 2: 132 nets routed, 1 violations, 3 nets over the antenna ratio
    1 violations; held nets freed for the next route: 1 u_ahb_regs/_246_
    round 3: 133 nets routed, 0 violations, 2 nets over the antenna ratio
    antenna pass: 2 nets routed on Metal2 and Metal3, 0 violations, 0 nets over the antenna ratio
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
145.

3 Antennas
----------

After the third round two routed nets broke the antenna ratio on Metal3
(the flow's ``check_antennas``):

::

    eco_rev2_irq_d   cumulative area ratio 225.37 (200.00) VIOLATED
    net3490          cumulative area ratio 248.59 (200.00) VIOLATED

``eco_rev2_irq_d`` runs 254 µm on Metal3 from g38's inverter to the D pin of
``irq``; the router reached the inverter through a 36 µm Metal4 segment, so
while Metal3 is etched the run joins only the flop's gate. Routed again on
Metal2 and Metal3 alone, from the first pass's DEF with every other net held
(the routed ones too), both nets joined their drivers below Metal3: the
pass's router ended at 0 violations after six iterations and no net is over
the ratio. No cell was added. The stage stops if a net stays over the ratio,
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
    hclk         max    slow        0.407      0.000        0
    tck          max    slow        3.928      0.000        0
    asynchronous max    slow        0.617      0.000        0
    path_delay   max    slow        0.586      0.000        0
    sample_clk   min    fast        0.061      0.000        0
    hclk         min    fast        0.133      0.000        0
    tck          min    fast        0.142      0.000        0
    asynchronous min    fast        0.102      0.000        0

The slack of every path that the ECO made or rewired (``make eco_paths``,
the flow's constraints on extracted parasitics, slow corner setup and fast
corner hold), against run P (release 1.2):

+----------------------------------+--------------+--------------+--------------+--------------+
| Endpoint                         | Setup, run P | Setup, 1.2.1 | Hold, run P  | Hold, 1.2.1  |
+==================================+==============+==============+==============+==============+
| ``state[0]`` (OKAY)              | +1.180       | +0.942       | +0.403       | +0.411       |
+----------------------------------+--------------+--------------+--------------+--------------+
| ``state[1]`` (ERROR_SECOND)      | +0.733       | +0.440       | +0.356       | +0.372       |
+----------------------------------+--------------+--------------+--------------+--------------+
| ``state[2]`` (ERROR_FIRST)       | +0.735       | +0.407       | +0.455       | +0.458       |
+----------------------------------+--------------+--------------+--------------+--------------+
| ``state[3]`` (WAIT)              | +0.931       | +0.717       | +0.473       | +0.483       |
+----------------------------------+--------------+--------------+--------------+--------------+
| ``hresp``                        | +0.781       | +0.492       | +0.465       | +0.484       |
+----------------------------------+--------------+--------------+--------------+--------------+
| ``hreadyout``                    | +0.833       | +0.477       | +0.416       | +0.444       |
+----------------------------------+--------------+--------------+--------------+--------------+
| test_write                       | +0.852       | +0.563       | +0.360       | +0.379       |
+----------------------------------+--------------+--------------+--------------+--------------+
| test_read                        | +1.467       | +1.259       | +0.386       | +0.405       |
+----------------------------------+--------------+--------------+--------------+--------------+
| FORCE                            | +4.327       | +4.317       | +0.183       | +0.185       |
+----------------------------------+--------------+--------------+--------------+--------------+
| ``irq``                          | +7.071       | +6.773       | +0.389       | +0.413       |
+----------------------------------+--------------+--------------+--------------+--------------+
| ``hrdata[0]`` (port)             | +2.824       | +2.698       | +0.331       | +0.362       |
+----------------------------------+--------------+--------------+--------------+--------------+
| ``hrdata[1]`` (port)             | +1.719       | +1.978       | +0.484       | +0.502       |
+----------------------------------+--------------+--------------+--------------+--------------+

The worst new path is ``hsize[2]`` to ``state[2]``, +0.407 ns (+0.733 ns in
release 1.2): held to Metal2 to Metal4 among held wires, the decode's long
net from g38 to g33 (0.069 pF) takes 1.03 ns at its oai21 where release
1.2 could use Metal5. The removal check of FORCE from ``hresetn``, whose
reset is now the tree's first net, has +0.102 ns at the fast corner.
