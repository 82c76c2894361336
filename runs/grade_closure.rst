==========================================
Speed grade closure: release 1.3 at 833 ps
==========================================

This record covers how the speed grade (``make OUTLINE=fast``) reached its
833 ps period. The measurement before any change is in *Speed grade measured:
release 1.2 at 833 ps*. The budgets and the synthesis target are
in *Labuan-SALU timing budgets*, section 5. Each trial was judged at
placement and global route before it was routed (the flow's own reports,
``build/fast/*/reports``). Each was then routed and judged by sign-off.

1 Classes and causes
====================

Release 1.2 at 833 ps failed in three unit classes: stage 1 (-54.9 ps),
the 16x16 multiply (-46.4 ps) and the result select (-38.2 ps). One top
class failed too, header to decision (-10.6 ps). The failing paths were
logic, not wire: 18 to 25 cells, most of them SLVT already, under 8 ps of
wire. So threshold voltage, repeaters and placement had little left to
give. These paths had been synthesized for 943 ps, and synthesis had built
stage 1's compare as a ripple of 16 AO332 cells (trial g1 shows it). The
fix at the cause is the synthesis structure: the grade is synthesized for
its own period, with a margin for what layout adds.

2 Trials
========

=====  ====================================================  =========  ========  =========  =======  ======
Trial  Change                                                Synthesis  Clock     Route      Util.    SLVT
                                                             area um2   stage ps  (router)   (clock)  (all)
=====  ====================================================  =========  ========  =========  =======  ======
r1.2   release 1.2 (943 ps, for comparison)                  2984.1     +37.6     +35.0      54%      1.6%
g1     the grade's constraints at 833 ps; synthesis read     2950.5     -60.6     -56.6      56%      4.6%
       no clock (the shared files were outside the folders
       that synthesis may read, warnings SDC-002), so it
       built for area; the unit's outline followed from its
       area
g2     synthesis may read the shared constraints; its setup  3001.5     -1.9      -1.6       54%      3.5%
       uncertainty raised by 100 ps on ``core_clk``; the
       unit's outline fixed at the 1.2 base's
=====  ====================================================  =========  ========  =========  =======  ======

The clock, route, utilization and SLVT columns are the unit's, from the
flow's reports at 833 ps; r1.2's are at 943 ps. The SLVT column is
``scripts/count_cells.py`` on the routed netlist: the share of all cells,
fill and taps included. The targets table's share counts cells without
fill and taps, spares included (section 3). g1's worst routed path was
stage 1's ripple compare: ``stage5_old`` through 16 AO332 cells to
``simple_q``, all of them SLVT, launched 30 ps after capture. In g2 no
stage 1 path is among the router's five worst. The worst is the
``hz_match`` port at -1.6 ps by the router's estimate, launched 28 ps after
the mean clock arrival that its budget counts from. Sign-off (gu-2, func at
SS) gives the four ``hz_match`` ports +20.5 to +22.2 ps and the multiply
+33.9 ps; the next path in its report is a crossing into the BIST row
register at +119.8 ps.

The top was built twice on g2's unit. First it read the unit's views as
release 1.2 writes them (gt-1, gt-2). Then it read views that time each
gate input on its own, as the grade asks (gt-4, gt-5): the router's worst
went from +41.7 to +16.4 ps, and the top's VSS drop before the IR ECO from
12.26 mV (1.751%, gt-2) to 13.01 mV (1.859%, gt-5), at a clock leaf
buffer on the spine's west edge beside unit 4, 64 um from the nearest VSS
bump column.

3 Sign-off of the grade
=======================

==========================  ==================  ===============  ===============  ===============
Figure                      Release 1.2         Unit (gu-3)      Top before ECO   Top after ECO
                            (r12c-u, st-2,                       (gt-5)           (ge-2)
                            se-1)
==========================  ==================  ===============  ===============  ===============
verdict                     PASS                PASS             FAIL (ir)        PASS
period                      943 ps              833 ps           833 ps           833 ps
setup (worst, SS)           +54.4 ps (unit)     +20.5 ps         +22.7 ps         +21.7 ps
hold (worst, FF)            +7.0 ps (unit)      +9.5 ps          +8.4 ps          +8.4 ps
power                       16.34 mW (unit)     18.64 mW         179.54 mW        179.55 mW
drop VDD                    0.261% (unit),      0.206%           11.95 mV         8.49 mV
                            10.49 mV (top)                       (1.708%)         (1.213%)
drop VSS                    10.49 / 11.33 mV    0.438%           13.01 mV         7.82 mV
                            (top)                                (1.859%)         (1.117%)
==========================  ==================  ===============  ===============  ===============

Run gu-3 (``signoff run signoff/salu_unit_fast.toml --record``) passed
every check (SIGNOFF PASS, 28 checks): setup +20.5 ps, hold +9.5 ps,
18.64 mW with the macros at 10.87 mW (8 x 1.358 mW), utilization 54.29%,
equivalence with the synthesis of the patched copy, ``rtl`` and the bench
against the patched copy, and the goals (period at most 0.833 ns, setup
met in func and bist). Run gt-5 (``signoff/salu_fast.toml --record``)
failed only ``ir``: VSS 13.01 mV is 1.859% against the top's 1.8% share.
The 1.25 times sum stays within 3% before the ECO (targets table on gt-5:
VDD 2.392%, VSS 2.870%). Run ge-2 (``signoff/salu_ir_eco_fast.toml
--record``), the top after the grade's IR ECO (66 straps, frozen netlist,
placement and base layers), passed every check (SIGNOFF PASS, 31 checks):
setup +21.7 ps, hold +8.4 ps, 179.55 mW, drop VDD 8.49 mV and VSS 7.82 mV
against the goal of 8.95 mV. After the ECO (run fl-fe): flat timing PASS,
setup +22.1 ps, hold +8.4 ps, skew 81.4 ps at SS and 50.2 ps at FF;
targets table 14 of 14, 1.25 times sum VDD 1.773% and VSS 1.944%; the
ECO's targets (``make OUTLINE=fast eco-targets``) OPEN as in releases 1.1
and 1.2: both drops met (VDD 8.49 <= 8.96 mV, VSS 7.82 <= 9.76 mV), and
the hot-spot rule open on both nets with its reason.

Flat timing of the grade at 833 ps before the IR ECO (``make OUTLINE=fast
flat-timing`` on gu-3 and gt-5): PASS, setup +23.6 ps, hold +8.4 ps, skew
81.5 ps at SS and 50.2 ps at FF (release 1.2 at 833 ps: 66.1 and 42.0). The
targets table (``make OUTLINE=fast targets``): 14 of 14 met. SLVT share
(cells without fill and taps, spares included): unit 9.23% of 7,782,
top 6.13% of 35,473, overall 8.10%, all within the grade's 25% budget
(release 1.2: unit 3.73%, top 3.63%). Utilization 54.29%, channels
8.016 um.

The own checks on the grade's final netlists: scan flush of every chain,
four-state reset and BIST (``make OUTLINE=fast scan-sim reset-sim
bist-sim``, run gs-1), all PASS; the directed SUB_FLOOR, ``saturate`` and
``rewrite`` runs at gate level at 833 ps (``make OUTLINE=fast gate-runs``,
run gg-1), all PASS with the unit netlist in the top's patched RTL and
with both netlists.

The grade's hand-off (``make OUTLINE=fast eco-views handoff
handoff-unit-timing``, run ho-f) passed: stand-alone constraints of every
mode, 990 top and 218 unit pins in LEF and GDS, the top's views against
flat timing within 5.99 ps, and the unit's own views, written with each
gate input on its own, against the unit's flat timing within 1.08 ps
(tolerance 10 ps). Release 1.2's unit views, written with the layout
tool's default, missed that tolerance on seven input hold arcs (run uv-1).

The drop maps before and after the grade's IR ECO, on a 15 mV scale,
were written by ``make OUTLINE=fast ir-map IR_RUN=build/signoff/salu-fast
IR_PNG=doc/images/salu_ir_pre_eco_fast.png IR_SCALE_MV=15`` (gt-5) and the
same with ``salu-eco-fast`` (ge-2). Before the ECO, the VSS rise peaks in
the spine's west band beside units 3 and 4, the farthest place from the
VSS bump columns; VDD peaks at unit 3's node. After it, both nets are
under 8.5 mV everywhere.

.. image:: ../doc/images/salu_ir_pre_eco_fast.png
   :width: 420
   :alt: the grade's static drop before its IR ECO, VDD and VSS side by side

.. image:: ../doc/images/salu_ir_post_eco_fast.png
   :width: 420
   :alt: the grade's static drop after its IR ECO

4 Area against the budget
=========================

Against release 1.2's unit, at synthesis: 3001.5 - 2984.1 = +17.4 um2 of
the 57 um2 budget. After layout, utilization went from 53.88% to 54.29%,
+0.41 points, or +25 um2 of cell area of the 69 um2 budget. The top's
synthesized area is 3081.6 um2 against 3080.0 um2. The levers, cheapest
first:

- synthesis for the grade's period (g2): +17.4 um2 at synthesis, all of
  the gain. No RTL change was needed.
- threshold voltage: no separate lever. Synthesis and repair mix both Vt
  (unit 9.23%, top 6.13% by the targets table; 25% allowed).
- sizing, repeaters and placement: the flow's repair, as in release 1.2.

5 Run names
===========

Two commit messages of this work (875708d and the IR ECO's targets) call
runs gu-1, gu-2 and gt-2 by the names fu-1, fu-2 and ft-2. Release 1.2's
runs already had those names, so the records use the new ones.

6 Open
======

- The top before its IR ECO misses its VSS share on the views that time
  each input on its own (gt-5, 1.859%). The grid was not planned again.
  The IR ECO brings it to 1.117% (ge-2).
- The IR ECO's targets were set from gt-2 before its ECO. The ECO then ran
  on gt-5's report, a quarter off each net (VDD 8.96, VSS 9.76 mV). The
  goal kept gt-2's bound of 8.95 mV, which is 0.01 mV stricter.
- A check that every SLVT logic cell lies on a path below the setup
  margin is not built, and no cell is held to LVT for hold alone.
- No release run of the grade and no one-command release: see
  *Labuan-SALU runs* for what ran.
