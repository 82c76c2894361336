.. ============================================================================
.. protocol_check.rst  --  model check of the table and replay protocol
.. ============================================================================

==============================
Protocol model check
==============================

The ordering and replay protocol of sections 2.1, 2.2, 3.4 and 4 of the
interface specification is checked in two Murphi models with the rumur
model checker, before the RTL exists. The table model treats the match
stage, the recirculation loop and the block as messages, one core cycle a
step. The pipeline model follows the top's lookup and decision stages and
one unit's read-modify-write pipe edge by edge, with the bank contents.
Both run at the smallest sizes at which requests collide, and every rule
of the plan that they check is shown to fail once it is removed.

1 Models
========

1.1 Table protocol (``model/table_protocol.m``)
-----------------------------------------------

Each step is one core cycle. The match stage puts a new packet, a replay
or nothing on the header port. Headers pass a short pipe to the decision,
which applies the hazard and order rules of section 4.3 and updates the
table. Hazards are taken from a window of the last decisions, standing for
the updates still in the unit's pipe. A deferred packet enters the
recirculation loop and returns with ``hdr_unit_en`` equal to its
``dec_unit_mask``, in any order, and no later than a bound unless it is
made late. Entries age every cycle and restart at their replay's lookup.
``dec_stall`` is computed from the free count after each decision and
obeyed by the match stage after a lag. Stopped new packets wait in the
match stage's side buffer. A separate switch lets the sender ignore
``dec_stall``, and another lets one replay return after its entry aged
out. Timestamps wrap modulo 8, with a before b when b - a lies in 1 to 3.

The stall threshold is derived in the model as in section 4.6. A decision
is followed by ``PIPE`` - 1 headers already in the pipe, the header
sampled at the same edge and ``LAG`` - 1 more before the match stage
obeys, so the stall is raised below ``PIPE`` + ``LAG`` free entries.

1.2 Pipeline (``model/pipeline.m``)
-----------------------------------

Each step is one rising edge. The unit's pipe holds cycles 0 to 7 of
section 2.1 of the plan. At the edge that ends cycle 3 the bank is read,
the unit registers ``hz_match[3:0]`` from its own stage-valid bits for
stages 4 to 7, and the top registers its table lookup (own entry, older
entries on the key, free entries). These see the state before the edge,
so the write-back and the decision made at the same edge are missed, as
in the RTL. At the edge that ends cycle 4 the top decides from
``hz_match``, its record of its own decisions for the 4 headers ahead,
and the registered lookup, and updates the table. ``cm_*`` reach the unit
at the edge ending cycle 5, the ALU result is registered at cycle 6, and
the write lands at the edge ending cycle 7. The register pair is a counter
that each committed update increments.

``dec_stall`` rises on the pins one cycle after the ``dec_valid`` beat of
the decision that leaves too few free entries, the latest that section 4.6
allows. The match stage may put a new header on the pins in cycle t unless
``dec_stall`` was high in all of cycles t-3 to t. This is the most
permissive reading of section 2.2, so the margin is checked against the
fastest resumption as well as the slowest stop. A replay may be on the
pins from the cycle after its ``dec_valid`` beat. In the margin setting,
filler headers enabled on no unit keep the port busy, and the model counts
the new headers that reach a decision after the one that took the table
below the threshold. The count is checked against the 9 of section 4.6.

1.3 Sizes
---------

The sizes of each run are given below.

===============  =======  =====  ====  =======  ======  ======  ==========================
Run              Packets  Units  Keys  Entries  Stamps  Values  Timing
===============  =======  =====  ====  =======  ======  ======  ==========================
table            5        1      2     3        8       --      pipe 2, lag 1, window 2,
                                                                replay 1 or 2 cycles after
                                                                its decision, age limit 9
table_ignore     5        1      2     3        8       --      as table, stall ignored
table_late       5        1      2     3        8       --      as table, one late replay
pipeline         3        1      2     3        8       4       replay 1 to 3 cycles after
                                                                ``dec_valid``
pipeline_margin  2        1      2     3        8       4       replay 4 to 6 cycles after
                                                                ``dec_valid``, fillers
===============  =======  =====  ====  =======  ======  ======  ==========================

The first packet is stamped 0, since only differences of stamps count.
Fields of packets not in flight and of free entries are undefined, which
keeps them out of the state.

2 Properties
============

Every run checks the properties below. A message that a state does not
expect, such as a replay without an entry where the rule forbids it, an
own entry gone between lookup and decision, or an allocation of a valid
entry, is an assertion.

==============================  =========================================================
Property                        Check
==============================  =========================================================
per-key order                   at each commit, no packet waiting on the same key is
                                older by a reference order kept apart from the table
                                (timestamp, then allocation, a packet without entry
                                last); packets whose order the specification leaves
                                open (no entry after overflow, aged out) are exempt
no lost update                  every packet ends committed on every unit it enabled;
                                at the end the table is empty and each bank value equals
                                the number of committed updates (pipeline)
no duplicated update            a commit on a unit already committed is an assertion
latest value read               a committing packet's bank read equals the count of
                                updates committed on its key before it (pipeline)
no overflow                     allocation with the table full is an assertion unless
                                the sender ignores ``dec_stall`` (and, in the table
                                model, after an age-out, see finding 2)
stall margin                    at most 9 new headers are decided after the decision
                                that took the table below the threshold (pipeline)
no spurious age-out             an entry ages out only when a replay was made late
deadlock                        a state with no enabled rule, except the final one
every packet finishes           from every reachable state the final state is reachable
                                (rumur ``liveness``)
livelock                        more than ``STALL_LIMIT`` decisions in a row that commit
                                nothing is an assertion (16 in the table model, 8 in
                                the pipeline model)
==============================  =========================================================

Cover statements confirm that the runs reach a full table, two replays in
recirculation, a stalled match stage, a replay one header behind a
younger new packet on its key, a read at the edge of a write-back on the
same key, and exactly 9 new headers after the stall.

3 Runs
======

The runs are started with ``make model``, which builds every verifier
under ``build/model/`` with 4 threads and runs them. It fails when rumur
is missing. The results on a 15-core 2.0 GHz machine are listed below.

====================  ===========  ===========  ======  ======
Run                   States       Rules fired  Time    Result
====================  ===========  ===========  ======  ======
table                 152,801      388,245      13 s    pass
table_ignore          820,759      1,932,365    56 s    pass
table_late            1,168,797    2,744,715    82 s    pass
pipeline              125,006      162,776      3 s     pass
pipeline_margin       242,121      425,979      8 s     pass
====================  ===========  ===========  ======  ======

The pipeline model with 4 packets and 4 entries also passes, with
5,184,862 states in 236 s. It is not part of the target, being close to
the five-minute limit. With timely replays the table model never made
more than 4 decisions in a row without a commit. With one late replay,
younger packets keep cycling behind it until its entry ages out, so the
livelock bound of the table model is 16.

4 Broken rules
==============

``make model-broken`` builds each model with one rule of the plan removed
and passes only if the verifier stops on the expected assertion. The
variants are made by setting a constant in a copy under ``build/model/``,
and the make fragment fails if a setting matched no constant. Each line
of the table below stops within a second, except table_late_overflow
(about 640,000 states, 10 s). States at the first error vary between runs,
because the 4 threads race.

==========================  =====================================  ====================================
Variant                     Rule removed                           Failure
==========================  =====================================  ====================================
table_no_older_filter       DR-01 filter (table model)             no commit in 16 decisions
pipeline_no_older_filter    DR-01 filter on ``hz_match``           no commit in 8 decisions
table_stamp_only            tag match of the own entry (DR-03)     commit overtakes an older update
table_stall_low             stall threshold one entry lower        table full, obedient sender
pipeline_slow_reaction      match stage stops at S+4               10 new headers after the stall
pipeline_margin_low         stall threshold 9 instead of 10        10 new headers exceed 9
table_no_bypass             side buffer for stopped new packets    entry aged out, replays on time
table_age_from_allocation   age restart at each lookup             entry aged out, replays on time
table_entryless_unexpected  entry-less replay decided as new       replay without an entry
pipeline_three_match_bits   ``hz_match[3]``                        read missed the latest value
pipeline_no_defer_filter    deferred updates ahead in the hazard   commit overtakes an older update
pipeline_stale_allocation   allocation from the current table      entry allocated twice
table_wide_stamps           stamps within half the range           no commit in 16 decisions
table_late_overflow         full table allowed after an age-out    table full, obedient sender
==========================  =====================================  ====================================

The test cases below give the header sequences for the testbench. Each
states the expected outcome for the design as specified and the failure
of the broken rule.

=====================================  ==============================================
Test case (``tests/cases/``)           Variants
=====================================  ==============================================
protocol_replay_behind_younger.txt     table_no_older_filter, pipeline_no_older_filter
protocol_equal_stamp_new.txt           table_stamp_only
protocol_stall_margin.txt              table_stall_low, pipeline_slow_reaction,
                                       pipeline_margin_low
protocol_replay_bypass.txt             table_no_bypass
protocol_age_restart.txt               table_age_from_allocation
protocol_entryless_replay.txt          table_entryless_unexpected
protocol_same_edge_writeback.txt       pipeline_three_match_bits
protocol_stale_lookup.txt              pipeline_no_defer_filter,
                                       pipeline_stale_allocation
protocol_stamp_span.txt                table_wide_stamps
protocol_late_replay_overflow.txt      table_late_overflow
=====================================  ==============================================

5 Findings
==========

The rules of the plan hold in every run at the sizes above. The DR-01
filter, the DR-03 tag match, the 10-entry stall threshold, the side buffer
of section 2.2 and the age restart of section 4.4 are each needed, since
the model fails without them. The following points change or add to the
specification.

1. Timestamps in flight must span less than half the range. When the
   timestamps of packets in the block or in recirculation lie more than
   2^31 - 1 apart, the age order of section 4.1 is not transitive. Three
   entries on one key can each find another older than itself, so none
   commits until age-out. The specification states no limit. Section 2.2
   should add the obligation "The timestamps of packets in the block or
   in recirculation lie within 2^31 - 1 of each other." The tie rule for
   timestamps exactly 2^31 apart then applies only to a match stage that
   breaks this rule.

2. An obedient match stage can meet a full table after an age-out. A
   replay whose entry aged out returns as a new packet and allocates
   again, and it is not stopped by ``dec_stall``, so it is outside the
   margin of section 4.6. With 6 packets and 3 entries the model reaches a
   full table for an obedient sender after one late replay. The sentence
   in section 4.6 should read "... so an obedient match stage never fills
   the table unless an entry has aged out." The row "replay lost or delayed
   past ``MAX_AGE``" of section 4.5 should add "a later replay that finds
   the table full is deferred without an entry and ``ORDER_ERRORS`` + 1".

3. The margin of section 4.6 is exact. Exactly 9 new headers reach a
   decision after the one that leaves fewer than 10 free, with the stall
   rising one cycle after the ``dec_valid`` beat and the match stage
   stopping at S+3. One more cycle of delay anywhere overflows the table,
   so the RTL must not add a register to ``dec_stall`` beyond the one the
   specification allows.

4. The cycle-3 lookup of a packet misses the table update made for the
   packet one header ahead. For the order rule this is harmless, because
   an entry that is missed, freed or shrunk at that edge belongs to the
   update in ``hz_match[0]``, and the hazard rule blocks on it whenever
   the order rule would have. The "deferred and older" clause of
   section 4.3 is therefore required, not only a refinement: with
   deferred updates ahead ignored, a new packet commits ahead of an older
   packet allocated one header earlier. The choice of a free entry, in
   contrast, must be made from the table as updated at the previous
   edge, or the two packets share one entry.

The age-out of live packets, the entry-less replay and the blocking of
replays by a stopped new packet (the cases raised against the earlier
plan) are all cured by the present text of sections 2.2, 4.3 and 4.4.

6 Decisions not stated by the specification
===========================================

The models rest on the choices below, which the RTL must make the same
way.

- The free entry for an allocation is chosen in cycle 4 from the current
  table, not from the registered lookup (finding 4).
- The own entry and the order hits come from the registered cycle-3
  lookup. An own entry cannot change before the decision, because no
  other packet's decision touches it and its age has just restarted.
- An entry's age restarts at the edge that registers its replay's lookup,
  and the restart wins over an age-out at the same edge.
- A replay returns with the same tag and timestamp, so its own entry is
  found by both, and a replay that finds none is decided as a new packet.
- The rank of an entry is its allocation order, kept when its mask
  shrinks. The record of decisions ahead holds, for each of the 4
  headers, the commit and defer flags per unit, the timestamp and the
  entry that the packet holds after its decision. A deferred update
  ahead with an equal timestamp is older than a packet without an own
  entry, and older than a replay only when its entry ranks earlier. A
  packet deferred without an entry ranks after every existing entry.
- A header slot with no valid header still shifts the record and the
  unit's stages, so ``hz_match[k]`` and record slot k always name the
  same header.
- A new header may follow a low ``dec_stall`` at once, the reading of
  "until ``dec_stall`` has been seen low" that the margin must survive.
- A replay's header is on the pins no earlier than the cycle after its
  ``dec_valid`` beat.

7 Limits of the check
=====================

The models leave out the following, which other tests must cover.

- Both models have one unit. Per-unit masks are modelled in the table
  model but run with one unit, so a packet deferred on some units and
  committed on others is not exercised.
- The table model abstracts the unit pipe to a window of 2 decisions and
  the header pipe to 2 stages. The pipeline model has no age-out, and its
  replays are never late.
- The stall threshold is checked by count at full timing in the pipeline
  model and by overflow at 3 entries in the table model, not with a
  16-entry table.
- Only the increment is modelled in the ALU. ``COND``, the other
  operations, ``FOLD``, instruction words, the error counters' widths and
  the age-out window up to ``MAX_AGE`` + 8 are not modelled.
- BIST and ``HOLD`` are left out. A unit blocked by BIST behaves as a
  hazard on every key, which the models do not add, and the release of
  ``HOLD`` or the end of BIST while a unit is busy belongs to the BIST
  tests.
- Core and ring resets are not modelled.
