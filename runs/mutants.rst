.. ============================================================================
.. mutants.rst  --  mutant survivors and the tests that answered them
.. ============================================================================

================
Mutant survivors
================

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

The unit's main bench alone catches 27 of 30, so the bar also holds where
the extra bench does not count.

The survivors left are listed below, each with the reason why no test at
the ports can tell it from the design.

- Top 27, BIST write enable stuck at 1 in unit 5: the extra writes repeat
  the last row and value that the controller wrote, and the first all-zero
  pass overwrites any stale write, so contents, status and timing do not
  change.
- Unit 10, the write clock of bank 4 inverted: the same registered address
  and data are written half a cycle early. Only a read of that row at the
  next edge could see it, and the pipe defers such a packet by
  ``hz_match`` bit 3 while BIST leaves an idle cycle between passes.
- Unit 24, a write-row bit toggled in cycles without a step: a write is
  enabled only at an edge where the row register was also reloaded, so the
  toggled value is never used.
- Unit control 94, the acknowledge condition inverted for the ring node's
  byte count in its wait state: the node enters that state with the
  acknowledge low and the round trip takes several cycles, so the count is
  cleared either way and the frame is sent unchanged. The proof does not
  finish across the two clock domains.
- Unit control 112, the BIST tail count 10 made 8: ``ctl_bist_busy`` falls 8
  cycles after the last bank access, which the specification allows.
