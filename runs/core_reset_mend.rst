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
