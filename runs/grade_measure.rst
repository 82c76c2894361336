=================================================
Speed grade measured: release 1.2 at 833 ps (m13)
=================================================

Run m13 timed release 1.2's final design at the speed grade's period
before any change for the grade. The inputs were a rebuild of release 1.2
on a65af41 (run d13: ``make release-1.2-layouts``, 9 of 9 layouts equal
to their digests). The two extractions came from sign-off runs of their
own:

- ``signoff run signoff/salu_unit_func_eco.toml --only parasitics --out
  build/measure/unit_func`` (the unit after revision SUB_FLOOR)
- ``signoff run signoff/salu_ir_eco.toml -D variant=spare --only
  parasitics --out build/measure/top_eco`` (the top after its IR ECO)

Then ``make grade-measure`` (``scripts/path_classes.py``) timed the unit
alone and the top flat with its eight units. It used run-time copies of
``constraints/`` with ``core_period`` set to 833 and everything else as
release 1.2 has it: setup at SS and hold at FF, in func and bist. Every
endpoint whose worst slack was below 30 ps went into a class. Flat timing
(``scripts/flat_timing.py`` with the same copies) gave the skew and the
arrivals. The table below is an excerpt of the report,
``build/measure/unit_classes.txt``: the unit alone, func at SS (bist was
the same).

========================  =====  =====  ========  =====  ========  ====  ========  ======  ======  =======
Class                     Fail   Near   Worst ps  Cells  Logic ps  Rep.  Rep. ps   Wire    Launch  Capture
========================  =====  =====  ========  =====  ========  ====  ========  ======  ======  =======
stage 1                   41     23     -54.9     18     587.9     3     129.7     7.8     181.4   156.6
16x16 multiply            22     12     -46.4     19     609.2     5     109.3     4.9     181.7   157.4
result select             40     37     -38.2     25     726.4     0     0.0       4.0     182.3   154.3
========================  =====  =====  ========  =====  ========  ====  ========  ======  ======  =======

The launch and capture columns give the clock arrival in ps at the two
registers. Logic excludes the launching register's clock-to-output. The
next table is an excerpt of ``build/measure/flat_classes.txt``: the top
flat, func at SS. Its counts cover all eight units.

========================  =====  =====  ========  ==================================================
Class                     Fail   Near   Worst ps  Worst path
========================  =====  =====  ========  ==================================================
stage 1                   328    184    -54.9     unit 3 ``stage5_opb[1]`` to ``simple_q[19]``
16x16 multiply            176    96     -46.4     unit 3 ``stage5_opb[12]`` to ``product_high_q[22]``
result select             320    296    -38.2     unit 6 ``product_high_q[0]`` to ``result_data[51]``
header to decision        2      35     -10.6     ``g_header_stage[3].bundle[24]`` to
                                                  ``u_decision.hazard_qualify[11]``
deferred table            0      10     +18.3     ``expire_q[2]`` to ``age_errors_q[9]``
decision                  0      8      +21.8     unit 0 ``u_bist.busy_q`` to a table entry's
                                                  ``valid_q``
========================  =====  =====  ========  ==================================================

Hold at FF was met in every class. The worst was +6.4 ps on a scan link
into a spare flop, then +7.8 ps on the crossbar's scan links. No
crossbar, BIST, bank, fail-register or crossing path came within 30 ps of
failing at SS. The ``hz_match`` path alone (``build/measure/flat/func_slow_setup/through.rpt``:
unit 0 ``match_q[2]`` to a table entry's ``valid_q``) had +121.8 ps. Its
unit part was 98.7 ps, its top part 504.6 ps, and its launching clock came
72 ps after the capturing one.

Flat timing at 833 ps (``build/measure/flat_timing.txt``), an excerpt:

======  ======  ========  =========  ========  =========  =========
Mode    Corner  WNS ns    TNS ns     Hold ns   Core skew  Ring skew
======  ======  ========  =========  ========  =========  =========
func    slow    -0.0549   -18.5952   0.0223    0.0661     0.0206
bist    slow    -0.0549   -18.5952   0.0223    0.0661     0.0206
shift   slow    0.1525    0.0000     0.0223    0.0661     0.0206
func    fast    0.2478    0.0000     0.0064    0.0420     0.0190
bist    fast    0.2478    0.0000     0.0064    0.0420     0.0190
shift   fast    0.4846    0.0000     0.0064    0.0420     0.0190
======  ======  ========  =========  ========  =========  =========

Clock arrival at SS, midway between early and late: ``core_clk`` 302.3 to
368.4 ps and ``ring_clk`` 230.0 to 250.7 ps. At FF: ``core_clk`` 188.1 to
230.0 ps and ``ring_clk`` 138.2 to 157.2 ps. The timing budgets document,
section 5, draws the port budgets, the synthesis target and the crossing
bounds from these figures.

What was not measured: the shift mode's classes (its period is 10 ns);
the TT corner.
