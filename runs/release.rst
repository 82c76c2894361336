.. ============================================================================
.. release.rst  --  releases 1.2, 1.1 and 1.0, each from a clean build
.. ============================================================================

===========
Release 1.2
===========

Release 1.2 is the 1.2 base (``OUTLINE=spare``, the default since commit
0378a40: the compact outline with spare cells at both levels) with
revision SUB_FLOOR (*Labuan-SALU design specification*, section 10) made
on it as a metal-only ECO of the unit.

It was built from a clean checkout of commit 8c7ace7, with ``build/``
linked to an empty folder, by one command, ``RELEASE=1 make signoff``,
from 01:54 to 03:55 on 22 December 2026 (2 h 0 min), with no second
command and no step started by hand. That command built the 1.2 base unit
to GDS and ran its sign-off as a release run (r12c-u), wrote its views
from that run's extraction, built the top to GDS and ran its whole
sign-off before the IR ECO (r12c-t), ran the compact IR ECO script on the
base top's own drop report and the top's release run after it (r12c-e),
synthesized the patched sources, made the functional ECO on the base
unit's routed database and ran the revised unit's release run (r12c-fu),
put the revised unit's views and GDS into the top after its IR ECO and ran
that top's whole run (r12c-ft), ran the project's own checks on the final
netlists and ``make handoff`` from the final design, and, beside the 1.2
build in folders of their own, rebuilt releases 1.0's and 1.1's final
layouts and compared them with their digests. It printed ``28 passed, 2
open, 0 failed`` and exited with status 0.

Every figure that the records give for the five runs, the project's own
checks and the hand-off equals that of the earlier two-command build of
release 1.2 (runs r12-u to r12-ft, section 1.5) to the digits that the
records give; the earlier build's layouts are no longer at hand, so they
were not compared byte for byte.

Release 1.2's base layers are the 1.2 base's, not release 1.1's: the spare
cells change every layer of both levels. The revision itself changes only
wires and vias of the unit (44 nets routed again), so a later revision on
the 1.2 base can be made in metal.

1.1 Summary
===========

The table below gives each step with its result and time, as
``scripts/signoff.sh`` printed them, in the order in which they ended.
The two earlier releases' steps ran beside the 1.2 build.

===================  ======  ============================================================
Step                 Time    Result
===================  ======  ============================================================
unit-layout          30 s    PASS, the 1.2 base unit to GDS
release-1.0-layouts  201 s   PASS, release 1.0's layouts built again: 6 of 6 equal their
                             digests
unit-signoff         505 s   PASS, r12c-u, ``SIGNOFF PASS salu_unit-spare``, release run
unit-views           6 s     PASS, the base unit's views from r12c-u's extraction
top-layout           65 s    PASS, the base top to GDS and its bump feed points
release-1.1-layouts  1254 s  PASS, release 1.1's layouts built again (with the unit's
                             whole run and the top's extraction, power and drop): 6 of 6
                             equal their digests
top-signoff          1837 s  PASS, r12c-t, ``SIGNOFF PASS salu-spare``, whole run
eco-layout           21 s    PASS, the compact IR ECO script on r12c-t's drop report, its
                             GDS and picture
eco-signoff          1705 s  PASS, r12c-e, ``SIGNOFF PASS salu-eco-spare``, release run
eco-views            9 s     PASS, the top's views from r12c-e's extraction
func-layout          21 s    PASS, synthesis of the patched RTL, the functional ECO on
                             the base unit's routed database, its GDS
func-unit-signoff    478 s   PASS, r12c-fu, ``SIGNOFF PASS salu_unit-func``, release run
func-unit-views      6 s     PASS, the revised unit's views from r12c-fu's extraction
func-top-layout      10 s    PASS, the top after its IR ECO with the revised unit's GDS
func-top-signoff     1517 s  OPEN, r12c-ft, ``SIGNOFF OPEN salu-func``, whole run
                             (frozen: a fault of the command, pending)
func-top-unchanged   1 s     PASS, r12c-ft's DEF and netlist byte-equal to r12c-e's
                             (stands in for frozen)
func-top-views       9 s     PASS, the final top's views from r12c-ft's extraction
eco-targets          0 s     OPEN, drops met, hot-spot rule open on both nets
flat-timing          195 s   PASS, before the IR ECO, every mode at SS and FF
flat-timing-eco      197 s   PASS, after the IR ECO, every mode at SS and FF
targets              7 s     PASS, 14 of 14 met, before the IR ECO
targets-eco          7 s     PASS, 14 of 14 met, after the IR ECO
flat-timing-func     200 s   PASS, the final design, every mode at SS and FF
targets-func         7 s     PASS, 14 of 14 met, the final design
sub-floor-timing     15 s    PASS, stage 1 and scan links before and after the ECO
gate-runs            55 s    PASS, directed SUB_FLOOR, saturate and rewrite runs at gate
                             level
scan-sim             4 s     PASS, all 36 chains on the final netlists
reset-sim            3 s     PASS, RTL and final netlists of both levels
bist-sim             4 s     PASS, every unit on the final netlists
handoff              312 s   PASS, the final design's views: constraints and pins pass,
                             views within 2.61 ps (SS hold +0.44 ps) of flat timing
===================  ======  ============================================================

1.2 Figures
===========

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Figure
     - Value
     - Run
   * - die, unit and top
     - 6,139.0 um2; 87,787.9 um2, aspect 1.5
     - r12c-u, r12c-e
   * - unit utilization
     - 53.88% (spares included)
     - r12c-u
   * - base unit setup at SS, hold at FF
     - +54.4 ps, +7.0 ps
     - r12c-u
   * - revised unit setup, hold
     - +54.2 ps, +6.4 ps
     - r12c-fu
   * - top before the IR ECO
     - +100.6 ps, +2.1 ps
     - r12c-t
   * - top after the IR ECO
     - +99.4 ps, +2.8 ps
     - r12c-e
   * - top with the revised unit
     - +99.4 ps, +2.7 ps
     - r12c-ft
   * - flat setup, hold, final design
     - +55.1 ps, +6.4 ps
     - ``flat-timing-func``
   * - core clock skew
     - 66.1 ps at SS, 42.0 ps at FF
     - ``flat-timing-func``
   * - functional ECO
     - cells added, removed, moved, resized 0, 0, 0, 0; nets routed again 44 (at most 100)
     - r12c-fu
   * - power, steady state
     - 156.18 mW (estimate)
     - r12c-ft
   * - unit power
     - 16.35 mW (estimate)
     - r12c-fu
   * - drop, unit
     - VDD 1.83 mV (0.261%), VSS 1.45 mV (0.207%)
     - r12c-fu
   * - drop, top before the IR ECO
     - VDD 10.49 mV (1.499%), VSS 11.33 mV (1.619%)
     - r12c-t
   * - drop, top after the IR ECO
     - VDD 7.46 mV (1.065%), VSS 7.02 mV (1.003%)
     - r12c-e
   * - drop, top with the revised unit
     - VDD 7.46 mV (1.066%), VSS 7.02 mV (1.003%)
     - r12c-ft
   * - sum x 1.25, final design
     - VDD 1.659% / VSS 1.513%
     - ``targets-func``
   * - sum x 1.25 before the IR ECO
     - VDD 2.200% / VSS 2.282%
     - ``targets``
   * - views against flat timing
     - within 2.61 ps on every arc at SS and FF (SS hold +0.44 ps)
     - ``handoff``

1.3 Open, weak and not run
==========================

* ``salu-func`` (r12c-ft) reports OPEN, not PASS: its ``frozen`` check
  refuses a start equal to the final layout ("frozen.start is the final
  layout itself"), since the revision leaves the top's own layout whole.
  The same refusal came in r12-ft, in run frozen-retry after the sign-off
  command's notes changed, and again in r12c-ft. The row stands in
  ``signoff/pending`` as a fault of the command, and ``make
  func-top-unchanged`` stands in for it (the top's DEF and netlist that
  r12c-ft judged are byte-equal to r12c-e's). For the same reason the run
  is a whole run, not a release run: a release run allows nothing open.
  Every other check of r12c-ft passed.
* The IR ECO's hot-spot rule is open on both nets, as in release 1.1
  (``signoff/pending``, rows ``eco-targets-spare:hot-spot:VDD`` and
  ``VSS``): the drop targets are met, and the worst places stay at unit
  3's node (VDD) and in the spine's west band (VSS), set by the five-column
  bump grid.
* Hold is thinner than release 1.1's: the top +2.8 ps after its IR ECO
  (on ``scan_in`` ports into unit 7; release 1.1 +9.5 ps), the revised unit
  +6.4 ps on the new scan link into SUB_FLOOR's flop, flat +6.4 ps.
  All are positive.
* The netlist patch forces the decoded SUB select, not op bit 0 as the RTL
  patch does; ``equiv`` proves the function against the patched RTL's
  synthesis.
* The unit's handed-over timing views are written with the layout tool's
  default timing of gate inputs that share a net, since the top's layout
  reads them and releases 1.0 and 1.1 must stay byte-equal. Compared with
  the unit's flat timing alone (``make handoff-unit-timing``, run uv-1 on
  this build's hand-off set) they fail the 10 ps tolerance on seven
  ``ring_in_data`` input hold arcs at SS (bits 0 and 2 to 7, falling): the
  slow view asks 10.3 to 10.7 ps more hold on them than flat timing. Every
  other arc agrees within 5.03 ps at SS (setup, ``ring_in_valid``) and
  5.93 ps at FF (hold, ``ring_in_data[7]``), clock-to-output within 0.93
  ps. Written again with each gate input timed on its own (``make
  handoff-unit-timing-own-inputs``, run uv-2) they agree within 0.93 ps on
  every arc, but those views are a comparison only: they are not in the
  hand-off set, and neither target is a step of ``make handoff`` or ``make
  signoff``. The same check given the slow view as the fast one fails (run
  uv-3, 848 misses, the fast clock-to-output up to 168.79 ps off).
* DRC ran on the windows that the sign-off command drew. Power and drop
  rest on the register file's stated 1.2 mW and its typical-only timing
  view.

1.4 Excerpts
============

The verdict lines of the five runs, then some checks of r12c-fu and of
r12c-ft, as the sign-off command printed them in
``build/signoff/steps-spare/``; the last lines of the command's own output
follow (the ``frozen`` line of r12c-ft is cut after its first words).

.. code-block:: text

   SIGNOFF PASS salu_unit-spare: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS salu-spare: 31 passed; not applicable: frozen, antenna, faults
   SIGNOFF PASS salu-eco-spare: 32 passed; not applicable: antenna, faults
   SIGNOFF PASS salu_unit-func: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF OPEN salu-func (not signed off): 31 passed; open: frozen; not applicable: antenna, faults

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 42 s
   PASS  equiv        6 of 6 items passed, 145 s
   PASS  goals        7 of 7 items passed, 0 s

.. code-block:: text

   OPEN  frozen       0 of 1 items passed, 9 s
           error run: frozen.start is the final layout itself [open: tool: ...]
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        9 of 9 items passed, 0 s

.. code-block:: text

   == handoff: make handoff
   PASS handoff (312 s)
   hand-off views in build/spare/handoff

   open: func-top-signoff eco-targets
   28 passed, 2 open, 0 failed

1.5 Earlier builds
==================

Three earlier clean builds of release 1.2 are not the release; their
runs stay in *Labuan-SALU runs*.

* Commit 69b1d77, then 5314aab, runs r12-u, r12-t, r12-e, r12-fu and
  r12-ft: ``RELEASE=1 make signoff`` on a clean checkout of 69b1d77 built
  and signed off the base (r12-u and r12-e release runs, r12-t whole run)
  and rebuilt both earlier releases' layouts (6 of 6 equal each), then
  stopped at ``func-layout``: the synthesis of the patched sources took
  its file list from the patched copy when make read the Makefile, before
  the recipe had made the copy, so in a clean build it had no source
  files. The fault was fixed in commit 5314aab (the list now comes from
  ``rtl/``), and the same build, pulled to 5314aab, went on with
  ``RELEASE=1 SIGNOFF_FROM=func-layout make signoff`` (r12-fu release run
  PASS, r12-ft OPEN on the frozen row, own checks and hand-off PASS). The
  second command printed ``29 passed, 1 open, 0 failed``, counting the
  OPEN ``eco-targets`` step as passed, a fault of the summary fixed in
  commit ec16a65. Its final layouts were byte-identical to the development
  build's (runs su-3, st-2, se-1 and fu-1), which the development records
  describe (*Unit functional ECO (SUB_FLOOR)*, *Compact top IR ECO*,
  section 7). That build came from two commands, not one, which is why it
  was built again. Every figure that the records give for its runs, own
  checks and hand-off equals the one-command build's (section 1.2).
* Commit 7267f78: one ``RELEASE=1 make signoff`` on a clean checkout, which
  passed every step up to ``func-top-layout`` and was ended during
  ``func-top-signoff`` when its machine was replaced. Nothing of it is
  used.
* Commit 0378a40: stopped by hand after 20 minutes, during the top's
  sign-off run, to take in the fix of the top's timing views (commits
  3e783a0, 69b1d77). Nothing of it is used.

From 5314aab to 8c7ace7 the build changed in two places: the summary of
``make signoff`` counts a step whose last line says OPEN apart (ec16a65),
and the hand-off timing check can compare a block's own views alone, with
inputs of several clocks (8c7ace7; the top's check gave the same result
files as before on the development build's hand-off set, run ho-2). The
other changes are records, documents, pictures and the text of
``signoff/pending``.

===========
Release 1.1
===========

Release 1.1 is the compact outline (``OUTLINE=compact``, the default since
commit 67bb00d). It was built from a clean checkout of commit 67bb00d, with
``build/`` linked to an empty folder, by one command, ``RELEASE=1 make
signoff``, with no second command. It rebuilt the unit to GDS and ran its
whole sign-off as a release run, wrote the unit's views from that run's
extraction, built the top to GDS and ran its whole sign-off before the ECO,
ran the compact ECO on the routed top (which reads that run's drop report)
and its whole sign-off as a release run, wrote the top's views from that
run's extraction, and ran the project's own checks and ``make handoff``.
The runs are named r11-u, r11-t and r11-e.

The command ran from 08:05 to 10:20 and printed ``17 passed, 0 failed`` (exit 0). Every layout
of the build is byte-identical to the development build's (final DEFs of
the unit, the top and the top after its ECO), whose runs cu-1, ct-1 and
ce-1 are described in *Compact top IR ECO* and *Labuan-SALU floorplan*,
section 5.

2.1 Summary
===========

The table below gives each step with its result and time, as
``scripts/signoff.sh`` printed them.

===================  ======  ==========================================================
Step                 Time    Result
===================  ======  ==========================================================
unit-layout          68 s    unit to GDS
unit-signoff         895 s   r11-u, ``SIGNOFF PASS salu_unit-compact``, 29 checks,
                             release run
unit-views           7 s     the unit's views from r11-u's extraction
top-layout           107 s   top to GDS and its bump feed points
top-signoff          2700 s  r11-t, ``SIGNOFF PASS salu-compact``, 31 checks
eco-layout           33 s    the compact IR ECO, its GDS and picture
eco-signoff          2878 s  r11-e, ``SIGNOFF PASS salu-eco-compact``, 32 checks,
                             release run
eco-views            21 s    the top's views from r11-e's extraction
eco-targets          1 s     ``ECO-TARGETS OPEN: 2 open with their reasons, none else
                             missed`` (drop targets met, hot-spot rule open on both nets)
flat-timing          376 s   PASS, before the ECO
flat-timing-eco      440 s   PASS, after the ECO
targets              16 s    14 of 14 met, before the ECO
targets-eco          15 s    14 of 14 met, after the ECO
scan-sim             14 s    PASS, all 36 chains on the final netlists
reset-sim            10 s    PASS, RTL and final netlists of both levels
bist-sim             13 s    PASS, every unit on the final netlists
handoff              528 s   PASS: constraints of every mode load with no unconstrained
                             port; LEF and GDS pins agree (990 top, 218 unit); views
                             against flat timing within 10 ps, worst 8.64 ps (SS hold)
===================  ======  ==========================================================

2.2 Figures
===========

===============================  ==============================  ===================
Figure                           Value                           Run
===============================  ==============================  ===================
die, unit and top                6,139.0 um2; 87,787.9 um2,      r11-u, r11-e
                                 aspect 1.5
unit setup at SS, hold at FF     +57.3 ps, +9.4 ps               r11-u
top before the ECO               +102.4 ps, +9.5 ps              r11-t
top after the ECO                +101.8 ps, +9.5 ps              r11-e
flat setup, hold, after the ECO  +57.3 ps, +9.4 ps               ``flat-timing-eco``
core clock skew, SS and FF       79.8 ps, 58.2 ps (before the    ``flat-timing-eco``,
                                 ECO 80.2 ps, 58.1 ps)           ``flat-timing``
power, steady state              157.56 mW (estimate)            r11-e
unit power                       16.39 mW (estimate)             r11-u
drop, unit                       VDD 0.199%, VSS 0.206%          r11-u
drop, top before the ECO         VDD 1.505% (10.54 mV), VSS      r11-t
                                 1.608% (11.25 mV)
drop, top after the ECO          VDD 1.070% (7.49 mV, unit 3),   r11-e
                                 VSS 0.984% (6.89 mV, spine)
sum x 1.25 after the ECO         VDD 1.587%, VSS 1.488%          ``targets-eco``
sum x 1.25 before the ECO        VDD 2.131%, VSS 2.267%          ``targets``
===============================  ==============================  ===================

Flat setup after the ECO, +57.3 ps, is 3.5 ps under release 1.0's +60.8
ps. It is the compact unit's own worst register-to-register path (from a
``u_lane_low.product_low_q`` register to ``result_data``), the same in the
unit's run r11-u and unchanged by the ECO; the lanes stand west of the bank
row in the compact unit, and this path, not the bank read (+435 ps at
global route), sets it. Hold, +9.4 ps, is above release 1.0's +8.5 ps.

2.3 Open, weak and not run
==========================

* The compact ECO's hot-spot rule is open on both nets (``signoff/pending``,
  *Compact top IR ECO*, section 5): VDD's worst stays at unit 3's node and
  VSS's in the spine's west band, both drops far under their targets.
* DRC ran on the windows that the sign-off command drew: 36 of the unit's
  68 and 185 of the top's 925 in each top run.
* Power and drop rest on the register file's stated 1.2 mW and its
  typical-only timing view.
* The VSS-first bump plan was not measured, and a 132-row unit with its bank
  row below the north edge was not built.
* The saturate and rewrite runs were not run at gate level; the mutant
  survivors are release 1.0's.



2.4 Excerpts
============

The verdict lines of the three runs, and some of r11-e's checks, as the
sign-off command printed them in ``build/signoff/steps-compact/``; the
last lines of the command's own log follow.

.. code-block:: text

   SIGNOFF PASS salu_unit-compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS salu-compact: 31 passed; not applicable: frozen, antenna, faults
   SIGNOFF PASS salu-eco-compact: 32 passed; not applicable: antenna, faults
   PASS  frozen       22 of 22 items passed, 262 s
   PASS  ir           2 of 2 items passed, 905 s
   PASS  drc          3 of 3 items passed, 2872 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
           note: static, with ideal supplies: VDD at the 648 points of power.sources; VSS at the 432 points of power.sources

.. code-block:: text

   PASS bist-sim (13 s)
   PASS handoff (528 s)

   17 passed, 0 failed

===========
Release 1.0
===========

Release 1.0 was built from a clean checkout of commit 6e3c341, with
``build/`` linked to an empty folder, by one command, ``RELEASE=1 make
signoff``. It rebuilt the unit and the top to GDS, ran the IR ECO on the
routed top, and ran the whole sign-off of the unit and of the top after its
ECO as release runs (``signoff run --release``, which adds the release bars
to every check) and of the top before its ECO as a whole run, the unit's
beside the top's layout and the two top runs side by side. The project's
own checks and ``make handoff`` followed. The runs are named r-u, r-t and
r-e.

That first ``make handoff`` failed its timing comparison, as on the clean
build c1 before: the top's views were written from the router's
extraction. The fix (commit 3561c09) writes them from the sign-off
extraction after the sign-off run. In the same build, at commit 08fd429,
whose only change to the build since 6e3c341 is that fix (the rest are
documents and records), ``make eco-views handoff`` then rewrote the top's three views (the only
stage whose inputs changed) and passed every hand-off check. The sign-off
runs read no view of the top, so they stand for that commit too. Later
commits change documents and records only.

The layouts are byte-identical to those of the clean build c1 (commit
b5882af): the final DEF of the unit, of the top and of the top after its
ECO compare equal.

1 Summary
=========

The table below gives each step of the release build with its result and
time, as ``scripts/signoff.sh`` printed them. The command ran from 00:11 to
02:08, the unit's run beside the top's layout and the two top runs side by
side, and the hand-off step again took 12 minutes with the new views.

===================  ======  ==========================================================
Step                 Time    Result
===================  ======  ==========================================================
unit-layout          145 s   unit to GDS and its views
unit-signoff         689 s   r-u, ``SIGNOFF PASS salu_unit``, release run
top-layout           133 s   top to GDS and its bump feed points
eco-layout           81 s    the IR ECO, its GDS, picture and views
top-signoff          4872 s  r-t, ``SIGNOFF PASS salu``, 31 checks
eco-signoff          4803 s  r-e, ``SIGNOFF PASS salu-eco``, 32 checks, release run
eco-targets          0 s     ``ECO-TARGETS PASS: 0 missed``
flat-timing          393 s   PASS, before the ECO
flat-timing-eco      356 s   PASS, after the ECO
targets              17 s    14 of 14 met, before the ECO
targets-eco          15 s    14 of 14 met, after the ECO
scan-sim             10 s    PASS, all 36 chains on the final netlists
reset-sim            5 s     PASS, RTL and final netlists of both levels
bist-sim             9 s     PASS, every unit on the final netlists
handoff              522 s   FAIL at 6e3c341: 39 view arcs past 10 ps, worst 24.30 ps;
                             PASS at 08fd429 after ``make eco-views``, worst 8.31 ps
===================  ======  ==========================================================

The main figures of the release are these, each from its run.

===============================  ==========================  ===================
Figure                           Value                       Run
===============================  ==========================  ===================
unit setup at SS, hold at FF     +52.9 ps, +10.5 ps          r-u
top after the ECO, setup, hold   +66.1 ps, +8.5 ps           r-e
flat setup, hold, after the ECO  +60.8 ps, +8.5 ps           ``flat-timing-eco``
core clock skew, SS and FF       83.8 ps, 51.9 ps            ``flat-timing-eco``
power, steady state              159.77 mW (estimate)        r-e
unit power                       16.52 mW (estimate)         r-u
drop, top after the ECO          VDD 0.900%, VSS 0.885%      r-e
drop, unit                       VDD 0.214%, VSS 0.220%      r-u
drop, top before the ECO         VDD 1.404%, VSS 1.241%      r-t
sum x 1.25 after the ECO         VDD 1.394%, VSS 1.381%      ``targets-eco``
worst drop after the ECO         6.30 mV unit 2, 6.19 mV     r-e
                                 unit 1
die, unit and top                6,139.9 um2; 114,661.8 um2  r-u, r-e
===============================  ==========================  ===================

2 Sign-off runs
===============

The unit, a release run (r-u) printed this summary, notes and figures left out.

.. code-block:: text

   signoff 1.6d: salu_unit (block, asap7); logs in /var/cache/salu-rel/signoff/salu_unit
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 45 s
   PASS  structure    7 of 7 items passed, 46 s
   PASS  design       14 of 14 items passed, 56 s
   PASS  equiv        6 of 6 items passed, 57 s
   PASS  grid         7 of 7 items passed, 67 s
   PASS  placement    4 of 4 items passed, 70 s
   PASS  crossings    8 of 8 items passed, 86 s
   PASS  macros       7 of 7 items passed, 88 s
   PASS  lvs          7 of 7 items passed, 100 s
   PASS  parasitics   3 of 3 items passed, 123 s
   PASS  electrical   19 of 19 items passed, 123 s
   PASS  corners      14 of 14 items passed, 123 s
   PASS  slack        54 of 54 items passed, 123 s
   PASS  clocks       24 of 24 items passed, 350 s
   PASS  constrained  26 of 26 items passed, 350 s
   PASS  exceptions   3 of 3 items passed, 350 s
   PASS  sdc          33 of 33 items passed, 350 s
   PASS  bench        15 of 15 items passed, 361 s
   PASS  routing      6 of 6 items passed, 427 s
   PASS  coverage     3 of 3 items passed, 428 s
   PASS  power        4 of 4 items passed, 470 s
   PASS  rtl          7 of 7 items passed, 509 s
   PASS  ir           2 of 2 items passed, 528 s
   PASS  gatesim      22 of 22 items passed, 554 s
   PASS  drc          3 of 3 items passed, 573 s
   PASS  mutants      2 of 2 items passed, 686 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS salu_unit: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top before its ECO, a whole run (r-t) printed this summary, notes and figures left out.

.. code-block:: text

   signoff 1.6d: salu (block, asap7); logs in /var/cache/salu-rel/signoff/salu
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      1 of 1 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 63 s
   PASS  structure    6 of 6 items passed, 67 s
   PASS  design       14 of 14 items passed, 80 s
   PASS  equiv        6 of 6 items passed, 141 s
   PASS  grid         7 of 7 items passed, 570 s
   PASS  placement    4 of 4 items passed, 588 s
   PASS  crossings    9 of 9 items passed, 642 s
   PASS  macros       7 of 7 items passed, 763 s
   PASS  bench        16 of 16 items passed, 787 s
   PASS  lvs          7 of 7 items passed, 898 s
   PASS  electrical   19 of 19 items passed, 945 s
   PASS  parasitics   3 of 3 items passed, 949 s
   PASS  corners      14 of 14 items passed, 951 s
   PASS  slack        63 of 63 items passed, 952 s
   PASS  power        4 of 4 items passed, 965 s
   PASS  ir           2 of 2 items passed, 1672 s
   PASS  rtl          7 of 7 items passed, 1760 s
   PASS  coverage     3 of 3 items passed, 1824 s
   PASS  exceptions   3 of 3 items passed, 2227 s
   PASS  clocks       24 of 24 items passed, 2227 s
   PASS  constrained  26 of 26 items passed, 2227 s
   PASS  sdc          33 of 33 items passed, 2230 s
   PASS  routing      6 of 6 items passed, 2321 s
   PASS  gatesim      24 of 24 items passed, 2399 s
   PASS  mutants      2 of 2 items passed, 3842 s
   PASS  drc          3 of 3 items passed, 4866 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        7 of 7 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS salu: 31 passed; not applicable: frozen, antenna, faults

The top after its ECO, a release run (r-e) printed this summary, notes and figures left out.

.. code-block:: text

   signoff 1.6d: salu-eco (block, asap7); logs in /var/cache/salu-rel/signoff/salu-eco
   PASS  lock         1 of 1 items passed, 0 s
   PASS  rebuilt      1 of 1 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 80 s
   PASS  structure    6 of 6 items passed, 91 s
   PASS  design       14 of 14 items passed, 122 s
   PASS  frozen       22 of 22 items passed, 329 s
   PASS  equiv        6 of 6 items passed, 548 s
   PASS  crossings    9 of 9 items passed, 576 s
   PASS  placement    4 of 4 items passed, 599 s
   PASS  grid         7 of 7 items passed, 622 s
   PASS  parasitics   3 of 3 items passed, 836 s
   PASS  electrical   19 of 19 items passed, 837 s
   PASS  corners      14 of 14 items passed, 844 s
   PASS  slack        63 of 63 items passed, 845 s
   PASS  bench        16 of 16 items passed, 898 s
   PASS  power        4 of 4 items passed, 974 s
   PASS  lvs          7 of 7 items passed, 1065 s
   PASS  rtl          7 of 7 items passed, 1248 s
   PASS  coverage     3 of 3 items passed, 1343 s
   PASS  ir           2 of 2 items passed, 1602 s
   PASS  macros       7 of 7 items passed, 1822 s
   PASS  exceptions   3 of 3 items passed, 1984 s
   PASS  constrained  26 of 26 items passed, 1986 s
   PASS  clocks       24 of 24 items passed, 1986 s
   PASS  sdc          33 of 33 items passed, 1988 s
   PASS  routing      6 of 6 items passed, 2348 s
   PASS  gatesim      24 of 24 items passed, 2353 s
   PASS  mutants      2 of 2 items passed, 3888 s
   PASS  drc          3 of 3 items passed, 4796 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        8 of 8 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS salu-eco: 32 passed; not applicable: antenna, faults

The DRC deck found markers only in rules that stock blocks break too,
which the command does not judge. The ECO added 25,234 of them, all in
V7.M8.AUX.2, the rule that every V7 array of the existing grid breaks as
well (75,212 before the ECO, 100,446 after, in the same 236 windows).
Every other rule's count is the same before and after.

3 Own checks
============

``make eco-targets`` printed these lines.

.. code-block:: text

   VDD worst drop 6.30 mV <= 7.37 mV (before 9.83 mV) met
   VDD worst place g_unit[2].u_unit (199.368, 285.933) outside the hot spots before the ECO met
   VSS worst drop 6.19 mV <= 6.51 mV (before 8.68 mV) met
   VSS worst place g_unit[1].u_unit (199.368, 334.719) outside the hot spots before the ECO met
   ECO-TARGETS PASS: 0 missed

``make flat-timing-eco`` read both levels' final netlists with the
extraction of r-u and r-e.

.. code-block:: text

   mode   corner    WNS ns     TNS ns   hold ns  core skew  ring skew  unit WNS unit hold
   func   slow      0.0608     0.0000    0.0201     0.0838     0.0235    0.0608    0.0324
   shift  slow      0.1537     0.0000    0.0201     0.0838     0.0235    0.1537    0.0324
   bist   slow      0.0608     0.0000    0.0201     0.0838     0.0235    0.0608    0.0324
   func   fast      0.3025     0.0000    0.0085     0.0519     0.0214    0.3035    0.0105
   shift  fast      0.5022     0.0000    0.0085     0.0519     0.0214    0.5022    0.0105
   bist   fast      0.3025     0.0000    0.0085     0.0519     0.0214    0.3035    0.0105
   clock skew 0.0838 ns (limit 0.100), worst setup 0.0608 ns, worst hold 0.0085 ns
   verdict: PASS

The hand-off checks, run at commit 08fd429 in the same build, printed
these lines.

.. code-block:: text

   constraints: PASS
   constraints: PASS
   constraints: PASS
   pins: 990 signal pins in the LEF, 990 labelled in the GDS, 83163 supply rectangles of VDD, VSS
   pins: PASS
   pins: 218 signal pins in the LEF, 218 labelled in the GDS, 54 supply rectangles of VDD, VSS
   pins: PASS
   slow setup  752 arcs, worst   +5.26 ps (ring_in_data[5] rise: view 88.33, flat 83.07)
   slow hold   750 arcs, worst   +8.31 ps (ring_in_data[1] fall: view 126.73, flat 118.42)
   slow late  1218 arcs, worst   +3.22 ps (scan_out[13] fall: view 779.76, flat 776.54)
   slow early 1218 arcs, worst   -2.26 ps (res_valid rise: view 467.76, flat 470.03)
   fast setup  752 arcs, worst   +3.01 ps (ring_in_data[1] rise: view 43.60, flat 40.59)
   fast hold   750 arcs, worst   +4.69 ps (ring_in_data[1] fall: view 86.88, flat 82.19)
   fast late  1218 arcs, worst   +1.59 ps (scan_out[6] fall: view 445.57, flat 443.98)
   fast early 1218 arcs, worst   -1.08 ps (res_valid rise: view 273.73, flat 274.81)
   timing: PASS (tolerance 10 ps)

4 What was not checked
======================

The DRC deck ran on the windows that the sign-off command draws, not on
the whole die: 36 of the unit's 75 windows of 10 um in r-u, and 236 of the
top's 1,176 in r-t and in r-e. A second draw on the top after its ECO,
run drc-s2 (``signoff run signoff/salu_ir_eco.toml --only drc --seed 2``
on the release build), read another 236 windows and passed too, with
markers only in the rules that stock blocks break. How far the two draws
overlap was not counted. The rest of each die was not read by the deck. Static drop was solved at the typical corner with ideal sources at
the bump feed points, and dynamic drop and current density were not
analysed. Every power and drop figure rests on the register file's stated
1.2 mW, and every timing figure through a bank on its typical-only view
with a 10% derate, so those figures are estimates. Gate-level runs of the
second bench (``saturate``, ``rewrite``) were not made.
