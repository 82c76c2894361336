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
