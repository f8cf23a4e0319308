r10 Wire RC of the flow's estimates
===================================

Run F (r09) met setup at global route within 0.70 ns on 227 endpoints, but the
routed and extracted block missed by 2.76 ns on 247 before its ECO, and by
1.04 ns after it. This run found the cause in the flow's wire model and
changed it.

1. Diagnosis
------------

The same nets of run F, read with global-route parasitics in the global-route
stage and with the slow SPEF of the routed block before the ECO:

===================================== ============ ============ ===============
Net (driver)                          Global route Extracted    Route
===================================== ============ ============ ===============
y_q[4] (u_equalizer/_07009_, inv_1)   56 fF        163 fF       600 um, Metal5
u_equalizer/_01461_ (_07008_)         105 fF       150 fF       through channel
u_equalizer/_01078_ (_06590_)         84 fF        147 fF       across the row
u_equalizer/_00001_ (_10968_)         65 fF        100 fF       across the row
===================================== ============ ============ ===============

The flow sourced the platform's ``setRC.tcl``, a correlation on small
designs. A least-squares fit of extracted capacitance and resistance against
each net's routed length per layer and cut count (``scripts/fit_layer_rc.py``
on the final DEF and slow SPEF of run F, 6,021 nets over 100 um, median error
10.6% on capacitance and 0.1% on resistance) gives, at nominal:

========== ================ ================ =====================
Layer      Fitted C (fF/um) Platform (fF/um) Fitted R (ohm/um)
========== ================ ================ =====================
Metal2     0.137            0.169            0.438 (platform 2.54)
Metal3     0.161            0.183            0.441 (platform 1.54)
Metal4     0.147            0.166            0.435 (platform 0.63)
Metal5     0.188            0.086            0.440 (platform 0.68)
TopMetal1  0.138            none             0.012 (none)
========== ================ ================ =====================

Metal5 carries 974 mm of the block's 2,214 mm of fitted wire, and the long
nets across the store row run on it, so the flow saw less than half of their
capacitance and repaired none of them. The vias fit to 20.1 ohm a cut
(TopVia1 3.8), against the platform's 2.

A second cause showed in the global-route stage's own figures: repair met
-0.04 ns on the first routes, but the repaired netlist, routed afresh (the
incremental router stopped with GRT-0228), read -0.70 ns. Nets whose cells
sit on both sides of store macro 1 are routed round it through the 100 um
channel, not over it on TopMetal1, and a fresh route moves some of them. The
detailed route of ``u_equalizer/_01461_`` in run F runs 170 um west on Metal3,
up the channel on Metal4 and 170 um back east on Metal5 for a rise of 320 um.

2. Change
---------

``flow/layer_rc.tcl``, written by ``make layer_rc`` (``scripts/fit_layer_rc.py``),
sets every routing layer and cut for the slow corner (x1.12) and the fast one
(x0.88), the factors of ``flow/extract.tcl``; ``flow/stage.tcl`` sources it
after the platform's file in every stage. Global route now repairs, routes
afresh and estimates again three times, with a setup margin of 0.10 ns and
slew and capacitance margins of 10%.

3. Figures
----------

Global-route trials from one clock tree database built with the fitted RC,
four threads each: the stage of commit de74115 (three rounds), and a variant
with two rounds, 30% critical nets and resistance-aware routing. The first
two rounds also ran at eight threads in the stage itself, with the same
figures.

=================================================== ============ ======== ============
Global route                                        Setup (ns)   Failing  Hold (ns)
=================================================== ============ ======== ============
Run F, platform RC, one repair                      -0.696       227      -0.187
Fitted RC, before repair                            -2.819       369      +0.016
Fitted RC, after repair and route 1                 -1.014       3        +0.041
Fitted RC, after repair and route 2                 -0.701       3        +0.044
Fitted RC, after repair and route 3                 -0.222       1        +0.049
Two rounds, 30% critical nets, resistance-aware     -0.565       7        +0.048
=================================================== ============ ======== ============

The stage ends at -0.222 ns after antenna repair, as committed (three rounds).
Routing, the ECO and sign-off of this change are in r11.
