Runs of the trk block
=====================

The table lists every flow run that decided something. Timing is at the slow
corner (setup) and the fast corner (hold), with ideal clocks and placement
parasitics up to placement, propagated clocks from the clock tree on, and
global-route parasitics at global routing. In the r04 rows, WNS is the worst
path group and TNS the sum over the groups. Area counts standard cells only.
The DRC column stays empty until detailed routing is run.

==== ========== ============ ========== ========== ========== ========== ======== ===== ==========================
Run  Commit     Stage        WNS (ns)   TNS (ns)   Hold (ns)  Overflow   DRC      NTAPS Cell area (um2)
==== ========== ============ ========== ========== ========== ========== ======== ===== ==========================
r01  a0c1bfa^   synthesis    --         --         --         --         --       4     749,726 (53,386 cells)
r02  5d206b3^   placement    -3.134     -921.7     -0.268     --         --       4     751,274 (synthesis)
r03  5d206b3    placement    -0.492     -13.26     -0.265     --         --       3     825,557 (55,786 cells)
r04  690730b+   clock tree   +0.018     0.0        +0.037     --         --       3     931,257 (59,091 cells)
r04  690730b+   global route -1.891     -77.79     -1.232     0          --       3     932,150 (59,255 cells)
r06  0e4ed58    placement    -0.043     -0.164     -0.266     --         --       3     46,810 synthesized, 58.6%
r07  42d3391    global route -0.265     -3.330     +0.036     0          --       3     store row with channel
r08  7f0678e    detailed     --         --         --         --         240-691  3     routes that stalled
r09  254487b    global route -0.696     -39.46     -0.187     0          --       3     store row facing south
r09  254487b    final        -1.025     -27.14     +0.025     --         0        3     61.6% of the core
r10  de74115    global route -0.222     -0.222     +0.049     0          --       3     fitted wire RC, 3 rounds
r11  de74115    final        +0.019     0.0        -0.051     --         0        3     clean-checkout make signoff
r12  f446eab    final        +0.037     0.0        +0.060     --         0        3     ECO in two rounds
r12  e939dc2    final        +0.037     0.0        +0.060     --         0        3     the same, clean checkout
r13  7d9a669    final        --         --         --         --         --       3     power and ir only, grid at the peak
r14  7d9a669    final        +0.211     0.0        +0.058     --         0        3     run J: DRC repair stage, diodes
r14  0a9b63a    final        +0.221     0.0        +0.060     --         0        3     run K: clean checkout, PASS
r16  86845be    final        +0.221     0.0        +0.060     --         0        3     run L: release 1.0.1, PASS
r17  9e1c8b4    placement    -0.339     -2.125     -0.268     --         --       3     spare cells, 58.9%
r17  9e1c8b4    final        +0.204     0.0        +0.046     --         0        3     run M: clean checkout, views old
r17  32c3ba1    final        +0.368     0.0        +0.064     --         0        3     last-round margins, slew miss
r17  d6987f9    final        +0.195     0.0        +0.062     --         0        3     second-round margins
r17  b94f18c    final        +0.372     0.0        +0.062     --         0        3     last round resizes
r17  d038380    final        +0.372     0.0        +0.062     --         0        3     run N: release 1.1, PASS
r18  c558ac1    final        +0.372     0.0        +0.062     --         0        3     run O: revision 2 ECO, OPEN
r18  3a9d137    final        +0.372     0.0        +0.062     --         0        3     run P: release 1.2, OPEN
r19  0a8abcb    final        +0.372     0.0        +0.061     --         0        3     run Q: release 1.2.1, OPEN
r21  b12cfa7    final        +0.328     0.0        +0.020     --         0        3     run S: memory diodes, slew miss
r21  04e8c6a    final        +0.327     0.0        +0.019     --         0        3     run T: repeaters, PASS trk
==== ========== ============ ========== ========== ========== ========== ======== ===== ==========================

A commit marked + had uncommitted RTL edits in its working tree. From r09 on,
the final row is timed with extracted parasitics, 12% up at the slow corner,
and its DRC column counts the router's markers. Sign-off's own figures of
r09 are in r09_first_signoff.rst, those of r11 (run G) in
r11_clean_signoff.rst, and those of r12 (run H) in r12_routed_eco.rst and
runs/signoff.csv. r13 ran only sign-off's power and ir checks, with the
current density, and its figures are in r13_grid_peak.rst. r14 (run J) is a full sign-off run, whose figures are in
r14_drc_electrical_closure.rst with those of the clean-checkout run K. r16 (run L) rebuilt run K's database for release 1.0.1, and its figures are in r16_release_1_0_1.rst. r17 adds the spare cells, with run M, two working builds and run N, the clean-checkout run of release 1.1, and its figures are in r17_spare_cells.rst. r18 is revision 2, the metal-only ECO on run N's database, in the working build of run O (commit c558ac1) and in run P, the clean-checkout run of release 1.2 (commit 3a9d137), which rebuilt run O's database unchanged; its figures are in r18_rev2_eco.rst. r19 is revision 2 routed again with the masks above Metal4 held, in the working build and in run Q (commit 0a8abcb), release 1.2.1, and run R rebuilt both releases from an empty folder at commit 140e05f with equal figures; its figures are in r19_rev2_masks.rst. r20 changed the Interface, the Specification and the integration notes only, with no flow run; r20_interface_rules.rst gives the RTL behind each new statement. r21 adds the antenna diodes at the memories, the repeater stage and the antenna check on the GDS, in run S (commit b12cfa7, an empty build folder) and run T, the working build of commit 04e8c6a that continued it; its figures are in r21_memory_diodes.rst. The r10 to r12 rows give sample_clk only; the flow's
asynchronous group, which times test_mode into the resets and which no
sign-off mode has, reads -0.29 ns in r12.

RTL freeze is declared at commit 0e4ed58, the last change to rtl/. The runs
r07 to r12 called for no RTL change.
