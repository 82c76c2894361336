.. ============================================================================
.. design_review.rst  --  faults found in the plan and their fixes
.. ============================================================================

=======================
Labuan-SALU plan review
=======================

The plan was reviewed against the requirements before any design work, by
working concrete cases through it. A second reading of the plan added the
cases R2-1 to R2-5. Each finding is listed below with its failing case,
severity and fix, and with the test or run that covers it on the frozen
design.

1 Runs
======

The RTL was frozen at d7aeb0a for releases 1.0 to 1.2. Its changes since
are the core reset mend (commit 66a34cc) and the ring node's guard against
register accesses in a ring reset (commit e8136d4), which row DR-05 covers.
Every cover in section 2 comes from the clean build c1, a fresh checkout of
b5882af built by ``make signoff``, unless the row says otherwise. The runs of that build
are listed below.

==========  ==============================================  ====================================
Run         Command                                         Result
==========  ==============================================  ====================================
c1-u        ``signoff run signoff/salu_unit.toml``          ``SIGNOFF PASS``
c1-t        ``signoff run signoff/salu.toml``               30 checks passed, ``record`` failed
                                                            on the ``die_aspect`` figure missing
                                                            from the record (since recorded)
c1-e        ``signoff run signoff/salu_ir_eco.toml``, the   ``SIGNOFF PASS``, 31 checks
            top after its IR ECO
own checks  ``make flat-timing``, ``make targets``,         all passed
            ``make scan-sim``, ``make reset-sim``,
            ``make bist-sim``
==========  ==============================================  ====================================

A bench run is named as the sign-off command names it, by its ``+test=``
and ``+seed=`` values, here without its ``regfile_fault`` list. Protocol
cases are named by their file in ``tests/cases`` and run inside
``test=protocol``. A bench run given as passed in c1-t passed there on the
RTL in the ``bench`` check and on the synthesized and final netlists in the
``gatesim`` check, each netlist at zero delay from four start states
(seed1, seed2, seed3 and all ones). Every run except ``test=protocol``
passed in the same two checks of c1-u, where the unit's netlists stand in
all eight places. The unit's own bench (``tb/salu_unit_tb.sv``, ``+seed=1``)
passed in c1-u on the RTL only, in its ``coverage`` and ``mutants`` checks.

The protocol models (``make model``, *Protocol model check*) check the
protocol, not the RTL, and are named only beside a run on the design. Of
the project's own checks named below, the reset check, the BIST check and
the targets table were each seen to fail on a bad input (*Checks on bad
inputs*). The spine limits and the bump column rule were not.

2 Findings
==========

The table below gives every finding.

.. list-table::
   :header-rows: 1
   :widths: 6 22 7 22 43

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-01
     - Replay A (ts 100) on key K is one header behind new packet B (ts 200,
       K). B is deferred by A's entry, but A's hazard compare counts B's
       issued read, so both are deferred on every lap.
     - serious
     - The unit reports one match bit for each update ahead, and the top
       ignores matches on younger packets that it deferred.
     - ``test=order`` in c1-t and c1-u, with a replay two headers behind a
       younger deferred new packet. ``protocol_replay_behind_younger`` in
       c1-t, with an older replay one header behind a younger replay for
       8 laps. The unit's own bench checked ``hz_match`` 3,001 times in
       c1-u. The pipeline model fails with the fix removed
       (``pipeline_no_older_filter``). Cover is partial, because the row's own case (one
       header behind a new packet) is not a directed test.
   * - DR-02
     - Age counted from the newest new packet's timestamp stops under
       ``dec_stall``, so a lost replay holds its entry for ever.
     - serious
     - Entries age on core cycles, every cycle, restarting at each return.
     - ``test=ageout`` in c1-t and c1-u, in which seven lost replays age
       out while the stage stalls and one while it is held.
       ``protocol_age_restart`` in c1-t. The table model ages entries the
       same way.
   * - DR-03
     - A new packet with the same timestamp as deferred packet P takes P's
       entry as its own, frees it and lets a later packet overtake P.
     - serious
     - ``hdr_replay`` marks replays, the own entry matches timestamp and tag,
       equal timestamps order by allocation, new packets rank last.
     - ``test=order`` in c1-t and c1-u, with four packets of one timestamp
       and a new packet that reuses a lost entry's timestamp and tag.
       ``protocol_equal_stamp_new`` in c1-t. The table model fails with
       the fix removed (``table_stamp_only``).
   * - DR-04
     - Per-key entries: a flow on all eight units fills the table in two
       packets, and the overflow fence reorders packets on one key.
     - serious
     - One entry a deferred packet, a stall reserve that covers every packet
       still able to arrive, no fence; a disobeying sender is counted.
     - ``test=pressure,seed=3`` in c1-t and c1-u, where an obedient sender
       takes the table below 10 free without overflow.
       ``test=disobey,seed=4`` in c1-t and c1-u, where the overflow is
       counted in ``ORDER_ERRORS``. ``protocol_stall_margin`` in c1-t,
       where the table fills exactly.
   * - DR-05
     - A ring write to a unit's instruction word during a core reset is lost
       or lands after release, racing the first header.
     - serious
     - Each node's core side alone decides. It answers every request, also
       in reset, and refuses without an access each one that reaches it in
       reset or in the 12 core cycles after. Only the ring reset clears the
       handshake and the held response, and the ring side always waits for
       the answer (commit 66a34cc, *Core reset mend*). The core side makes
       no register access from the core edge at which it sees the ring
       reset, a ring edge before the ring reset clears the frame fields
       (commit e8136d4, *Ring reset mend*).
     - ``test=ring_core_reset`` in ra-u and ra-t, which sweeps core resets
       of 4 to 8 edges over the ring phase around writes and reads at node
       0 and node 8 and checks status, data and the register after the
       reset, and which fails on the RTL before the core reset mend (run
       cr-0). ``test=core_reset,seed=5`` in ra-u and ra-t, whose frames
       around the reset are judged on their data. ``test=ring_reset,seed=6``
       in c1-t and c1-u, in which the frame after a cut write is done.
       ``test=ring_reset_access`` in ra-u and ra-t, which sweeps ring
       resets over write frames at node 0 and node 2 with an access check
       bound into every ring node, and which fails on the RTL before the
       ring reset guard (run ra-0). The ``crossings`` check of ra-u and
       ra-t found every crossing listed, with the reset and the handshake
       through synchronizers. The second bench's runs count in the
       ``coverage`` and ``mutants`` checks only.
   * - DR-06
     - A BIST start in mid-traffic takes the bank ports from live updates.
     - serious
     - BIST starts only while the unit is idle; the specification states that
       BIST clears the pairs.
     - ``test=bist,seed=7`` in c1-t and c1-u, with a start refused while
       ``HOLD`` is clear and every pair read as zero after BIST.
       ``test=registers`` in c1-t and c1-u, with starts refused on units
       that are not idle and done on the others. ``make bist-sim`` on the
       final netlists, with all 1,024 pairs of every unit zero.
   * - DR-07
     - The macro's Liberty carries placeholder clock energies, about 5.6
       times the stated 1.2 mW a macro.
     - serious
     - A run-time Liberty copy with internal and leakage power at zero.
     - The ``power`` check of c1-u read the copy that the clean build wrote
       (``power/instances.tsv`` gives every register file zero internal
       and leakage power) and counted each at 1.2 mW, 9.60 mW for eight.
       The ``power`` check of c1-t (159.75 mW) takes the units from c1-u.
   * - DR-08
     - The outline closed only for 8 units; 7 left a 6 um spine.
     - serious
     - The unit height is derived from N and the unit area so that the spine
       is at least 30 um.
     - The top's floorplan stage in the clean build, which stops under
       30 um, gave 122.352 um. ``make targets`` measured 122.256 um on the
       final top. ``scripts/check_floorplan.py`` holds the same rule but
       did not run in the clean build. Cover is partial, because only
       N = 8 was built and the row's case, N = 7, rests on the derivation
       in *Labuan-SALU floorplan*, section 1.2.
   * - DR-09
     - Checkerboard bumps: a 16 um pad covers straps of both nets.
     - serious
     - Bumps in single-net columns, VDD and VSS columns alternating.
     - ``scripts/bump_sources.py`` in the clean build placed 27 VDD and 27
       VSS bumps in alternating single-net columns, and it stops on a
       mixed column or a broken alternation. The ``rebuilt`` check of c1-t
       found the committed feed points equal to the build's, and its
       ``ir`` check passed on them (VDD 1.404%, VSS 1.241%, at most 1.8%).
       The ``ir`` check of c1-e passed on the same feed points after the
       ECO (VDD 0.900%, VSS 0.885%).
       The column rule has not been run on a bad input.
   * - DR-10
     - M1 rails and M6 straps both run east-west, so logic rows away from
       the macros had no path to the unit's supply pins.
     - serious
     - M5 straps across the whole unit.
     - The ``grid`` check of c1-u found no supply pin or shape cut off, and
       its ``ir`` check gave VDD 0.214% and VSS 0.220% (at most 0.6%).
       ``make targets`` gave VDD 2.023% and VSS 1.826% for both levels at
       1.25 times the power (at most 3%).
   * - DR-11
     - The planned 24,000 cells a unit is far above the logic's count.
     - serious
     - The first synthesis counts; ``NUM_UNITS`` stays 8 and the plan takes
       the measured size.
     - The ``size`` check of c1-u (5,609 cells, buffers and ties aside, of
       5,615 synthesized) and that of c1-t (19,226 of 19,232). The first
       counts are synth-1 and synth-2 in *Labuan-SALU runs*.
   * - DR-12
     - Die figures inconsistent (401.6 um of units in a 400 um die).
     - minor
     - The outline is stated from the formula.
     - The ``goals`` check of c1-t, with a die area of 114,661.8 um2 (at
       most 114,662) and an aspect of 1.5 (1.499 to 1.501) from a
       276.48 x 414.72 um outline. The formula is in *Labuan-SALU
       floorplan*, section 1.
   * - DR-13
     - Header to decision counted inclusively reads 6, the limit itself.
     - minor
     - Latency counts edges from the header sample to the decision launch (5).
     - Every bench run checks each decision at 5 edges after its header.
       The figure ``decision_latency_cycles`` is 5 in c1-t, and the goal
       ``bench_max_decision_latency_cycles`` passed there (at most 6).
   * - DR-14
     - An instruction rewrite mid-traffic mixed old and new words; a fold
       change orphaned entries.
     - minor
     - The word is captured once a packet; only unused words are rewritten;
       ``FOLD`` changes only while the unit is idle.
     - ``test=registers`` in c1-t and c1-u, with ``FOLD`` writes refused on
       units that are not idle and done on idle ones, then a ``FOLD`` = 1
       sweep of all 1,024 keys on every unit. Cover is partial, because
       the word under a rewrite ran only after b5882af: the ``rewrite`` run
       of the top's second bench passed in run fn-t (commit 86051b5), with
       the RTL unchanged, and in no whole run of c1. Rewriting only unused
       words is a rule for the control plane.
   * - DR-15
     - A synchronous reset never reaches flops behind a closed clock gate.
     - minor
     - Every gate enable is forced on during its domain's reset.
     - ``make reset-sim``, in which every control output of the unit and
       the top, on the RTL and the final netlists, starts unknown and is
       known after power-up and after a core reset, a ring reset and
       both. ``test=core_reset,seed=5`` and ``test=ring_reset,seed=6`` in
       c1-t and c1-u.
   * - DR-16
     - Reset assertion called asynchronous.
     - minor
     - The specification gives the edge counts at each level.
     - ``test=core_reset,seed=5`` in c1-t and c1-u checks the top's counts
       at its pins (outputs quiet from the 2nd edge, the header at the 3rd
       edge after release dropped and the one at the 4th decided).
       ``test=ring_reset,seed=6`` in c1-t and c1-u checks the ring's
       (``ring_out_valid`` low from the 3rd edge, the first byte at the 4th
       edge after release served). Cover is partial, because the units'
       core reset at the 3rd edge is not seen at the top's pins and no test
       checks it at the unit's ports.
   * - R2-1
     - ``dec_stall`` at fewer than 8 free: an obedient sender can bring 9
       new packets after the allocating decision, so the table overflows.
     - serious
     - Stall at fewer than 10 free; the last permitted header is defined from
       ``dec_stall`` at the pins (S + 2).
     - ``protocol_stall_margin`` in c1-t, with ``dec_stall`` high one cycle
       after decision D's beat, exactly 9 new headers decided after D and
       ``ORDER_ERRORS`` at 0. ``test=pressure,seed=3`` in c1-t and c1-u,
       whose sender takes the longest reaction allowed. Every bench run
       checks ``dec_stall`` against the free entries. The pipeline model
       fails with a lower threshold or a slower reaction
       (``pipeline_margin_low``, ``pipeline_slow_reaction``).
   * - R2-2
     - A stopped new packet blocks the replays behind it that must empty
       the table.
     - serious
     - The match stage keeps stopped new packets in a side buffer so replays
       pass; stated as an obligation of the match stage.
     - ``protocol_replay_bypass`` in c1-t, in which 7 replays passed the
       stopped tag 9 and ``AGE_ERRORS`` stayed 0. The side buffer is the
       bench's stand-in for the match stage, so the runs show that the
       block empties its table when the obligation is kept, not a match
       stage that keeps it. The table model fails without the buffer
       (``table_no_bypass``).
   * - R2-3
     - Age from allocation frees entries of live packets; a replay without
       an entry had no defined outcome.
     - serious
     - Age restarts at each return; an entry-less replay is a new packet.
     - ``protocol_age_restart`` (two timely laps outlast ``MAX_AGE``) and
       ``protocol_entryless_replay`` (the late replay commits as a new
       packet, ``AGE_ERRORS`` at 1) in c1-t. ``test=ageout`` in c1-t and
       c1-u, in which a replay delayed past ``MAX_AGE`` returns as a new
       packet.
   * - R2-4
     - Hold cleared during BIST lets traffic into the unit; the unit could
       not tell whether the stage was idle.
     - serious
     - ``ctl_idle`` into the unit and ``ctl_bist_busy`` out; ``dec_stall``
       stays high while any BIST runs, and headers enabling a busy unit are
       deferred on it.
     - ``test=bist,seed=7`` in c1-t and c1-u, in which ``HOLD`` is cleared
       during unit 0's BIST, ``dec_stall`` stays high and the header that
       enables unit 0 is deferred on it. ``test=registers`` in c1-t and
       c1-u, with starts refused on units that are not idle.
       ``make bist-sim`` on the final netlists (busy for at most 786
       cycles). Cover is partial, because the fall of ``ctl_bist_busy``
       at least 8 cycles after BIST's last bank access is not seen at the
       ports and has no test (*Mutant survivors*, section 2.5).
   * - R2-5
     - The plan did not say whether configuration survives a core reset.
     - serious
     - A core reset returns every configuration register to its reset value
       and sets ``HOLD``.
     - ``test=core_reset,seed=5`` in c1-t and c1-u, which reads every
       register of the top and of the eight units back at its reset value
       after the reset and checks that ``dec_stall`` stays high until
       ``HOLD`` is cleared.

Cover is partial for DR-01, DR-08, DR-14, DR-16 and R2-4, as their rows
state. R2-2 is covered as far as the block's part of the obligation goes,
and the bump column rule of DR-09 has not been seen to fail.

3 Findings of the model check
=============================

The protocol model check added two rules to the interface specification:
timestamps in flight must lie within 2^31 - 1 of each other
(``protocol_stamp_span``), and an entry-less replay after an age-out can
meet a full table even with an obedient sender
(``protocol_late_replay_overflow``). Both are described in *Protocol model
check*, and both cases passed in ``test=protocol`` in c1-t.

4 Compact outline (release 1.1)
===============================

The compact-outline rows of the plan's review, C-01 to C-04, each with the
test or run that covers it on the compact outline. The runs are named in
*Labuan-SALU runs*: cu-1 (the compact unit's whole run), ct-1 (the compact
top's whole run before its ECO), ce-1 (the compact top's whole run after
its ECO). The release 1.1 build repeated them on byte-identical layouts as
r11-u, r11-t and r11-e, each ``SIGNOFF PASS`` (*Release 1.1*).

.. list-table::
   :header-rows: 1
   :widths: 6 22 7 22 43

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C-01
     - At 140 rows the formula's die, 246.93 x 370.40 um (91,500 um2), is
       quoted before the flow's rounding, which makes it 248.40 x 372.60 um
       (92,554 um2), over the 91,700 um2 target.
     - serious
     - Every die size is quoted after rounding, and the target holds after
       it.
     - The floorplan check's rule "top die after rounding" (``make ci``,
       both outlines): compact 241.92 x 362.88 um = 87,788 um2 against
       91,700 um2, release 1.0 114,662 um2 against 114,662 um2; seen to
       fail with ten units (``make check-faults``, ``top-die-over``). The
       compact top's goals in ct-1: ``die_area_um2`` 87,788 <= 91,700 and
       ``die_aspect`` 1.5, both passed.
   * - C-02
     - With a bank row flush with the north edge at 140 rows, the banks'
       bottom lies at 4.2 um, 87.5 M4 pitches, so all 1,680 bank signal
       pins of a unit lie halfway between tracks.
     - serious
     - The row count is a multiple of 8 (136 rows: bottom at 3.12 um, 65
       pitches).
     - The floorplan check's rule "bank pins on M4 tracks" (``make ci``,
       both outlines): 0 of 1,680 pins off track; seen to fail with bank 2
       moved 24 nm (``bank-off-track``). The compact unit routed with 0
       violations in the router, and cu-1's ``routing``, ``drc`` (36 of 68
       windows) and ``lvs`` checks passed.
   * - C-03
     - The compact die holds 5 columns of 8 bumps: VDD 24 and VSS 16, each
       VSS bump near 14 mA, the only VSS column over the units beside
       their centres, the spine's logic between VDD columns at 1.8 times
       release 1.0's density; a drop past 1.8% would fail the run before
       the ECO.
     - serious
     - The split and the columns' places are chosen from the first drop
       map, the grid is sized to meet the share where it can, and a miss
       is the ECO's reason.
     - ct-1's ``ir`` check: VDD 1.505%, VSS 1.608% against 1.8% before the
       ECO; the bump feed points in ``signoff/salu_bumps_compact.toml``
       (24 VDD and 16 VSS bumps, held by ``rebuilt``); the plans compared
       in *Labuan-SALU floorplan*, section 5.4 (centred against 16 um west,
       by the IR probe). VSS first was built but not measured: its
       candidate drop runs counted no unit power, since the unit's
       whole run was not of that build's GDS, and the probe needs the
       instance names of ct-1's layout; it is judged the mirror image of
       the plan kept.
   * - C-04
     - One query-driven ECO script cannot reproduce release 1.0's straps,
       so a rewritten script would change release 1.0's post-ECO layout.
     - serious
     - Release 1.0's ECO script stays; the compact outline has its own,
       placing straps by query, with its own targets.
     - ``make release-1.0-layouts``: release 1.0's unit, top and post-ECO
       top built with ``OUTLINE=base`` equal the release's digests, 6 of 6
       (and 2 of 6 with the top's placement density changed, so the
       comparison fails on a changed script). ce-1: the compact ECO
       (``eco/ir_eco_compact.tcl``) and its targets, *Compact top IR ECO*.

5 Revision SUB_FLOOR and spare cells (release 1.2)
==================================================

The derivative's rows S-01 to S-05, each with the test or run that covers
it. The runs are named in *Labuan-SALU runs*: s1-r11 (stage 1 of release
1.1's unit), r11-d (release 1.1's layouts built again), su-1 to su-3 (the
1.2 base unit's whole runs), fu-1 (the unit's functional ECO), and the
base top's and the revised top's runs named there.

.. list-table::
   :header-rows: 1
   :widths: 6 22 7 22 43

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S-01
     - With the change in rtl/ behind a parameter, one default fails
       either the base's ``rtl`` check or the ECO's ``rtl`` check and the
       top's bench, and the frozen RTL changes.
     - serious
     - rtl/ and tb/ stay; the RTL change and the bench's additions are
       patches in eco/ that ``make func-sources`` applies to a copy, which
       the two ECO configurations name.
     - ``signoff lock`` (tb/ equal to the lock) in CI; the base's ``rtl``
       and bench on rtl/ (su-3), the ECO's ``rtl``, ``equiv`` and bench on
       the copy (fu-1: 7 of 7, 6 of 6, 16 of 16); CI's unit and top
       function runs on the copy and the ten mutants of the new logic.
   * - S-02
     - A comparison of netlists cannot give the patch (flat base,
       anonymous nets, repair and scan cells), and about 100 spares cannot
       zero 64 result bits.
     - serious
     - The patch is written by hand on the base's nets, found from named
       registers by case analysis, and proved by ``equiv``; stage 1 is
       measured first.
     - s1-r11: stage 1 through the compare 102.6 and 77.7 ps, op bit 0 447
       to 507 ps, so op bit 0 driven from the compare would miss; the
       patch forces the decoded SUB select instead (*Unit functional ECO
       (SUB_FLOOR)*, section 1). fu-1: ``equiv`` 6 of 6 against the patched
       synthesis, setup +54.2 ps at SS.
   * - S-03
     - Spare scan flops have no clock root, so the stitcher stops and the
       floorplan check's rule that every scan flop sits in a chain fails.
     - serious
     - The stitcher and the floorplan check leave ``spare_*`` out by name
       and count them apart; the check holds the spares to rules of their
       own.
     - The 1.2 base unit through placement in CI (``make ci-flow
       OUTLINE=spare``: 72 rules, 8 of them on spares, each seen failing
       on a bad input, *Checks on bad inputs*); su-1: ``equiv`` 6 of 6,
       ``rtl`` 7 of 7 and ``structure`` 7 of 7 with the 16 spare flops
       present and no ``[[allow]]`` entry, since nothing that is compared
       depends on them. The per-variant include for such entries was
       therefore not needed at the unit.
   * - S-04
     - The scan flop has only QN and a chain's end driver cannot change,
       so a bare splice inverts the chain, and the scan simulation reads
       the base's chain report.
     - serious
     - The flop is spliced into the shortest core chain behind a spare
       inverter; the ECO writes a new chain report; hold on both new links
       is checked.
     - fu-1's hold (+6.4 ps, on the link into the flop) and ``make
       sub-floor-timing`` (+6.4 and +42.3 ps at FF in shift mode); the scan
       flush of every chain on the final netlists (``make scan-sim``).
   * - S-05
     - Release 1.1 has no layout digests, and this release changes what
       its layout depends on (a new stage, the stitcher, the synthesis
       inputs).
     - serious
     - Its six digests are written from a build of its commit before the
       first change, with a comparison target, seen to fail once.
     - r11-d (8cc97b1): ``make release-1.1-layouts`` 6 of 6 equal, and 4 of
       6 with the top's placement density changed; both releases'
       comparisons run in ``make signoff`` on the 1.2 base.

6 Speed grade (release 1.3)
===========================

The speed grade's rows F-01 to F-04, each with the test or run that covers
it so far. The runs are named in *Labuan-SALU runs*: m13 (release 1.2
measured at 833 ps), gu-3 (the grade's unit), gt-5 and ge-2 (the grade's
top before and after its IR ECO) and fl-f (flat timing and the targets
table). The grade is not released yet, so no row is covered by a release
run.

.. list-table::
   :header-rows: 1
   :widths: 6 22 7 22 43

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F-01
     - The locked limits add 1.2 mW to each macro's power, so every run of
       the grade would judge power and drop at 1.2 mW, not the grade's
       1.358 mW estimate.
     - serious
     - The grade's run-time copy of the macro's Liberty carries 0.158 mW
       as leakage; the workload runs at 833 ps; the grid is judged against
       the higher figure.
     - gu-3 (SIGNOFF PASS): the unit's macro power 10.87 mW (8 x 1.358
       mW), 18.64 mW in all, drop 0.438% (within 0.6%). gt-5: the top
       before its IR ECO, 179.54 mW with each unit at 18.64 mW, VDD
       11.95 mV (1.708%) and VSS 13.01 mV (1.859%), the latter over the
       1.8% share: open, the grid was not planned again (gt-2, on the
       earlier unit views, had 12.26 mV, 1.751%). ge-2 (SIGNOFF PASS) after
       the IR ECO: VDD 8.49 mV, VSS 7.82 mV. Targets table on gt-5: 1.25
       times sum VDD 2.392%, VSS 2.870%, within 3%.
   * - F-02
     - The unit's fixed outline leaves about 69 um2 of cell area after
       layout (57 um2 at synthesis), while a faster multiplier alone may
       cost about 47 um2.
     - serious
     - The area budget is stated (specification, section 11.3), each
       lever's area is recorded, and utilization is checked on every trial.
     - *Speed grade closure*, section 4: +17.4 um2 at synthesis and +25 um2
       after layout (53.88% to 54.29%, gu-3's utilization figure); g1 and
       g2 each with their utilization; the targets table on fl-f (54.29%).
   * - F-03
     - Whole classes to SLVT would reach the 35% ceiling.
     - serious
     - SLVT by a rule on paths; flops, clock buffers and hold-critical cells
       LVT; at most 25% per level, spares included, counted on every trial.
     - The SLVT share on every trial (*Speed grade closure*, section 2)
       and the targets table on the grade (fl-f): unit 9.23%, top 6.13%.
       Flops are barred from SLVT, and the clock trees are LVT. Open: no check that each SLVT cell lies on a path
       below the margin, and no hold-critical cell is held to LVT.
   * - F-04
     - The bank clock is not a setup lever: an earlier bank clock widens
       the skew, a later one takes hold from the bank inputs.
     - serious
     - The banks stay on the tree; skew within 100 ps at each corner in
       flat timing and positive bank-input hold at FF; stage 1 measured
       from ``stage5_old``.
     - The grade keeps release 1.2's tree and bank clocking (flow
       unchanged). m13: skew 66.1 ps SS and 42.0 ps FF on release 1.2 at
       833 ps; gu-3, gt-5 and ge-2: hold met at FF on every endpoint, the
       bank inputs included. fl-f, flat timing of the grade at 833 ps:
       skew 81.5 ps at SS and 50.2 ps at FF, hold +8.4 ps.
