.. ============================================================================
.. interface.rst  --  ports, registers and outcomes of Labuan-SALU
.. ============================================================================

==============================
Labuan-SALU interface
==============================

Labuan-SALU is the stateful ALU stage of one match-action stage. Every core
cycle it accepts one header, gives each of its eight stateful units an index
and two operands, and lets each unit read, update and write back one 64-bit
register pair. A packet whose key has an older update still pending is sent
round the pipe again, and later packets to that key wait for it. This
document states what is seen at the ports and registers, fully enough to
verify the block from. Sizes are for ``NUM_UNITS`` = 8.

1 Clocks and resets
===================

The block has two clocks, asynchronous to each other. The table below lists
them with their resets.

==============  ========  ==============  ===================================================
Clock           Period    Reset           Contents
==============  ========  ==============  ===================================================
``core_clk``    0.943 ns  ``core_rst_n``  header pipe, crossbar, deferred-key table,
                                          units' read-modify-write pipes, BIST, configuration
``ring_clk``    4.0 ns    ``ring_rst_n``  configuration ring nodes in the top and every unit
==============  ========  ==============  ===================================================

Both resets are active low and asynchronous at the pins. Each enters a
two-stage synchronizer in the top, and the logic behind it is reset
synchronously, with its clock running. Edges are counted from the first
rising edge of the reset's clock after the pin changes, the pin changing at
least 100 ps before that edge.

1.1 Core reset
--------------

========================================  =====================================
Event                                     Rising ``core_clk`` edge
========================================  =====================================
top logic reset                           2nd edge after ``core_rst_n`` falls
unit logic reset                          3rd edge after ``core_rst_n`` falls
top logic runs again                      from the 4th edge after it rises
first header accepted                     the one sampled at the 4th edge after
                                          ``core_rst_n`` rises
========================================  =====================================

``core_rst_n`` must be held low for at least 4 ``core_clk`` edges. A core
reset clears the header pipe, the crossbar, the units' pipes and the table,
aborts BIST, clears both error counters and returns every core-domain
register of section 5 to its reset value, so ``HOLD`` is set and
``dec_stall`` stays high until the control plane has reloaded the words and
cleared ``HOLD``. While the core logic is in reset, ``dec_valid``,
``res_valid`` and ``dec_recirc`` are low and ``dec_stall`` is high, and
headers are ignored. Headers sampled before the first accepted one are
dropped. The register pairs in the banks are not cleared. An update whose
``res_*`` beat has not left the block when the reset arrives may or may not
have been written. The match stage must drop every packet in recirculation
across a core reset.

The ring keeps running through a core reset, and every frame is answered
within the bound of section 5.1. A frame whose last byte reaches its node
while ``core_rst_n`` is low is refused. One that reaches it in the 4
``ring_clk`` cycles after ``core_rst_n`` rises may be refused, and a later
one is served. A refused frame has no effect, so a refused write leaves the
register at its reset value. A frame whose register access the core logic
made before the reset arrived is done: a read returns the value that the
register held then, and the reset clears a written register after the
write.

1.2 Ring reset
--------------

========================================  =====================================
Event                                     Rising ``ring_clk`` edge
========================================  =====================================
top ring node reset                       2nd edge after ``ring_rst_n`` falls
unit ring nodes reset                     3rd edge after ``ring_rst_n`` falls
first ring byte accepted                  the one sampled at the 4th edge after
                                          ``ring_rst_n`` rises
========================================  =====================================

``ring_rst_n`` must be held low for at least 4 ``ring_clk`` edges. A ring
reset drops every frame on the ring and every access under way, and
``ring_out_valid`` is low while the nodes are in reset. Traffic keeps
running on the words already loaded, since the configuration registers are
in the core domain and keep their values. A write whose frame is dropped by
a ring reset may or may not have taken effect. The core side of each
crossing is cleared through its own synchronizer of the ring reset, so the
first frame after the reset is served normally.

2 Ports of the top ``salu``
===========================

All header, decision and result ports are on ``core_clk``, sampled or
launched at its rising edge, and sit on the west edge in the committed pin
order. The table below lists them.

===========================  =====  =====  ===========================================
Port                         Dir    Width  Meaning
===========================  =====  =====  ===========================================
``hdr_valid``                in     1      a header is on the port this cycle
``hdr_replay``               in     1      the header is a recirculated packet
``hdr_field``                in     256    eight 32-bit candidate fields, field f in
                                           bits 32f+31 to 32f
``hdr_timestamp``            in     32     ingress timestamp, compared modulo 2^32
``hdr_tag``                  in     16     packet tag, unique among packets in flight
``hdr_unit_en``              in     8      units that execute for this packet
``hdr_instr_sel``            in     16     2 bits a unit, unit u in bits 2u+1 to 2u
``dec_valid``                out    1      a decision is on the port
``dec_tag``                  out    16     the decided packet's tag
``dec_recirc``               out    1      the packet must be recirculated
``dec_unit_mask``            out    8      units on which the packet was deferred
``dec_stall``                out    1      stop sending new packets (section 4.6)
``res_valid``                out    1      a result is on the port
``res_tag``                  out    16     the packet's tag
``res_unit_valid``           out    8      units that committed an update
``res_data``                 out    512    64 bits a unit, unit u in bits 64u+63 to
                                           64u, zero where ``res_unit_valid`` is 0
===========================  =====  =====  ===========================================

The ring, clock, reset and test ports are on the south edge. The table below
lists them.

===========================  =====  =====  ===========================================
Port                         Dir    Width  Meaning
===========================  =====  =====  ===========================================
``ring_in_data``             in     8      ring byte, on ``ring_clk``
``ring_in_valid``            in     1      the byte is part of a frame
``ring_out_data``            out    8      ring byte, on ``ring_clk``
``ring_out_valid``           out    1      the byte is part of a frame
``core_clk``, ``ring_clk``   in     1      clocks
``core_rst_n``,              in     1      resets, active low, asynchronous
``ring_rst_n``
``scan_en``                  in     1      scan shift enable, 0 in function
``test_mode``                in     1      test mode, 0 in function
``scan_in``                  in     36     chain inputs (section 7)
``scan_out``                 out    36     chain outputs
===========================  =====  =====  ===========================================

2.1 Header to decision and result
---------------------------------

Cycle 0 is the cycle after the rising edge that samples the header. The
decision for a valid header is on ``dec_*`` in cycle 5, so header to
decision is 5 cycles counted in edges (the limit is 6), and the result is on
``res_*`` in cycle 8. While ``dec_valid`` is 0, ``dec_recirc`` and
``dec_unit_mask`` are 0, and while ``res_valid`` is 0, ``res_unit_valid``
and ``res_data`` are 0. Every valid header gives exactly one ``dec_valid`` and
one ``res_valid`` beat, in header order, one per cycle at most. The block
never stops accepting headers. Throughput is one header and one update per
unit every cycle.

``dec_recirc`` is 1 when any unit was deferred, and ``dec_unit_mask`` names
those units. The recirculation path must return such a packet with
``hdr_replay`` = 1, the same tag, timestamp, fields and ``hdr_instr_sel``,
and ``hdr_unit_en`` equal to ``dec_unit_mask``. ``res_unit_valid`` names the
units that committed, whose ``res_data`` lanes carry the result that the
unit's instruction selects (section 3.3). A unit that is not enabled, or was
deferred, shows 0 in both.

2.2 Match-stage obligations
---------------------------

The match stage and recirculation path around the block must keep these
rules, and the testbench that stands in for them keeps them too.

- Tags are unique among packets in the block or in recirculation. A packet
  leaves the block with the ``res_*`` beat of its last pass
  (``dec_recirc`` = 0), so its tag may be on the pins again in that cycle.
- Timestamps of the packets in the block or in recirculation lie within
  2^31 - 1 of each other. Otherwise the age order of section 4.1 is cyclic,
  entries on one key wait for each other, and nothing commits on that key
  until age-out.
- When ``dec_stall`` is high on the pins in cycle S, no new header
  (``hdr_replay`` = 0) may be on the pins in cycle S+3 or later, until
  ``dec_stall`` has been seen low. Replays are never stopped.
- Replays and new packets reach the block through the same header port.
  Because recirculated packets re-enter behind new packets already in the
  chip's pipe, the match stage holds new packets that it stops in a side
  buffer, so that replays can pass them. Without it a stopped new packet
  blocks the replays that must empty the table, and the stage hangs until
  age-out.
- Packets in recirculation across a core reset are dropped.
- An instruction word or select word is rewritten only while no packet in
  the block or in recirculation selects it (section 5.4).

3 Stateful unit behaviour
=========================

3.1 Keys and register pairs
---------------------------

Each unit holds 1,024 register pairs of 64 bits in eight banks. The unit's
index is folded to 10 bits by its fold mode, and the key of an update is the
pair (unit, folded index). Bank is folded index bits 2 to 0 and row is bits
9 to 3. The banks are not reset at power-up or by a reset. BIST (section 6)
leaves every pair at zero, and is how the control plane clears them.

==============  ==================================================================
``FOLD`` bit 0  Folded index
==============  ==================================================================
0               ``index[9:0]``
1               ``index[9:0] ^ index[19:10] ^ index[29:20] ^ {8'b0, index[31:30]}``
==============  ==================================================================

3.2 Operands
------------

For unit u and select value s = ``hdr_instr_sel[2u+1:2u]``, the top's select
word ``XSEL[u][s]`` picks the index and both operands from the header. A
source code picks one of these values.

======  ==============================
Code    Source
======  ==============================
0 to 7  header field 0 to 7
8       ``hdr_timestamp``
9       the constant 1
10-15   the constant 0
======  ==============================

The index is always a header field (3-bit code). Operand A feeds the low
lane and operand B the high lane.

3.3 Instruction word
--------------------

The unit holds four instruction words ``INSTR[0]`` to ``INSTR[3]``, and a
packet uses the word that s selects, captured once when the packet enters
the unit. The word's fields are listed below.

=========  ============  ===================================================
Bits       Field         Meaning
=========  ============  ===================================================
2:0        ``OP_LO``     operation of the low lane (bits 31:0 of the pair)
5:3        ``OP_HI``     operation of the high lane (bits 63:32)
9:6        ``SHIFT_LO``  right shift of the low lane's scaled product
13:10      ``SHIFT_HI``  right shift of the high lane's scaled product
15:14      ``COND``      condition for the whole update
16         ``RES_OLD``   0: result is the new pair, 1: the old pair
=========  ============  ===================================================

Each lane computes its new value from its old value v and its operand x,
both 32 bits and unsigned, with arithmetic modulo 2^32.

====  ==========  ==========================================
Code  Name        New value
====  ==========  ==========================================
0     KEEP        v
1     ADD         v + x
2     MIN         the smaller of v and x
3     MAX         the larger of v and x
4     SET         x
5     SCALE       (v[15:0] * x[15:0]) >> SHIFT, 32 bits
6     SUB         v - x, or 0 where x > v while ``SUB_FLOOR``
                  is 1 (from release 1.2, section 5.3)
7     CLEAR       0
====  ==========  ==========================================

The floor acts on each lane on its own, and ``COND`` and ``RES_OLD`` treat
the floored value as any other new value.

``COND`` compares operand A with the old low lane, unsigned: 0 always, 1 when
A > v_lo, 2 when A < v_lo, 3 when A = v_lo. When the condition fails the pair
is left as it was, the update still counts as committed, and the result is
the old pair whatever ``RES_OLD`` says. The result of a committed update is
the new pair, or the old pair when ``RES_OLD`` is 1.

3.4 Read-modify-write pipe
--------------------------

A unit accepts one update every cycle. Its bank read is sampled at the edge
that ends cycle 3 and its write-back at the edge that ends cycle 7, so read
to write-back is 4 cycles (the limit is 6) and the hazard window W is 4: a
packet whose update on a key is committed defers a later packet on that
key that enters 1 to 4 headers later, and one 5 headers later reads the
written value. The testbench measures this as ``rmw_window_cycles``.

4 Hazards, order and replay
===========================

4.1 Age order
-------------

Timestamp a is before b when b - a, taken modulo 2^32 as an unsigned number,
lies in 1 to 2^31 - 1. Packet P is older than packet Q when its timestamp is
before Q's. When neither timestamp is before the other (equal, or exactly
2^31 apart), the earlier allocation is older. An entry of the deferred-key
table ranks by its allocation, a deferred packet that got no entry ranks as
allocated at its own decision, and a packet that has no entry (every new
packet, and a replay whose entry is gone) ranks after every entry that
exists at its decision, and after every packet ahead of it that had no
entry.

4.2 Deferred-key table
----------------------

The table has 16 entries, one for each deferred packet. An entry holds the
packet's timestamp and tag, its allocation rank, its age, a mask of the
units it is deferred on, and for each such unit the folded index. A
replay takes every valid entry with its timestamp and tag as its own. A new
packet has no own entry, whatever its timestamp and tag.

4.3 Decision
------------

The decision for packet P treats each enabled unit u on its own. Unit u is
blocked when either of these holds.

- Hazard: an update on P's key at u is ahead of P in the unit's pipe (1 to 4
  headers ahead), and the top either committed it, or deferred it and it is
  older than P. Updates ahead that were deferred and are younger than P are
  ignored, because they write nothing and must follow P.
- Order: an entry other than P's own holds P's key at u and is older than P.

A blocked unit writes nothing, and an unblocked unit commits its update.
After the decision the table changes as follows.

=================================  ==============================================
Case                               Table
=================================  ==============================================
no unit blocked, no own entry      unchanged
no unit blocked, own entry         own entry freed
some unit blocked, own entry       own entry's mask becomes the blocked units
some unit blocked, no own entry    a free entry is allocated with the blocked
                                   units, or none if the table is full and
                                   ``ORDER_ERRORS`` counts the packet
=================================  ==============================================

A replay that finds no own entry (its entry was aged out) is handled
exactly as a new packet, including its rank. Whether P is blocked does not
depend on how many entries are free.

4.4 Age-out
-----------

Each entry's age counts core cycles from its allocation, and restarts each
time its replay reaches the table lookup. When the age exceeds
``MAX_AGE`` the entry is freed and ``AGE_ERRORS`` counts it. An entry is
kept for at least ``MAX_AGE`` cycles after its last replay and freed within
``MAX_AGE`` + 8 cycles of it. Age-out runs in every cycle, also while the
stage is stalled, held or idle. ``MAX_AGE`` should exceed the recirculation
loop's longest round trip. Values below 64 are not supported.

4.5 Outcomes where requests meet
--------------------------------

The table below states the outcome wherever two requests meet on one key or
resource.

==================================================  =========================================
Case                                                Outcome
==================================================  =========================================
two packets on one key, 1 to 4 headers apart        the second is deferred if the first
                                                    committed, or was deferred and is older
two packets on one key, 5 or more apart, no         both commit, the second reads the first's
entry on the key                                    write
replays of one key returning in any order           each key's updates commit in timestamp
                                                    order; a younger replay waits behind an
                                                    older entry
new packet older than an entry on its key           it commits ahead of the entry's packet
equal timestamps                                    the earlier allocation first; a new packet
                                                    after every entry
timestamps across the 2^32 wrap                     ordered modulo 2^32 as in 4.1
sender ignores ``dec_stall``, table full            packet deferred on its blocked units with
                                                    no entry, ``ORDER_ERRORS`` + 1; order on
                                                    its keys is then not assured
replay lost or delayed past ``MAX_AGE``             entry freed, ``AGE_ERRORS`` + 1; a later
                                                    replay is a new packet, and if it finds
                                                    the table full ``ORDER_ERRORS`` + 1
BIST running on unit u, a header enables u          u is blocked for that packet (4.3 applies
                                                    as if hazard), so nothing is written
instruction word rewritten while a packet           each packet uses the old or the new word
selects it                                          whole; which one is free
ring read and write of one register                 served in ring order (one frame at a time)
==================================================  =========================================

4.6 Stall
---------

``dec_stall`` is high while the core logic is in reset, while ``HOLD`` is
1, while any unit's BIST runs, and while fewer than 10 table entries are
free. It rises at most one cycle after the ``dec_valid`` beat of the
decision that left fewer than 10 free. It falls at most one cycle after the
``dec_valid`` beat, or the age-out, that leaves 10 or more free, when no
other cause holds. With the match stage's 2-cycle reaction (section 2.2) at
most 9 new packets reach a decision after that one, 4 already in the block
and 5 on the pins, and each allocates at most one entry, so an obedient
match stage never fills the table unless an entry has aged out. A replay
whose entry aged out allocates again when it returns, and ``dec_stall``
does not stop replays, so after an age-out the table can be full even for
an obedient sender, and that replay is counted in ``ORDER_ERRORS``. The
margin is exact: the 10-entry threshold and the 2-cycle reaction leave no
spare entry.

5 Configuration ring
====================

5.1 Frames
----------

The ring carries one byte and a valid bit each ``ring_clk`` cycle, through
the top's node (address 0), then unit 0 to unit 7 (addresses 1 to 8), and
back to ``ring_out_*``. A frame is 7 bytes with ``ring_in_valid`` high on
each, and frames are separated by at least one cycle with valid low. The
host keeps at most one frame on the ring at a time.

======  =====================================================================
Byte    Contents
======  =====================================================================
0       node address
1       bit 0: 1 write, 0 read; bits 2:1 status; bits 7:3 zero
2       register address
3 to 6  data, least significant byte first
======  =====================================================================

The host sends status 00. A node that does not own the address passes every
byte on unchanged after one ``ring_clk`` cycle, so a byte of a frame that no
node owns, on ``ring_in_*`` in cycle k, is on ``ring_out_*`` unchanged in
cycle k + 10. The node that owns the address takes the frame off the ring,
performs the access in the core domain, and sends the frame on with status
01 (done) or 10 (refused), and its first byte leaves the node within 64
``ring_clk`` cycles after the node took the frame's last byte. A read
returns the register in bytes 3 to 6, with unused bits zero. A refused
frame keeps the data that it came with. A write that is done keeps its data
too. Bytes that reach a node while it is sending its own frame are dropped.

5.2 Top registers (node 0)
--------------------------

The top's registers are listed below. All are in the core domain.

================  ========  ====  ========  =======================================
Register          Addr      R/W   Reset     Contents
================  ========  ====  ========  =======================================
``CTRL``          0x00      RW    0x1       bit 0 ``HOLD``: forces ``dec_stall``
``STATUS``        0x01      R     --        bits 4:0 free entries, bit 5 stage
                                            idle, bits 13:6 BIST running per unit
``MAX_AGE``       0x02      RW    0x7FFF    bits 14:0, in core cycles
``ORDER_ERRORS``  0x03      RW    0x0       bits 15:0, saturating; a write clears
``AGE_ERRORS``    0x04      RW    0x0       bits 15:0, saturating; a write clears
``XSEL[u][s]``    0x20 +    RW    0x0       bits 2:0 index field, bits 6:3 operand
                  4u + s                    A source, bits 10:7 operand B source
================  ========  ====  ========  =======================================

The stage is idle when ``HOLD`` is 1 and no valid header has been sampled in
the last 16 core cycles. A unit is idle when the stage is idle and no table
entry has that unit in its mask.

5.3 Unit registers (nodes 1 to 8)
---------------------------------

Each unit's registers are listed below. All are in the core domain.

=============  ======  ====  ========  =======================================
Register       Addr    R/W   Reset     Contents
=============  ======  ====  ========  =======================================
``FOLD``       0x00    RW    0x0       bit 0 fold mode, bit 1 ``SUB_FLOOR``
                                       (section 3.3, release 1.2); a write
                                       sets both and is refused unless the
                                       unit is idle; release 1.1 and 1.0
                                       read bit 1 as 0 and ignore a 1
                                       written there
``BIST``       0x01    RW    0x0       write bit 0 = 1: start, refused unless
                                       the unit is idle and while its BIST
                                       runs; read: bit 0 running, bit 1
                                       done, bit 2 fail, bits 5:3 lowest
                                       failing bank, 0 when bit 2 is 0
``INSTR[s]``   0x08+s  RW    0x0       bits 16:0, the word of section 3.3
=============  ======  ====  ========  =======================================

5.4 Access rules
----------------

An access to an address that the node does not have, and a write to a
read-only register, is refused. A write of ``BIST`` with bit 0 = 0 does
nothing and is done. ``FOLD`` and a BIST start are refused unless the unit
is idle, because a fold change orphans table entries and BIST takes the
bank ports from live traffic. A BIST start is also refused while the unit's
BIST runs. ``SUB_FLOOR`` is written with ``FOLD``, so no
update is in the unit's pipe when it changes. ``INSTR`` and ``XSEL`` may be
written at any time, but the control plane rewrites only a word that no
packet selects and then switches ``hdr_instr_sel``.

6 Memory BIST
=============

Each unit runs a March C- test over all eight banks at once, through both
ports, on ``core_clk``. The start is accepted only while the unit is idle
(section 5.2) and its BIST is not running (section 5.3). While BIST runs, ``BIST`` bit 0 is 1 and ``dec_stall`` is
high, and a header that enables the unit is deferred on it. The unit's
``ctl_bist_busy`` rises in the cycle after the start is accepted and falls
no earlier than 8 cycles after BIST's last bank access, so no packet that
read a bank during BIST is committed. A run takes
under 1,500 core cycles. At its end bit 1 is set, bit 2 tells whether any
read differed from the expected data and bits 5:3 give the lowest failing
bank. A start clears bits 5:1. BIST leaves every register pair of the unit
at zero. A core reset aborts it and clears the status.

7 Test
======

Every flop is a scan flop except the reset synchronizers' own. Chains are
built per clock domain. Unit u has four chains on ``scan_in[4u+3:4u]`` and
``scan_out[4u+3:4u]``. The top's own core-domain chains are 32 to 34, and
its ring-domain chain is 35. With ``scan_en`` = 1 each chain shifts one bit
per rising edge of its clock, and with ``test_mode`` = 1 the clock gates
are held open by their test enable. BIST is run from the ring in function
mode.

8 Unit partition ``salu_unit``
==============================

The unit's ports all lie on its west edge, facing the top's spine. Each is
driven by or captured in a register at the unit's edge. Cycles are those of
the packet, as in section 2.1. The table below lists them.

===================  ====  =====  ===========  ==============================
Port                 Dir   Width  Cycle        Meaning
===================  ====  =====  ===========  ==============================
``xb_valid``         in    1      1            an update for this unit
``xb_index``         in    32     1            index before the fold
``xb_opa``           in    32     1            operand A
``xb_opb``           in    32     1            operand B
``xb_instr_sel``     in    2      1            instruction word select
``hz_index``         out   10     3            folded index of the packet
``hz_match``         out   4      4            bit k: the valid update 1+k
                                               headers ahead has the same
                                               folded index
``cm_valid``         in    1      5            the packet in cycle 5 is
                                               valid for this unit
``cm_commit``        in    1      5            commit its update
``res_valid``        out   1      7            a committed update
``res_data``         out   64     7            its result, zero otherwise
``ctl_idle``         in    1      level        the unit is idle (5.2)
``ctl_bist_busy``    out   1      level        BIST is running
``ring_*``           both  18     ring         one hop of the ring
``ring_address``     in    4      static       the unit's ring address,
                                               tied to 1 + u at the top
``core_clk``,        in    1                   clocks
``ring_clk``
``core_rst_n``,      in    1                   synchronous resets from the top
``ring_rst_n``
``scan_en``,         in    1                   test controls
``test_mode``
``scan_in``,         both  4                   chains
``scan_out``
===================  ====  =====  ===========  ==============================

``hz_match`` bit k covers the update in the unit's pipe stage 4 + k when
the packet is in stage 3, so bit 3 is the update whose write-back is
sampled at the same edge as this packet's read.
