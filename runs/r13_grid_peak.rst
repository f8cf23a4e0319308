r13 Grid at the peak
====================

Until run H the grid was judged at the sustained workload's power alone (105.4
mW, 1.8 mW of it in the macros), while the testbench's BIST run in mid-traffic
drew 109.1 mW on the same database. This record covers three changes: the ir
check and the current density at the BIST run's power, the macros' power in
both runs, and the reading of the cut layers' current limits. Every run below
is a ``signoff run --only power,ir -j 4`` on the final database of commit
7d9a669 (in a copy with 14 names renamed, section 1).

1. Runs
-------

+-----+----------------------------------------------+--------------------------------------+
| Run | Configuration                                | Case                                 |
+=====+==============================================+======================================+
| A   | signoff/trk.toml of commit 20a634a (no       | Sustained workload, analysis alone   |
|     | power.macro_mw)                              |                                      |
+-----+----------------------------------------------+--------------------------------------+
| B   | signoff/trk.toml                             | Sustained workload, macros counted   |
+-----+----------------------------------------------+--------------------------------------+
| C   | signoff/trk_bist_power.toml, as make         | BIST in mid-traffic, analysis alone  |
|     | bist_power runs it                           |                                      |
+-----+----------------------------------------------+--------------------------------------+
| D   | signoff/trk_bist_power.toml with one line    | Bound of a store macro under test    |
|     | added, power.macro_mw of 6.9 mW on each      |                                      |
|     | 256x64 macro                                 |                                      |
+-----+----------------------------------------------+--------------------------------------+

``make current_density`` judged the currents of runs B and C, and
scripts/current_density.py was run alone on those of A and D.

The final database of commit 7d9a669 cannot be read by sign-off as it stands.
The driver buffers of the ECO and their nets carry names that begin with a
digit (``5_3_eco_drv_1010440``), which the netlist written from the database
leaves unescaped, and every check that reads the netlist stops:

::

    ERROR power        0 of 1 items passed, 52 s
            error run: yosys exited with 1: .../layout/final.v:58732: ERROR: syntax error, unexpected TOK_CONSTVAL

The runs therefore read a copy of the database in which OpenROAD gave those 7
nets and 7 instances the prefix ``eco_`` (``dbNet rename``, ``dbInst
rename``), with copies of the configurations whose ``files.odb`` names it.
Nothing else in the copy differs.

2. Macro power
--------------

The workload's 1.8 mW of macro power was well below the 6.7 mW that the
buffer's access rate gives. The typical Liberty of the 512x16 macro puts the
access energy on the clock pin under conditions of the enables:

::

    when : "A_MEN  & A_WEN  & !A_REN";  rise_power("scalar"){ values (23.4667); }
    when : "A_MEN  & !A_WEN & A_REN";   rise_power("scalar"){ values (19.5664); }

The analysis weighs each condition by the product of its pins' probabilities.
Sign-off's activity of the final netlist in the workload window gives, for
every buffer macro (density in transitions per second, then the share of time
high):

::

    u_delay_buffer.g_macro[0].u_sram.u_macro.A_MEN  {6.24978e+07 0.24993}
    u_delay_buffer.g_macro[0].u_sram.u_macro.A_REN  {3.12576e+07 0.125031}
    u_delay_buffer.g_macro[0].u_sram.u_macro.A_WEN  {3.12402e+07 0.124899}

A write is weighed by 0.250 × 0.125 × 0.875 = 0.027, where one takes place in
0.125 of the cycles, because ``A_MEN`` is exactly ``A_WEN`` or ``A_REN``.
Every ``A_WEN`` pulse lasts one cycle, so the window of 7,166 cycles holds
8,951 writes and 8,960 reads of the ten macros, 6.72 mW, against the
analysis's 1.69 mW at the clock pins. In BIST the shared enables turn the
error the other way. One ``A_BIST_MEN`` reaches all ten buffer macros, high in
83.3% of the window, and each macro is selected by its ``A_BIST_EN`` (8.3%),
which no condition names:

::

    u_delay_buffer.g_macro[0].u_sram.u_macro.A_BIST_EN   {4068.35 0.0833523}
    u_delay_buffer.g_macro[0].u_sram.u_macro.A_BIST_MEN  {40683.5 0.833198}

The analysis gives 16.40 mW at the clock pins where the counted accesses draw
3.42 mW. The key ``power.macro_mw`` adds a power to each instance of a macro,
and signoff/trk.toml now adds 0.503 mW to each 512x16 macro. For BIST a
negative value was tried on the routed database before the ECO, and the
command refused it:

::

    ERROR power        0 of 1 items passed, 191 s
            error run: power.macro_mw: RM_IHPSG13_1P_512x16_c2_bm_bist must be a macro of the layout, with a power above zero

So the BIST excess of 13.0 mW stands in signoff/pending with both figures, and
run D bounds the one case that sign-off's BIST figure does not cover, a store
macro at one access a cycle (7.07 mW).

3. Results
----------

The following table gives each run's figures and the worst current density at
1.25 times its power (bar 70%).

+---------------+------------------+------------------+------------------+------------------+
| Figure        | Run A            | Run B            | Run C            | Run D            |
+===============+==================+==================+==================+==================+
| Power (mW)    | 105.4            | 110.4            | 109.1            | 136.7            |
+---------------+------------------+------------------+------------------+------------------+
| Macros (mW)   | 1.79             | 6.82             | 16.48            | 44.08            |
+---------------+------------------+------------------+------------------+------------------+
| Drop VDD      | 0.43%            | 0.45%            | 0.46%            | 0.49%            |
+---------------+------------------+------------------+------------------+------------------+
| Drop VSS      | 0.42%            | 0.44%            | 0.42%            | 0.48%            |
+---------------+------------------+------------------+------------------+------------------+
| Worst density | 51.3% (VDD       | 51.7% (VDD       | 46.9% (VDD       | 61.4% (VSS       |
|               | Metal1 cell pin) | Metal1 cell pin) | Metal1 cell pin) | Metal1 grid)     |
+---------------+------------------+------------------+------------------+------------------+
| Via1 to Via4  | 3.6%             | 3.8%             | 3.8%             | 5.5%             |
+---------------+------------------+------------------+------------------+------------------+

Lines of run C, the BIST run, from the tool:

::

    PASS  power        5 of 5 items passed, 253 s
    PASS  ir           2 of 2 items passed, 376 s
            pass total: 109.1 mW on the run test=bist, mode bist, corner typ_1p20V_25C
            pass drop/VDD: 0.458 % (at most 1.6), 5.5 mV at hold10374 (32.356, 290.744)
            pass drop/VSS: 0.41792 % (at most 1.6), 5.02 mV at clkbuf_leaf_792_sample_clk_regs (1204.08, 256.65)
    VDD    Metal1     cell pin     39393    0.1219    0.2600   46.9%  0.26 um   (67.593, 283.332)
    VSS    Metal1     grid        247749    0.1744    0.4400   39.6%  0.44 um   (1483.820, 612.360)
    CURRENT DENSITY PASS

``make current_density_case`` on the folder of run B, with the changed script,
ended in ``CURRENT DENSITY CASES PASS``: each of its seven bad inputs made the
check fail.

4. Cut-layer limits
-------------------

The SG13G2 Layout Rules (Rev. 0.4) give no current limit and cite the SG13G2
Process Specification (Rev. 1.2) as their first reference document (section
1.3). Its section 2.15, Maximum Current Densities, gives the via limits in mA
per via: 0.4 for Via1 to Via4, 1.4 for TopVia1 and 10 for TopVia2, the LEF's
values. The check reads them per cut, as before, and its comment now cites the
document. Read per square micrometre, as LEF defines the keyword, a Via1 cut
of 0.19 × 0.19 µm would carry 0.014 mA, and the worst array of Via1 to Via4
(3.8% in run B) would reach 105% of it. No grid change is needed.

5. Not run or open
------------------

- The BIST figures with the macros counted (section 11.2 of the
  Specification) are derived from run C and the Liberty, not measured by the
  command, which takes only a macro power above zero.
- Run D is not part of ``make signoff``. Its configuration is a copy of
  signoff/trk_bist_power.toml with one line added.
- The case of a store macro under test takes the rest of the block at its
  average over the BIST run.
- The final database of commit 7d9a669 as built fails every sign-off check
  that reads its netlist. The driver buffers that flow/eco.tcl inserts come
  out named ``5_3_eco_drv_...`` and ``5_4_eco_drv_...``, so their names must
  begin with a letter; the script's own test ``string match eco_drv_*`` misses
  them as well.
- Only the power and ir checks ran on this database. The full sign-off and the
  other checks of ``make signoff`` were not run.
