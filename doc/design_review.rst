.. ============================================================================
.. design_review.rst  --  faults found in the plan and their fixes
.. ============================================================================

=======================
Labuan-SALU plan review
=======================

The plan was reviewed against the requirements before any design work, by
working concrete cases through it. A second reading of the plan added the
cases R2-1 to R2-5. Each finding is
listed below with its failing case, severity and fix, and with the test or
run that covers it. Testbench runs are named by their ``+test=`` value, and
protocol cases by their file in ``tests/cases``.

1 Findings
==========

The table below gives every finding.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 30 22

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
     - ``order`` run; ``protocol_replay_behind_younger``; pipeline model
   * - DR-02
     - Age counted from the newest new packet's timestamp stops under
       ``dec_stall``, so a lost replay holds its entry for ever.
     - serious
     - Entries age on core cycles, every cycle, restarting at each return.
     - ``ageout`` run; ``protocol_age_restart``; table model
   * - DR-03
     - A new packet with the same timestamp as deferred packet P takes P's
       entry as its own, frees it and lets a later packet overtake P.
     - serious
     - ``hdr_replay`` marks replays, the own entry matches timestamp and tag,
       equal timestamps order by allocation, new packets rank last.
     - ``order`` run; ``protocol_equal_stamp_new``; table model
   * - DR-04
     - Per-key entries: a flow on all eight units fills the table in two
       packets, and the overflow fence reorders packets on one key.
     - serious
     - One entry a deferred packet, a stall reserve that covers every packet
       still able to arrive, no fence; a disobeying sender is counted.
     - ``pressure`` and ``disobey`` runs; ``protocol_stall_margin``
   * - DR-05
     - A ring write to a unit's instruction word during a core reset is lost
       or lands after release, racing the first header.
     - serious
     - Each node sees the other domain's reset through a synchronizer and
       refuses such frames; handshakes clear from both sides.
     - ``core_reset`` run
   * - DR-06
     - A BIST start in mid-traffic takes the bank ports from live updates.
     - serious
     - BIST starts only while the unit is idle; the specification states that
       BIST clears the pairs.
     - ``bist`` run
   * - DR-07
     - The macro's Liberty carries placeholder clock energies, about 5.6
       times the stated 1.2 mW a macro.
     - serious
     - A run-time Liberty copy with internal and leakage power at zero.
     - unit sign-off ``power`` check (``power/instances.tsv``)
   * - DR-08
     - The outline closed only for 8 units; 7 left a 6 um spine.
     - serious
     - The unit height is derived from N and the unit area so that the spine
       is at least 30 um.
     - floorplan script's spine check; ``scripts/check_floorplan.py``
   * - DR-09
     - Checkerboard bumps: a 16 um pad covers straps of both nets.
     - serious
     - Bumps in single-net columns, VDD and VSS columns alternating.
     - ``scripts/bump_sources.py`` feed-point list
   * - DR-10
     - M1 rails and M6 straps both run east-west, so logic rows away from
       the macros had no path to the unit's supply pins.
     - serious
     - M5 straps across the whole unit.
     - unit ``grid`` and ``ir`` checks
   * - DR-11
     - The planned 24,000 cells a unit is far above the logic's count.
     - serious
     - The first synthesis counts; ``NUM_UNITS`` stays 8 and the plan takes
       the measured size.
     - trial synthesis record in *Labuan-SALU runs*
   * - DR-12
     - Die figures inconsistent (401.6 um of units in a 400 um die).
     - minor
     - The outline is stated from the formula.
     - *Labuan-SALU floorplan*, section 1
   * - DR-13
     - Header to decision counted inclusively reads 6, the limit itself.
     - minor
     - Latency counts edges from the header sample to the decision launch (5).
     - ``FIGURE decision_latency_cycles``
   * - DR-14
     - An instruction rewrite mid-traffic mixed old and new words; a fold
       change orphaned entries.
     - minor
     - The word is captured once a packet; only unused words are rewritten;
       ``FOLD`` changes only while the unit is idle.
     - ``registers`` run
   * - DR-15
     - A synchronous reset never reaches flops behind a closed clock gate.
     - minor
     - Every gate enable is forced on during its domain's reset.
     - ``core_reset`` and ``ring_reset`` runs; four-state reset simulation
   * - DR-16
     - Reset assertion called asynchronous.
     - minor
     - The specification gives the edge counts at each level.
     - ``core_reset`` and ``ring_reset`` runs
   * - R2-1
     - ``dec_stall`` at fewer than 8 free: an obedient sender can bring 9
       new packets after the allocating decision, so the table overflows.
     - serious
     - Stall at fewer than 10 free; the last permitted header is defined from
       ``dec_stall`` at the pins (S + 2).
     - ``pressure`` run; ``protocol_stall_margin``; table model
   * - R2-2
     - A stopped new packet blocks the replays behind it that must empty
       the table.
     - serious
     - The match stage keeps stopped new packets in a side buffer so replays
       pass; stated as an obligation of the match stage.
     - ``protocol_replay_bypass``; table model; the bench's match stage
   * - R2-3
     - Age from allocation frees entries of live packets; a replay without
       an entry had no defined outcome.
     - serious
     - Age restarts at each return; an entry-less replay is a new packet.
     - ``ageout`` run; ``protocol_age_restart``,
       ``protocol_entryless_replay``
   * - R2-4
     - Hold cleared during BIST lets traffic into the unit; the unit could
       not tell whether the stage was idle.
     - serious
     - ``ctl_idle`` into the unit and ``ctl_bist_busy`` out; ``dec_stall``
       stays high while any BIST runs, and headers enabling a busy unit are
       deferred on it.
     - ``bist`` run
   * - R2-5
     - The plan did not say whether configuration survives a core reset.
     - serious
     - A core reset returns every configuration register to its reset value
       and sets ``HOLD``.
     - ``core_reset`` run

2 Findings of the model check
=============================

The protocol model check added two rules to the interface specification:
timestamps in flight must lie within 2^31 - 1 of each other
(``protocol_stamp_span``), and an entry-less replay after an age-out can
meet a full table even with an obedient sender
(``protocol_late_replay_overflow``). Both are described in *Protocol model
check*.
