.. ============================================================================
.. mutants.rst  --  mutant survivors and the tests that answered them
.. ============================================================================

================
Mutant survivors
================

1 First runs
============

The first mutant runs on the full bench missed the bar at both levels:
``signoff run signoff/salu.toml --only mutants -j 4`` caught 25 of 30 (the
bar is 26) and the unit's run, with the unit tested where it stands in the
top, caught 24 of 30. The survivors showed four gaps in the bench.

- Refusals were checked on one unit only, so a unit that no longer refused
  an unknown address, a BIST start or a FOLD write while busy went unseen
  (top survivors 1, 31 and 91).
- ``FOLD`` = 1 was used on few units, so a stuck bit in one unit's XOR fold
  survived (top 15).
- The register-file model never failed, so a BIST that never reports a
  failure, or runs its March elements in the wrong order, passed (top 26 and
  102, unit 21, 25, 26 and 101).
- ``hz_match`` is filtered in the top, so a spurious match bit from an empty
  stage never reached the top's ports (unit 19).

The fixes were all in the bench and the model, never in the design or the
draw. Refusals and acceptances are checked on every unit, ``FOLD`` = 1 is
swept on every unit over all 1,024 keys, the register-file model takes a
plusarg that holds a read bit or couples a bit between two rows of a named
bank, and a short bench of the unit's own ports (``tb/salu_unit_tb.sv``,
an extra bench of the unit's configuration) checks ``hz_match`` and the
result port directly. The table below gives the counts before and after
(commit 83806b6).

===========  ===============  ===============  ===============
Level        Before, all      After, all       After, control
===========  ===============  ===============  ===============
``salu``     25 of 30         29 of 30         20 of 20
unit         24 of 30         28 of 30         18 of 20
===========  ===============  ===============  ===============

2 Survivors of the sign-off runs
================================

The whole runs so-t1 (top, commit 51c8840) and so-u5 (unit, 87b4a45) left
five survivors: top 27, unit 10 and 24, and unit control 94 and 112. Each was
answered by a test, by an equivalence proof, or by showing that the
specification allows what the mutant does. None of them was answered by a
change to the RTL or to the draw.

2.1 Unit 10, write clock of bank 4 inverted
-------------------------------------------

Bank 4 writes at the falling edge in the middle of cycle 7 instead of at
the edge that ends it, with the same registered row and data. An update
whose read is sampled at that edge therefore returns the new pair.
*Labuan-SALU interface*, section 3.4, places the read at the edge that
ends cycle 3 and the write-back at the edge that ends cycle 7, so an update
four headers behind a committed one on the same key reads the pair from
before that write, and one five headers behind reads the written pair. The
top defers the first of these, so only the unit's own bench can commit it.

The unit bench now ends with a phase that loads ``INSTR[1]`` over the ring
with ``SET`` on both lanes, reads it back, and then runs four updates on
one key in each bank: A1 sets a pair, A2 sets another five headers later,
B keeps the pair four headers after A2 and is committed, and C keeps it
five headers after B. B and C must return A1's pair, and B must see
``hz_match`` = 1000. With the mutant, bank 4 fails:

.. code-block:: text

   ERROR cycle 3317: key 08c, update 9: res_data 12e0991c468054e2, expected 52bbd9a5c155617b
   ERROR cycle 3322: key 08c, update 14: res_data 12e0991c468054e2, expected 52bbd9a5c155617b

The phase runs inside the existing run ``+seed=1``, so neither
``design.json`` nor ``signoff/salu_unit.toml`` changes. The run mu-u1
below caught the mutant with it.

2.2 Unit 24, write-row bit toggled in cycles without a step
-----------------------------------------------------------

The mutant toggles bit 0 of the BIST write-row register in every gated
clock cycle without a step. The write port is enabled only in the cycle
after a step, and that step reloads the register, so the row differs only
while the port is off and the register file ignores it. The mutant is
equivalent, and ``tests/mutants/bist_write_row.sby`` proves it.

2.3 Unit control 94, ring node byte count in its wait state
-----------------------------------------------------------

The acknowledge condition is inverted for the byte count alone in the wait
state. The node enters that state only after its request state has seen the
acknowledge low. The mutant clears the count in a wait cycle with the
acknowledge low, the design clears it when the acknowledge arrives, and the
count is not read in that state. The two differ only when the first wait
cycle already sees the acknowledge high.

On the RTL of these runs (before the core reset mend) that could happen.
When a core reset refused a frame in the wait state, the node dropped its
request. If the core clock then made no edge for several ring cycles, the
core side left reset still seeing the old request and acknowledged it, and
that acknowledge could meet the first wait cycle of the next frame. The
mutant then sent only the last byte of that frame. With 4 or 5 core edges
in every ring cycle (0.943 ns against 4.0 ns, the periods of the ``func``
and ``bist`` modes) the old request had long fallen on the core side. The
mutant was therefore equivalent at the specified clocks and not at any
clock rate. ``tests/mutants/ring_wait_count.sby`` proved the first (task
``ratio``) and found the counterexample without the ratio (task ``free``,
step 69). In the ``shift`` mode both clocks run at 10 ns, but only the
chains shift there.

The core reset mend removed the wait state's refusal branch, and the
proof's patches no longer applied to the node (the runner reported
``NO_PATCH``). Since commit 78958bf they follow the node as it stands,
with the ring reset guard of *Ring reset mend*. On that RTL (run mp-2,
``make mutant-proofs``, one thread) the ``ratio`` task passes in 503 s,
its control fails at step 164, and the ``free`` task fails at step 70;
that counterexample was not analysed, so which path breaks the mutant
without the ratio on the current node is not stated here. The mutant is
control 93 in the sign-off runs of release 1.2.1 (ra-u).

2.4 Top 27, BIST write enable of bank 5 stuck at 1 in unit 5
------------------------------------------------------------

Bank 5 of unit 5 writes in every cycle of a BIST run. The extra writes
repeat the row and value that BIST wrote last, write zero over rows that
the last element has already read, and in the first cycle of a run
write the row and value left in the write registers by the run before
(row 127 and zero after a completed run). The first element has not
reached that row yet, so a core reset that aborts BIST in its first element
leaves that pair at zero, where the design leaves it as it was. The mutant
is not equivalent. A run of the unit with the same edit showed it: a
completed BIST, then key 0x3FD (bank 5, row 127) written with
0123456789abcdef, then a second BIST aborted by a core reset four cycles
after it started, and the pair read back.

.. code-block:: text

   design:  pair after the aborted BIST: 0123456789abcdef
   mutant:  pair after the aborted BIST: 0000000000000000

The specification allows both results. *Labuan-SALU interface*, sections
1.1 and 6, states that a core reset aborts BIST and clears its status, that
a reset does not clear the pairs, and that a completed BIST leaves every
pair at zero. It states neither the order nor the pace of the March
elements, nor what an aborted run leaves in the pairs, so no test drawn
from it can tell the two apart. The mutant stays a survivor.

That the mutant shows only through an aborted run rests on the reasoning
above, not on a proof. A proof that follows one row of each register file
found the abort within seconds, but without a core reset after start-up it
did not finish within 45 minutes, and it is not kept.

2.5 Unit control 112, BIST tail count 10 made 8
-----------------------------------------------

``ctl_bist_busy`` falls 8 cycles after the edge that samples BIST's last
bank access instead of 10. A run of the unit with a probe on the register
files' pins measured it (last access sampled at edge 826, busy low from
edge 834 with the mutant and 836 with the design, 781 and 783 cycles from
busy rising). *Labuan-SALU interface*, section 6, asks only that busy
falls no earlier than 8 cycles after the last bank access and that a run
takes under 1,500 cycles. The mutant meets both, the first exactly. The
specification states no exact figure for the tail, and the last bank
access is not seen at the ports, so no test can hold the design to 10
cycles. The mutant stays a survivor, allowed by the specification.

3 Counts
========

The table below gives the counts of the sign-off command's mutant checks
before and after. Run mu-u1 is ``signoff run signoff/salu_unit.toml --only
mutants -j 4`` on commit b5882af with the unit bench of section 2.1
(b5882af+). The top's bench was not changed, and its mutants were not run
again.

=========  =====================  ===========  ===========  ============
Level      Run                    All          Control      Survivors
=========  =====================  ===========  ===========  ============
``salu``   so-t1, before          29 of 30     20 of 20     27
``salu``   after                  not run      not run      --
unit       so-u5, before          28 of 30     18 of 20     10, 24, 94,
                                                            112
unit       mu-u1, after           29 of 30     18 of 20     24, 94, 112
=========  =====================  ===========  ===========  ============

The sign-off command's own proof compares the register files' pins in
every cycle, so it finds a difference for 24, and it does not finish for
94. Both still count as survivors there. The main bench alone catches 27
of 30 and 18 of 20 in mu-u1, as before.

4 Equivalence proofs
====================

The equivalence checker was tried first, with the committed unit as
reference and a synthesized netlist of the unit as candidate, in its reset
mode with free registers. It gave no usable answer: a difference at a
register file's read enable for mutant 24, which the mutation does not
reach, and no answer within 500 s for the unmutated netlist. It also
compares the register files' pins in every cycle and cannot hold the two
clocks to a ratio, so the proofs run on the open tools.
``tests/mutants/run.sh [WORK_DIR]`` makes the mutated unit from the
committed RTL with the patch beside each job and runs SymbiYosys with
ABC's PDR engine. Each job builds a miter of the unit with the committed
RTL against the unit with the patch. The modules that the mutated one does
not drive are cut out, so their outputs become free inputs shared by both
designs and their inputs become compared outputs. The register files are
cut at their pins, where an address, data or mask pin is compared only
while its port is enabled. Both designs start from any state, both resets
are held through four edges of the ring clock, then of the core clock, then
of each again, and from then on every input is free, resets included. The
clocks are free inputs, and task ``ratio`` holds them to 4 or 5 core edges
in each ring cycle. A timed-out or undecided proof is a failure. Each job
also runs a control edit at the same place, which must fail. The runner
gave the results below on b5882af (one thread, about 15 minutes).

.. code-block:: text

   ok    bist_write_row: PASS as expected
   ok    bist_write_row_control: FAIL as expected
   ok    ring_wait_count: PASS as expected
   ok    ring_wait_count_control: FAIL as expected
   ok    ring_wait_count_free: FAIL as expected
   5 passed, 0 failed

The proofs took 126 s (``bist_write_row``) and 515 s
(``ring_wait_count``). The control edits failed at steps 33 and 165, and
the free-clock run of mutant 94 at step 69. Each patch was also checked
once against the mutated netlist of the sign-off run so-u5 with that
mutant selected, and proved equal to it (ABC's ``dprove``, from a start of
zeros, with the clock gates' and register files' pins compared).

5 Not checked
=============

- The top's mutants were not run again, because its bench did not change.
- Neither proof covers the ``shift`` mode, in which the chains, inserted
  after placement, replace the function.
- Top 27 and unit 112 stay survivors. A test could hold 112 only if the
  specification stated an exact tail, and 27 only if it stated what an
  aborted BIST leaves in the pairs.
