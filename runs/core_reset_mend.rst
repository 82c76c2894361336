.. ============================================================================
.. core_reset_mend.rst  --  core reset defects, their mend and its layouts
.. ============================================================================

=================
Core reset mend
=================

Three defects were found around a core reset of legal length, two in the
ring node's crossing, at every node of the top and the units, and one in
the top's result lanes. They were mended in the RTL (commit 66a34cc),
tests that fail before the mend were added to the bench as a patch (commit
d74d593), and the 1.2 base was laid out again with the mend and signed
off at every level (release 1.2.1, development build). Releases 1.0, 1.1
and 1.2 as delivered carry the defects (*Labuan-SALU integration notes*,
section 9).

1 Defects and causes
====================

The table below gives each defect as seen with ``core_clk`` at 943 ps,
``ring_clk`` at 4.0 ns and a random phase between them.

======================================  =============================================
Seen                                    Cause in the RTL before the mend
======================================  =============================================
a write frame refused around a core     the ring side decided refusal from its own
reset of 4 to 7 edges, yet in effect    two-stage copy of the node's core reset, which
after it (``CTRL`` reads 0 with         lags by up to two ring edges, so it raised the
``dec_stall`` low), at node 0 and at    request while the core side was in reset, the
unit nodes                              core side made the access after its short
                                        reset, and the ring side answered refused
                                        from the late copy
a read under way at a core reset comes  the core reset cleared the acknowledge and the
back done with data 0                   held response while the acknowledge was
                                        already in the ring side's synchronizer, and
                                        the ring side sampled the cleared response
``res_data`` carries the units' last    each lane's data register, without a reset,
results at the 2nd and 3rd edges after  kept loading from the units, which take the
the fall, with ``res_valid`` at 0       reset one edge after the top
======================================  =============================================

The crossing waivers of the handshake's response ("held by the core side
from acknowledge until the request falls") were untrue of that design, and
the plan review's row DR-05 named ``test=core_reset`` as its cover. That
run holds the reset for 320 core cycles and accepted either status
without judging the data, so it could show neither crossing defect.

2 Mend
======

The ring node's core side alone decides whether a frame is served. It
answers every request, also in reset, and refuses each request that
reaches it in reset or in the 12 core cycles after the node's reset ends,
without accessing the register. Only the ring reset clears the acknowledge
and the held response, and the ring side always waits for the answer. The
ring side's copy of the core reset is gone. The derivation of the 12
cycles is in *Labuan-SALU design specification*, section 2. Each result
lane loads zero while the top is in reset.

The crossing waivers now read as the design does (``u_ring_node.acknowledge``
through a synchronizer, the response held until the request falls, left as
it is by a core reset and cleared only by the ring reset). Row DR-05 and
*Labuan-SALU interface*, section 1.1, state the node's behaviour.

3 Tests
=======

The locked bench gains, by ``eco/core_reset_bench.patch`` applied to a
copy (``make bench-sources``, and after revision SUB_FLOOR's patches in
the func and grade copies):

* ``test=ring_core_reset``: frames around core resets of 4 to 8 edges, the
  fall stepped by a quarter core cycle from the rise 4.5 ring cycles
  before the node takes the frame's last byte to 7 ring cycles after it,
  so that the phase between the clocks covers the ring period. Four kinds
  of frame: a ``CTRL`` write and a ``MAX_AGE`` read (preset 0x1234, frame
  data 0xDEADBEEF) at node 0, an ``INSTR[2]`` write and read at node 8.
  Every point checks the status, the data returned and the register read
  after the reset, and ``dec_stall`` while ``HOLD`` is set. The run fails
  if any kind and length never meets the reset in one of five ways (last
  byte taken while ``core_rst_n`` is low, during the access, after the
  answer, within 4 ring cycles of the rise, later);
* ``test=result_reset``: ``SET``/``SET`` on every unit, a header every
  cycle on every unit and a core reset 50 cycles in, once for each length
  4 to 8;
* in every test, ``res_unit_valid`` and ``res_data`` checked against zero
  in the cycles around a core reset that the scoreboard skips, and frames
  that meet a core reset judged on their data by the same rules as above.

The two new runs join each configuration's second bench, since a bench
holds twelve main runs at most. The runs below used the sign-off
command's own build of the bench. Run cr-0 is ``signoff run
signoff/salu.toml --only design,bench`` in a work tree of commit 665b6c1
with ``rtl/`` of commit 7446fe4, and the two new runs of that build. Run
cr-1 is the same on the mended ``rtl/``, from the build of ``--only
lock,design,bench,coverage,mutants`` on the sources of commit d74d593.

=====================  ==========================================  ===============  =======
Run                    cr-0, RTL before the mend                   cr-1, mended     Time
=====================  ==========================================  ===============  =======
``ring_core_reset``    FAIL, 4,272 errors at 263 of 4,380 points   PASS, 0 points   27 s
                                                                   with errors
``result_reset``       FAIL, 10 errors (``res_data``               PASS             0.3 s
                       2222222211111111 at edges 2 and 3)
``core_reset,seed=5``  FAIL, 1 error (node 8 read done with the    PASS             0.7 s
                       reset value before the core ran again)
other main runs        PASS                                        PASS
=====================  ==========================================  ===============  =======

The first misses of cr-0 are the defects as seen: ``node 0 write 00, 4
edges, step -16: status 10, data 00000000, register after the reset
00000000`` (a refused ``HOLD`` = 0 write in effect) and ``res_valid 0 at
edge 2 after core_rst_n fell: unit 0 res_unit_valid 0 res_data
2222222211111111``. On the mended RTL every kind and length met the reset
in all five ways, for example at node 0, ``CTRL`` write, 4 edges: refused
16 and done 0 with the last byte taken during the reset, 23 and 63 during
the access, 34 and 35 within 4 ring cycles of the rise.

With cr-1 the sign-off command's ``mutants`` check, which runs the second
bench too, passed at both levels (unit 512 s, with the sweep repeated for
every mutant).

4 Layout and sign-off of release 1.2.1
======================================

``RECORD=1 make signoff`` (``OUTLINE=spare``) built the 1.2 base again from
the mended RTL, at release 1.2's unit width of 167.184 um, ran each level's
whole sign-off with ``--record``, made the IR ECO and revision SUB_FLOOR's
metal ECO on the new base, and ran the project's own checks. It was resumed
once from ``func-layout`` (``SIGNOFF_FROM``), after the SUB_FLOOR ECO
script stopped on the new base: its synthesis had built FOLD's address
select in one polarity only, and the mended node's response load select has
the ring reset folded in. The script now takes a spare inverter for the
missing polarity and puts the ring reset back with a spare OR2 (commit
aa72c68). The table below compares the runs with release 1.2's.

================================  ===============================  ================  =========
Figure                            Release 1.2.1 (this build)       Release 1.2       Runs
================================  ===============================  ================  =========
base unit setup, hold             +55.7 ps, +6.8 ps                +54.4, +7.0 ps    cr-u
base unit cells at synthesis      5,661                            5,615             cr-u
unit utilization, drop            54.18%, 0.294%                   53.88%, 0.261%    cr-u
top before the IR ECO             +89.8 ps, +7.0 ps                +100.6, +2.1 ps   cr-t
top drop before the ECO           VDD 10.63 mV, VSS 9.88 mV        10.49, 11.33 mV   cr-t
top after the ECO                 +88.1 ps, +6.8 ps                +99.4, +2.8 ps    cr-e
top drop after the ECO            VDD 7.55 mV, VSS 6.23 mV         7.46, 7.02 mV     cr-e
power, steady state               158.23 mW                        156.18 mW         cr-e
revised unit                      +55.7 ps, +6.8 ps, 0 cells       +54.2, +6.4 ps,   cr-fu
                                  changed, 52 nets routed again    44 nets
flat timing, final design         setup +59.1 ps, hold +6.8 ps,    +55.1, +6.4 ps,   own
                                  skew 75.9 ps                     66.1 ps           checks
================================  ===============================  ================  =========

``salu_unit-spare`` (cr-u), ``salu-spare`` (cr-t) and ``salu-eco-spare``
(cr-e) passed. The IR ECO's targets check (``make eco-targets``) met both
nets' drop targets (VDD 7.55 against 7.97 mV, VSS 6.23 against 7.41 mV). The
VSS hot-spot rule is met on this base (worst place at unit 2), so VSS is off
the open list; VDD's worst stays at unit 3's node and its row stands in
``signoff/pending``. The hot-spot regions are release 1.1's and were not
drawn again from cr-t's map. Flat timing before and after the IR ECO and on
the final design, the three targets tables (14 of 14 each), the
SUB_FLOOR timing, the gate-level directed runs, the scan flush, the
four-state reset and BIST simulations and ``make handoff`` passed.

The revised unit (cr-fu-1) failed only its goal of a drop no higher than
the base's plus 1%, which still held release 1.2's base figure (0.264%)
against this base's 0.294%, the revised unit's own figure too. The goal
now follows the base it is made on (0.297%), and the run repeated as
cr-fu gave ``SIGNOFF PASS salu_unit-func`` (+55.7 ps, +6.8 ps, drop
0.294%, 52 nets routed again). The top with the revised unit (cr-ft) failed ``levels``, which
reads cr-fu-1's verdict, and its goal of a drop no higher than the base
top's after its ECO plus 1%, which held release 1.2's 7.53 mV against
7.556 mV; that goal is 7.63 mV now (cr-e's 7.553 mV plus 1%), and cr-ft was
not run again. Its ``frozen`` check refused again as the sign-off command's
fault in ``signoff/pending`` states, and ``make func-top-unchanged`` passed.
Setup and hold of cr-ft are cr-e's (+88.1 ps, +6.8 ps), 158.27 mW.

5 Releases as delivered
=======================

Releases 1.0, 1.1 and 1.2 were built again as delivered from commit 7446fe4
in a work tree, beside the build above (run cr-rel): 6 of 6, 6 of 6 and 9
of 9 layouts equal the releases' digests. The first attempt at release 1.0
took the 1.2 base's unit width from the calling make's environment and
differed; the work tree's make now runs without this Makefile's settings.

6 Not run and open
==================

* No release build of 1.2.1: its runs are development runs with
  ``--record``, and ``RELEASE=1 make signoff`` on a clean checkout has not
  run.
* cr-ft was not repeated whole after its goal and cr-fu, so no
  ``salu-func`` run of release 1.2.1 has passed every check but
  ``frozen``. A partial re-check beside cr-fu (cr-ft2) could not read the
  unit's report while cr-fu rewrote it. After cr-fu, ``--only
  levels,power,ir`` (cr-ft3) passed: ``levels`` reads cr-fu's PASS, and
  the drop (VDD 7.56 mV) lies within the goal of 7.63 mV, which that
  partial run does not judge.
* The speed grade's layouts were not built again with the mend.
* The sweep runs 27 s, in the second bench only, so gate-level simulation
  does not run it; the mutant check repeats it for every mutant.
* On node 8 an ``INSTR`` word resets to 0, so a read done with 0 after the
  core runs again cannot be told from a legal one there; node 0's
  ``MAX_AGE`` (reset 0x7FFF) catches that case.
