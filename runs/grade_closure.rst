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
                                                             area um2   stage ps  (router)   (clock)  (unit)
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
flow's reports at 833 ps. r1.2's are at 943 ps. The SLVT share is
``scripts/count_cells.py`` on the routed netlist, with the 112 spares
(SLVT by design) included. g1's worst routed path was stage 1's ripple
compare: ``stage5_old`` through 16 AO332 cells to ``simple_q``, all of
them SLVT, launched 30 ps after capture. In g2 no stage 1 path is among the
router's five worst. The worst is the ``hz_match`` port at -1.6 ps by the
router's estimate, launched 28 ps after the mean clock arrival that its
budget counts from. Sign-off (gu-2, func at SS) gives the four ``hz_match``
ports +20.5 to +22.2 ps and the multiply +33.9 ps; the next path in its
report is a crossing into the BIST row register at +119.8 ps.

3 Sign-off of trial g2
======================

==========================  ==================  ==================  ==============
Figure                      Release 1.2 (r12c)  Grade, unit (gu-2)  Grade, top
                                                                    (gt-2)
==========================  ==================  ==================  ==============
period                      943 ps              833 ps              833 ps
setup (worst, SS)           +54.4 ps            +20.5 ps            +45.4 ps
hold (worst, FF)            +7.0 ps             +9.5 ps             +9.5 ps
power                       16.34 mW            18.64 mW            178.91 mW
macro power (unit)          9.60 mW             10.87 mW            --
utilization (unit)          53.88%              54.29%              --
drop, unit / top before     0.261%              0.438%              VDD 1.706%,
ECO                                                                 VSS 1.751%
==========================  ==================  ==================  ==============

Run gu-2 (``signoff run signoff/salu_unit_fast.toml``) passed every check
but ``record`` (no row yet). Run gt-2 (``signoff/salu_fast.toml``) passed
every check but ``record`` and ``levels``, which read gu-2's verdict. The
goals held in both: period at most 0.833 ns, setup met in func and bist.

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
  (3.5% SLVT in the unit, 4.3% at the top, spares included; 25% allowed).
- sizing, repeaters and placement: the flow's repair, as in release 1.2.

5 Run names
===========

Two commit messages of this work (875708d and the IR ECO's targets) call
runs gu-1, gu-2 and gt-2 by the names fu-1, fu-2 and ft-2. Release 1.2's
runs already had those names, so the records use the new ones.

6 Open
======

- A check that every SLVT logic cell lies on a path below the setup
  margin is not built, and no cell is held to LVT for hold alone.
- Flat timing of the grade at 833 ps, the targets table, gate-level runs
  on the grade's netlists, the hand-off and the one-command release are
  recorded in *Labuan-SALU runs* as far as they ran.
