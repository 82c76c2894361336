.. ============================================================================
.. ring_reset_mend.rst  --  register accesses in a ring reset, mend and layouts
.. ============================================================================

=================
Ring reset mend
=================

The core reset mend (commit 66a34cc, *Core reset mend*) let a ring node's
core side go on accessing the register after the core side had seen a ring
reset, across the ring edge at which the ring reset clears the frame
fields that the access reads. It was mended in the RTL (commit e8136d4), a
test that fails before the mend was added to the bench as a patch (commits
b4d0cda and c9f2f2f), and release 1.2.1 was laid out again with it and
signed off at every level. Releases 1.0 to 1.2 as delivered do not carry
the defect: their node made no access after the third core edge of its
ring reset.

1 Defect and cause
==================

Seen with ``core_clk`` at 943 ps and ``ring_clk`` at 4.0 ns, with a write
frame at a node and ``ring_rst_n`` falling a few ring cycles after the
frame's last byte: the node's request reached its core side in the core
cycle in which the core side's copy of the ring reset fell. That copy
holds the acknowledge at 0, so the access request stayed high for four
core edges. The first two wrote the register with the frame's data; the
ring edge at which the ring reset cleared the request and the frame
fields came between the second and the third; the third and fourth made
accesses with the cleared fields, reads of register 0x00. In zero-delay
simulation these are harmless reads, but the first core edge after that
ring edge can fall inside the fields' transition at any phase, and the
register block can then write mixed data into a register that no frame
named: ``BIST`` at 0x01 (whose start zeroes every pair of the unit),
``INSTR[0]``, or ``CTRL`` at node 0.

The cause was in the core domain of ``rtl/salu_ring_node.v``: the access
request, ``request_core & ~acknowledge`` qualified by the core reset
alone, did not depend on the core side's copy of the ring reset. The
core reset mend had replaced the register that held this off (cleared
through that copy) by a count of the core reset alone.

2 Mend
======

The core side makes no register access from the ``core_clk`` edge at which
its synchronized copy of the ring reset is low (``new_request`` also
needs ``ring_ready_core``). The node's ``ring_rst_n`` comes from a
``ring_clk`` register in the top or the unit, the copy falls within two core
edges of it, and the ring side clears the fields one ring edge after it,
so for core periods up to 1.2 ns the last access comes before the fields
change. Since the acknowledge and the held response are already cleared
while the copy is low, the access request is the only signal that
changes. The frame-field crossing waiver of every configuration,
*Labuan-SALU design specification* section 2, and plan-review row DR-05
state it.

3 Test
======

``eco/ring_reset_bench.patch``, applied after the core reset patch by
``make bench-sources`` (and after revision SUB_FLOOR's patches in the
func and grade copies), adds:

* ``test=ring_reset_access``: a write frame sent by hand to node 0
  (``MAX_AGE``, preset 0x1234, data 0x5A5A) and to unit 1's node, node 2
  (``INSTR[1]``, preset 0x12345, data 0x7DD965CD), and ``ring_rst_n``
  low for 4 ring edges, its fall 0 to 21 whole ring cycles after the
  frame's first byte, each at 8 starting phases of the core clock to the
  ring clock: 352 points. After each, the register must read its preset
  or the frame's data;
* ``tb/salu_ring_access_check.sv``, bound into every ring node and
  reading the node's own ports: at every core edge with ``reg_request``
  high, the node's ring side must not be in reset (no ring edge has
  sampled ``ring_rst_n`` low since one sampled it high), and
  ``reg_write``, ``reg_address`` and ``reg_write_data`` must equal their
  values at the core edge before. In ``test=ring_reset_access`` it also
  fails unless node 0 and node 2 each raised a request (the node's
  internal ``request``, read for this count alone) at the ring edge just
  before the one that takes the ring reset, the case of section 1.

The bench's main runs may not reach inside the design, so the check is in
the second bench of each configuration only, with the new run. The runs
below were built by the project's two-state simulation script
(``tools/sim.sh``) with the bench copy of commit c9f2f2f and the RTL named,
with ``+verilator+error+limit+1000000`` so that every miss is counted.

=========  ==========================================  ===============================================
Run        RTL                                         Result
=========  ==========================================  ===============================================
ra-0       ``rtl/`` of commit dfb2342, before the      FAIL: 96 accesses while the ring side was in
           mend                                        reset (48 at node 0, 48 at node 2), 48 of them
                                                       with fields changed since the core edge before;
                                                       all reads of register 0x00 with the cleared
                                                       fields; the first at 19,136 ns at node 0
ra-1       ``rtl/`` of commit e8136d4, mended          PASS: 0 misses; node 0 write dropped at 64
                                                       points and in effect at 112, node 2 at 72 and
                                                       104; 3.8 s
ra-s       commit e8136d4 with the ring side's         FAIL: every frame lost, and the reach rule
           request never raised (a bad input for the   fails at node 0 and node 2
           reach rule)
=========  ==========================================  ===============================================

Without the error limit, ra-0 stops at its first miss with exit 1, as the
sign-off command's runs do.

The sign-off runs of section 4 read the bench copy of commit b4d0cda,
whose access check reports only the first rule that an access breaks;
commit c9f2f2f makes it report both. Neither rule was broken in those
runs, so the change moves none of their results.

4 Layout and sign-off of release 1.2.1
======================================

``RECORD=1 SIGNOFF_FROM=bench-sources make signoff`` (``OUTLINE=spare``)
built the 1.2 base again from the RTL of commit e8136d4, at release 1.2's
unit width of 167.184 um, ran each level's whole sign-off with
``--record``, made the IR ECO and revision SUB_FLOOR's metal ECO on the
new base, and ran the project's own checks. It started after the step
that rebuilds releases 1.0 to 1.2 as delivered (see section 5). The unit
took 6 minutes from synthesis to GDS and the top 104 s; the sign-off runs
took the rest. The table compares the runs with those of the first 1.2.1
base (*Core reset mend*, runs cr-u to cr-fu).

================================  ===============================  ================  =========
Figure                            This build                       First 1.2.1 base  Runs
================================  ===============================  ================  =========
base unit setup, hold             +50.7 ps, +10.0 ps               +55.7, +6.8 ps    ra-u
base unit cells at synthesis      5,686                            5,661             ra-u
unit utilization, drop            54.28%, 0.211%                   54.18%, 0.294%    ra-u
top before the IR ECO             +97.4 ps, +7.6 ps                +89.8, +7.0 ps    ra-t
top drop before the ECO           VDD 10.63 mV, VSS 11.70 mV       10.63, 9.88 mV    ra-t
top after the ECO                 +96.6 ps, +7.5 ps                +88.1, +6.8 ps    ra-e
top drop after the ECO            VDD 7.50 mV, VSS 7.54 mV         7.55, 6.23 mV     ra-e
power, steady state               158.77 mW                        158.23 mW         ra-e
revised unit                      +50.5 ps, +10.0 ps, 0 cells      +55.7, +6.8 ps,   ra-fu
                                  changed, 36 nets routed again    52 nets
================================  ===============================  ================  =========

The IR ECO's targets follow ra-t (VDD 7.97 mV, VSS 8.77 mV; specification
section 10.4), and both were met. VSS's worst place before and after the
ECO is the same clock leaf buffer in the spine's west band, a hot region
before the ECO, so VSS's hot-spot rule is open again, as in release 1.2,
with VDD's (``signoff/pending``). The revised unit's drop goal is ra-u's
0.2114% plus 1% (0.214%), and the final top's is ra-e's 7.538 mV plus 1%
(7.62 mV).

The first run of the revised unit, ra-fu-1, failed ``rtl``, ``equiv`` and
``gatesim``: 31 result registers of the low lane had other next states
than the patched RTL, and ``test=sub_floor`` failed at gate level. The ECO
script finds each lane's compare (old value below the operand) among the
nets of the lane's fan-in by 30 vectors; on this base one net that is not
the compare matched all 30, and the script took it. The script now uses
126 vectors (every single-bit difference, and every op code over eight
pairs; commit a1964ec), which rule that net out, and ra-fu passed. The
top with the failed unit (ra-ft-1) was stopped a few minutes in.

The top with the revised unit (ra-ft), a whole run, passed every check
but ``frozen``, which refused again as the sign-off command's fault in
``signoff/pending`` states (tried again in this run); ``make
func-top-unchanged`` passed. Its drop (VSS 7.538 mV) lies within its goal
of 7.62 mV. The project's own checks ran on the final design in the same
sequence: flat timing before and after the IR ECO and on the final design
(final: setup +50.5 ps, hold +7.5 ps, core skew 51.2 ps at SS), the three
targets tables (14 of 14 each; static drop times 1.25, both levels, VDD
1.604%, VSS 1.605%), the SUB_FLOOR timing, the gate-level directed runs,
the scan flush, the four-state reset and BIST simulations, and ``make
handoff`` passed.
``make eco-targets`` reports OPEN on both nets' hot-spot rule with both
drop targets met.

5 Not run and open
==================

* No release build of release 1.2.1 (``RELEASE=1 make signoff`` on a clean
  checkout); its runs are development runs with ``--record``.
* Releases 1.0 to 1.2 as delivered were not rebuilt in this sequence,
  which started after that step; they come from commit 7446fe4, which
  this change does not touch, and were last found equal in run cr-rel.
* The speed grade's layouts were not built again with either mend.
* ``frozen`` of ``salu-func`` stays open as the sign-off command's fault.
* The free-clock counterexample of the ring node's mutant proof on the
  current RTL was not analysed (*Mutant survivors*, section 2.3).
* The IR ECO hot-spot regions are release 1.1's, not drawn again from
  ra-t's map.
