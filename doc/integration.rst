.. ============================================================================
.. integration.rst  --  Labuan-SALU integration notes for the chip
.. ============================================================================

=============================
Labuan-SALU integration notes
=============================

Labuan-SALU is the stateful ALU stage of one match-action stage. Every core
cycle it takes one header from the match stage, returns a decision five
cycles later and a result three cycles after that, and updates a 64-bit
register pair in each of its eight stateful units. The block is delivered
as one hard macro ``salu``, which contains eight placed copies of the
hardened partition ``salu_unit``. It is built in ASAP7 for 1.06 GHz at the
slow corner (SS, 0.63 V, 100 C) and has one supply, VDD and VSS.

The ports, registers and outcomes are defined in *Labuan-SALU interface*.

1 Placement and supply
======================

1.1 Outline
-----------

Releases 1.2 and 1.2.1 hand over the compact outline with spare cells
(``OUTLINE=spare``, the default) and revision SUB_FLOOR (section 9). Their
outline, pins and bumps are release 1.1's (``OUTLINE=compact``). ``make
release-1.1-layouts`` rebuilds release 1.1's layouts as delivered and
compares them with the release's. The block is a rectangle of 241.92 x 362.88 um (87,788 um2), its
west edge 1.5 times its north edge, and its views are written in R0. In
that orientation a spine of top logic, 62.688 um wide, runs along the west
edge, and the eight units of 167.184 x 36.72 um stand in one column east of
it, unit 0 at the north, 8.016 um apart. Rows start 6 um inside the die
edge. The derivation is in *Labuan-SALU floorplan*, section 5.

Release 1.0's outline (``OUTLINE=base``) stays buildable from the same
checkout, and ``make release-1.0-layouts`` rebuilds release 1.0's layouts
as delivered. The outlines differ as follows.

=====================  ==========================  ==========================
Item                   Release 1.1 (compact)       Release 1.0 (base)
=====================  ==========================  ==========================
die                    241.92 x 362.88 um          276.48 x 414.72 um
                       (87,788 um2)                (114,662 um2)
unit                   167.184 x 36.72 um          142.128 x 43.2 um
spine                  62.688 um                   122.3 um
bumps                  5 columns x 8 rows, 40      6 columns x 9 rows, 54
=====================  ==========================  ==========================

Signals route on M2 to M7 inside the block, and M8 and M9 carry supply
only. The abstract view blocks every layer that the block uses, M1 to M9,
over the whole outline, so no chip wiring can cross the block. No keep-out
around the outline is specified, and the layout draws no blockage at its
edge.

1.2 Pins
--------

The header, decision and result pins lie on the west edge, alternately on
M4 and M6, in the order of ``pin_order.txt``. That file lists each of the
894 west-edge port bits from north to south with its band, and it is
handed over with the views. Each unit's lane of ``res_data`` lies beside
that unit at a pitch of 0.384 um, and the remaining pins form a center band
at mid-height at a pitch of 0.144 um. The table below gives the bands from
north to south, each bus with its most significant bit to the north.

==================  ===========================================================
Band                Ports, north to south
==================  ===========================================================
unit 0 to unit 3    ``res_data[63:0]``, ``[127:64]``, ``[191:128]``,
                    ``[255:192]``, one lane beside each unit
center              ``hdr_field[255:128]``, ``hdr_instr_sel[7:0]``,
                    ``hdr_unit_en[3:0]``, ``hdr_valid``, ``hdr_replay``,
                    ``hdr_tag``, ``hdr_timestamp``, ``dec_valid``,
                    ``dec_tag``, ``dec_recirc``, ``dec_unit_mask``,
                    ``dec_stall``, ``res_valid``, ``res_tag``,
                    ``res_unit_valid``, ``hdr_unit_en[7:4]``,
                    ``hdr_instr_sel[15:8]``, ``hdr_field[127:0]``
unit 4 to unit 7    ``res_data[319:256]``, ``[383:320]``, ``[447:384]``,
                    ``[511:448]``, one lane beside each unit
==================  ===========================================================

The other 96 pins lie on the south edge on M5, at a pitch of 0.384 um and
centred on the spine. From west to east they are ``scan_in[0]`` to
``scan_in[35]``, ``ring_in_data[0]`` to ``[7]``, ``ring_in_valid``,
``ring_rst_n``, ``core_rst_n``, ``ring_clk``, ``core_clk``, ``scan_en``,
``test_mode``, ``ring_out_data[0]`` to ``[7]``, ``ring_out_valid`` and
``scan_out[0]`` to ``scan_out[35]``.

1.3 Bumps
---------

The block is fed only through bumps standing on its own M9 straps, and it
has no supply pins at its edge. The bumps lie on a 48 um grid centred on
the die, each a 16 um pad. Each column carries one net, and the columns
alternate from the west, VDD first. The compact die holds 5 columns by 8
rows, so VDD has three columns (24 bumps) and VSS two (16). The table below
gives the bump centres from the block's lower left corner in R0.

=======  ==========================================  =======================
Net      Columns (x)                                 Rows (y)
=======  ==========================================  =======================
VDD      24.96, 120.96, 216.96 um                    13.44 um + 48 um k,
                                                     k = 0 to 7
VSS      72.96, 168.96 um                            same rows
=======  ==========================================  =======================

The chip must place a bump of the right net at each of the 40 positions.
Sign-off feeds VDD at 648 and VSS at 432 ideal points, 2 um apart along the
three M9 straps under each pad (``signoff/salu_bumps_compact.toml``,
generated from the layout), so bump and package resistance is in no drop
figure of section 8. Release 1.0's outline has 6 columns by 9 rows (54
bumps, VDD at 18.24, 114.24, 210.24 um, VSS at 66.24, 162.24, 258.24 um,
rows at 15.36 um + 48 um k), fed as ``signoff/salu_bumps_base.toml`` gives.

1.4 Supply grid
---------------

The top's grid takes current from the bumps down to the spine's cells and
to the units' M6 supply pins. The layers are listed below, and the unit's
own grid is in *Labuan-SALU floorplan*, section 2.4.

======  ==================================================  ==================
Layer   Straps                                              Connects
======  ==================================================  ==================
M1, M2  rails on every row                                  spine cells
M5, M6  the unit's pitches, over the spine and channels     rails to M7
M7      0.544 um, 10.8 um a net, 5.4 um over the units      M6 and unit pins
M8      two straps of 2 um, 24 um a net                     M7 to M9
M9      three straps of 2 um, 6.4 um apart, in each column  the bumps
======  ==================================================  ==================

Each of the units' 144 M6 supply pins takes V6 cuts from an M7 strap of
its net. Note that the M9 straps reach the north and south edges.

The compact outline's IR ECO added straps to this grid where its run before
the ECO found the drop highest (*Compact top IR ECO*). The table below lists
them. The handed-over layout is the one after the ECO.

======  ======================================================  ================
Layer   Added straps                                            Where
======  ======================================================  ================
M8      22 VDD straps, 2 or 1.472 um: 19 from x 120 to 218 um   units 3 to 5 and
        at y 84 to 234 um, 3 from x 24 to 122 um at y 168 to    the spine's east
        228 um                                                  side, mid-height
M8      28 VSS straps: 12 from x 8.5 to 74 um at y 120 to 216   spine west half,
        um, 16 over units 0 and 7 from x 72 to 170 um           units 0 and 7
M9      VDD at x 21.76, 28.16, 117.76, 124.16, 213.76, 220.16   in the columns
        um; VSS at 69.76, 76.16, 165.76, 172.16 um
M9      VDD at x 60.00 and 159.55 um; VSS at 9.48, 15.55 and    spine and units,
        150.00 um                                               between columns
======  ======================================================  ================

The M9 straps added in the columns lie halfway between a column's straps,
under its pads, but sign-off feeds only the column's original straps, so
the bump positions and nets do not change. Release 1.0's added straps are
listed in its ECO record (*Top IR ECO*).

2 Clocks and resets
===================

2.1 Clocks
----------

The block has two clocks, asynchronous to each other, and both run in
every mode. The periods below are those of the constraints.

==============  ==========  ==========  ======================================
Clock           Function    Shift       Runs
==============  ==========  ==========  ======================================
``core_clk``    943 ps      10000 ps    header pipe, crossbar, deferred-key
                (1.06 GHz)              table, units' pipes, BIST,
                                        configuration registers
``ring_clk``    4000 ps     10000 ps    configuration ring nodes in the top
                (250 MHz)               and every unit
==============  ==========  ==========  ======================================

No phase relation between the two is needed. Each crossing is a four-phase
request and acknowledge through a synchronizer, with the data held still
while the request is up. The constraints bound every path between the
clocks to 900 ps and remove hold between them, and the chip's constraints
must treat the pair the same way. Setup uncertainty is 30 ps, hold
uncertainty 8 ps, and cells and nets carry 5% early and late derates.
The clock pins are assumed driven by ``BUFx8_ASAP7_75t_L``.

In run route-7 (working tree on commit 45a92e7, *Top back end*)
``core_clk`` reaches the top's registers 409.7 ps after the pin on the mean
at SS and 248.3 ps at FF. The timing views carry this insertion delay.

2.2 Port budgets
----------------

The constraints give the chip the delays below outside the block, counted
from the mean clock arrival at the block's port registers. Inputs are
assumed driven by ``BUFx4_ASAP7_75t_L`` and every output is loaded with
5 fF. Minimum delays are 0. The budgets are derived in *Labuan-SALU timing
budgets*, section 3.

=================================  ========  ===========  ==========
Ports                              Clock     Function     Shift
=================================  ========  ===========  ==========
``hdr_*`` (in)                     core      380 ps       4000 ps
``dec_*`` (out)                    core      470 ps       4000 ps
``res_*`` (out)                    core      420 ps       4000 ps
``ring_in_*``, ``ring_out_*``      ring      1800 ps      4000 ps
``scan_in``, ``scan_out``          chain's   40%          4000 ps
=================================  ========  ===========  ==========

2.3 Resets
----------

``core_rst_n`` and ``ring_rst_n`` are active low and asynchronous at the
pins. Each enters a two-stage synchronizer in the top, whose output feeds
one distribution register. That register resets the top's logic
synchronously and drives the units' reset ports, and each unit captures
its reset in one register of its own, so the clocks must run during reset.
The reset pins are bounded to 900 ps to the synchronizers' clear pins, and
removal is not checked.

Each reset must be held low for at least 4 edges of its clock. The first
header is accepted at the 4th ``core_clk`` edge after ``core_rst_n`` rises,
and the first ring byte at the 4th ``ring_clk`` edge after ``ring_rst_n``
rises (*Labuan-SALU interface*, section 1).

A core reset alone clears the header pipe, the crossbar, the units' pipes
and the table, aborts BIST, clears both error counters and returns every
core-domain register to its reset value. ``HOLD`` is therefore set and
``dec_stall`` stays high until the control plane has reloaded the words
and cleared ``HOLD``. The register pairs in the banks are not cleared. The
ring keeps running, and the frames that its nodes refuse around the reset
are given in *Labuan-SALU interface*, section 1.1.

A ring reset alone drops every frame on the ring and every access under
way, and ``ring_out_valid`` is low while the nodes are in reset. Traffic
keeps running on the words already loaded, because the configuration
registers are in the core domain. A write whose frame was dropped may or
may not have taken effect.

3 Match-stage obligations
=========================

The block never stops accepting headers, so flow control is left to the
match stage and the recirculation path. They must keep the rules below,
which are stated in full in *Labuan-SALU interface*, section 2.2.

``dec_stall`` is high while fewer than 10 of the 16 table entries are free,
and also during a core reset, while ``HOLD`` is 1 and while any unit's BIST
runs. It rises at most one cycle after the ``dec_valid`` beat of the
decision that left fewer than 10 free. When ``dec_stall`` is high on the
pins in cycle S, the last new header (``hdr_replay`` = 0) may be on the
pins in cycle S + 2. From S + 3 on no new header may be sent until
``dec_stall`` has been seen low. Replays are never stopped. The threshold
of 10 covers the 9 new packets that can still reach a decision, with no
spare entry (*Labuan-SALU design specification*, section 4.1).

Replays and new packets share the header port, and recirculated packets
re-enter behind new packets already in the chip's pipe. The match stage
must therefore hold the new packets that it stops in a side buffer, so
that replays can pass them. Without it a stopped new packet blocks the
replays that must empty the table, and the stage hangs until age-out.

The other rules are these:

- Tags are unique among packets in the block or in recirculation.
- Timestamps of the packets in the block or in recirculation lie within
  2^31 - 1 of each other, because age order is taken modulo 2^32.
- A packet with ``dec_recirc`` = 1 returns with ``hdr_replay`` = 1, the
  same tag, timestamp, fields and ``hdr_instr_sel``, and ``hdr_unit_en``
  equal to ``dec_unit_mask``.
- ``MAX_AGE`` is set above the recirculation loop's longest round trip,
  and at least 64.
- Packets in recirculation across a core reset are dropped.
- An instruction or select word is rewritten only while no packet in the
  block or in recirculation selects it.

4 Configuration ring
====================

The ring is a byte-wide daisy chain on ``ring_clk``. It enters at
``ring_in_*``, passes the top's node (address 0) and then units 0 to 7
(addresses 1 to 8), and leaves at ``ring_out_*``. A frame is 7 bytes with
valid high on each, followed by at least one idle cycle, and the host keeps
at most one frame on the ring. A frame that no node owns leaves the block
10 ``ring_clk`` cycles after it enters. The owning node returns it marked
done or refused, within the bound of *Labuan-SALU interface*, section 5.1.

The registers are listed below. All are in the core domain. Their fields
and access rules are in *Labuan-SALU interface*, sections 5.2 to 5.4.

=============  ================  ===============  ====  ========
Node           Register          Address          R/W   Reset
=============  ================  ===============  ====  ========
0 (top)        ``CTRL``          0x00             RW    0x1
0 (top)        ``STATUS``        0x01             R     --
0 (top)        ``MAX_AGE``       0x02             RW    0x7FFF
0 (top)        ``ORDER_ERRORS``  0x03             RW    0x0
0 (top)        ``AGE_ERRORS``    0x04             RW    0x0
0 (top)        ``XSEL[u][s]``    0x20 + 4u + s    RW    0x0
1 + u (unit)   ``FOLD``          0x00             RW    0x0
1 + u (unit)   ``BIST``          0x01             RW    0x0
1 + u (unit)   ``INSTR[s]``      0x08 + s         RW    0x0
=============  ================  ===============  ====  ========

5 Test
======

5.1 Modes
---------

The block is timed in three modes, each with its own constraint file. The
table below gives the static settings that the chip must apply.

=========  ===================  ==============  ===============================
Mode       Clocks               ``scan_en``,    Purpose
                                ``test_mode``
=========  ===================  ==============  ===============================
func       943 ps and 4000 ps   0, 0            normal operation
shift      both 10000 ps        1, 1            scan shift, every clock gate
                                                held open by its test enable
bist       943 ps and 4000 ps   0, 0            as func, with every unit's
                                                BIST active
=========  ===================  ==============  ===============================

5.2 Scan chains
---------------

Every flop of both levels is a scan flop except those of the reset
synchronizers. There are 36 chains, built per clock domain, and all their
ports lie on the south edge. The table below gives the numbering.

=========================  ====================  ============
Chains                     Level                 Clock
=========================  ====================  ============
4u, 4u + 1, 4u + 2         unit u, u = 0 to 7    ``core_clk``
4u + 3                     unit u                ``ring_clk``
32, 33, 34                 top                   ``core_clk``
35                         top                   ``ring_clk``
=========================  ====================  ============

Chain n runs from ``scan_in[n]`` to ``scan_out[n]``. The unit chains are
wired through the top to the units' west-edge ports. Within a level each
domain's flops are cut into bands of equal count by location, and each
chain runs out along one half of its band and back along the other, so
that it starts and ends near its ports. A chain of odd length ends in an
inverter at its ``scan_out``, so every chain passes its input bit through
unchanged. The flop order is written to ``chains.json`` beside each level's
layout. Both clocks must be pulsed in shift, because chains 4u + 3 and 35
shift on ``ring_clk``.

5.3 Memory BIST
---------------

Each unit runs a March C- test over its eight banks on ``core_clk``,
started from the ring in function mode. The sequence is as follows:

1. Set ``HOLD`` in ``CTRL`` (its reset value), which raises ``dec_stall``.
2. Read ``STATUS`` until bit 5 shows the stage idle, which needs ``HOLD``
   and no valid header in the last 16 core cycles. A unit is idle when, in
   addition, no table entry names it.
3. Write ``BIST`` of each unit with bit 0 = 1. The start is refused as
   *Labuan-SALU interface*, section 5.3, states.
4. Read ``BIST`` until bit 1 (done) is set. Bit 2 is the fail flag and
   bits 5:3 the lowest failing bank (*Labuan-SALU interface*, section 5.3).
5. Clear ``HOLD``.

Inside the block the top drives each unit's ``ctl_idle``. The unit raises
``ctl_bist_busy`` in the cycle after the start is accepted and drops it no
earlier than 8 cycles after BIST's last bank access. While any unit's BIST
runs, ``dec_stall`` is high, ``STATUS`` bits 13:6 show the running units,
and a header that enables a running unit is deferred on it, so traffic is
held off the banks. A run takes under 1,500 core cycles and leaves every
register pair of the unit at zero. A core reset aborts it.

6 Estimates
===========

The kit's register file ``fakeregfile_128x64`` has a typical timing view
only, and the unit's constraints derate its delays by 10% each way to stand
in for the slow and fast corners. It has no characterized power, so each
macro counts with the specification's 1.2 mW with both ports active. The
kit's Liberty carries placeholder clock-pin energies of about 6.7 mW a
macro, which the flow sets to zero, and the chip's power analysis must not
use them either.

The figures below therefore rest on assumed data and are estimates:

- the timing views of both levels, and every slack and skew figure that
  involves the banks (unit sign-off so-u3, flat timing on so-u3 and so-t1);
- every power figure, since 9.60 mW of a unit's 16.52 mW (so-u5) and
  76.8 mW of the block's 159.75 mW (so-t3) are the macros' assumed power;
- every static drop figure of section 8, which rests on that power.

Geometry, pins, bumps, cycle counts and the register map do not depend on
the macro's data.

7 Handed-over files
===================

``make handoff`` copies the views of both levels into ``build/handoff`` and
checks the copies. It reads built results only. For release 1.2.1
(``OUTLINE=spare``) these are the final design: the unit after its
functional ECO (``make func-eco func-eco-views``), the top after its IR ECO
with that unit inside (``make func-top func-top-views``), the sign-off runs
``salu_unit-func`` and ``salu-func`` of those layouts and the results of
``make flat-timing-func`` and ``make targets-func``. For releases 1.1 and
1.0 they are the top after its IR ECO, the unit, their runs and ``make
flat-timing-eco`` and ``make targets-eco``. ``make signoff`` builds all of
these from the checkout, runs every level's sign-off and the project's own
checks, and ends with ``make handoff``. The files of the top are listed
below.

=====================================  ==========================================
File                                   Contents
=====================================  ==========================================
``salu/salu.gds``                      final layout after the ECO, the units'
                                       GDS inside, register files empty cells
``salu/salu.lef``                      abstract: 990 signal pins, VDD and VSS
                                       straps, obstruction on M1 to M9
``salu/salu.v``                        final netlist, units as ``salu_unit``
``salu/salu_slow.lib``,                timing views at SS, TT and FF, each
``salu_typical.lib``,                  written in a session of its own
``salu_fast.lib``
``salu/salu.spef``                     parasitics of the final layout from its
                                       sign-off extraction
``salu/salu_func.sdc``,                stand-alone constraints of each mode,
``salu_shift.sdc``, ``salu_bist.sdc``  times in ps and loads in fF
``salu/pin_order.txt``                 west-edge pin order, north to south
``targets.json``                       targets table after the ECO
``flat_timing.json``                   flat timing of both levels after the ECO
=====================================  ==========================================

``build/handoff/salu_unit`` holds the same set for the unit. The kit has
one RC model, so each level's parasitics are handed over once and serve
every corner. In the timing views the setup and hold arcs include the
block's 5% OCV derate, and the clock-to-output arcs carry none. The port
delays of the stand-alone constraints count from the clock edge at the
block's clock pins.

The target checks the copies. The stand-alone constraints must load in
OpenSTA against the netlist and against the top's view and leave no port
unconstrained, and the LEF's pins must match the GDS's. The top's views
are compared with flat timing of the final netlists on every port arc at
SS and FF, with a tolerance of 10 ps. The views are written from the
sign-off extraction of the layout, the one handed over with them, each
gate input timed on its own as sign-off's timer does. In release 1.2 they
agree with flat timing within 2.61 ps on every arc (SS hold within 0.44
ps; *Release 1.2*); in release 1.1 within 8.3 ps (*Hand-off views and
checks*).

The unit's views are compared the same way with the unit's own flat
timing, the unit alone, its test controls left free as the views are
written (``make handoff-unit-timing``, not a step of ``make handoff``). In
release 1.2 they agree within 5.93 ps on every arc but seven
``ring_in_data`` input hold arcs at SS, where the slow view asks 10.3 to
10.7 ps more hold than flat timing, over the 10 ps tolerance (run uv-1).
The unit's views keep the layout tool's default timing of two gate inputs
on one net, since the top's layout reads them and releases 1.0 and 1.1
must stay byte-equal. The difference asks more hold than the unit needs,
so a chip team that times the unit from its views errs on the safe side on
those inputs. Written again with each gate input timed on its own (``make
handoff-unit-timing-own-inputs``) the views agree within 0.93 ps on every
arc; those views are a comparison and are not in the hand-off set
(*Release 1.2*, section 1.3).

8 Static IR drop
================

The drop limit is 3% per rail at 1.25 times power-virus power, shared as
1.8% for the top and 0.6% for a unit at the power that sign-off computes
(*Labuan-SALU design specification*, section 7.1). The figures before the
IR ECO are given below, at the typical corner and 0.70 V with ideal bump
sources. Runs so-t3 and so-u5 take power over the steady state of the
power-virus workload, and so-t1 over the whole workload run. The records
are *Top static drop before the ECO* and *Top sign-off*.

============  ========  ==========  =========  ========  ========
Run           Commit    Level       Power      VDD       VSS
============  ========  ==========  =========  ========  ========
so-t1         51c8840   top         134.4 mW   1.217%    0.908%
so-t3         87b4a45   top         159.75 mW  1.404%    1.241%
so-u5         87b4a45   unit        16.52 mW   0.214%    0.220%
so-t3, so-u5  87b4a45   sum x 1.25  --         2.023%    1.826%
c1-e          b5882af   top, ECO    159.77 mW  0.900%    0.885%
c1-e, c1-u    b5882af   sum x 1.25  --         1.393%    1.381%
============  ========  ==========  =========  ========  ========

The worst points before the ECO are 9.83 mV on VDD at unit 3 and 8.68 mV on
VSS in the spine beside unit 3. After the ECO they are 6.30 mV on VDD at
unit 2 and 6.19 mV on VSS at unit 1 (run c1-e, the ECO on the clean build
of b5882af). The release record gives the figures of the release build,
and *Top IR ECO* the changes and the maps.

9 Revisions
===========

Release 1.2 adds bit 1 of each unit's ``FOLD`` register, ``SUB_FLOOR``.
While it is 1, SUB (code 6) gives 0 in a lane whose operand exceeds its old
value, unsigned, instead of wrapping, so counters that must stop at zero
(credits, token buckets) can be kept with it. The bit is written with
``FOLD``, so a write is refused unless the unit is idle. A core reset
clears it and a ring reset keeps it. With the bit at 0 the block behaves
exactly as release 1.1 (*Labuan-SALU interface*, sections 3.3 and 5.3).

Release 1.1 and 1.0 read ``FOLD`` bit 1 as 0 and ignore a 1 written there,
so the release is told by writing ``FOLD`` of an idle unit with bit 1 set
and reading it back. The write must carry the fold mode in use in bit 0,
and bit 1 is cleared again afterwards where the floor is not wanted. The table
below gives the bit read back.

=============  ==========
Release        Bit 1 read
=============  ==========
1.2            1
1.1 and 1.0    0
=============  ==========

Releases 1.0, 1.1 and 1.2 as delivered differ from *Labuan-SALU
interface*, sections 1.1 and 2.1, around a core reset. Release 1.2.1 has
the interface's behaviour, with the same function, outline, pins and bump
plan as release 1.2. The table below gives the differences of the earlier
releases, each at every ring node, and how a chip team can avoid them.

=======================================  ==================================================
Seen in releases 1.0 to 1.2              Avoided by
=======================================  ==================================================
a frame refused around a short core      waiting for the reply of every frame before
reset may still have taken effect        ``core_rst_n`` falls, and sending none until 4
                                         ``ring_clk`` cycles after it rises
a read under way when the core reset     the same
arrives may come back done with 0
``res_data`` carries the units' last     reading ``res_data`` only while ``res_valid``
results for two edges after the top's    is 1
reset, with ``res_valid`` at 0
=======================================  ==================================================

10 Spare cells and metal-only changes
=====================================

From release 1.2 both levels carry spare cells, so that a later change of
function can be made in metal on a block that is placed 48 times. They are
fixed cells named ``spare_gNN_<function>``, in groups of 13 and a tie cell,
and stand over each level's logic area on a regular grid (*Labuan-SALU
floorplan*, section 6). The table below gives them by level.

=========  ======  ===============  ===========================================
Level      Groups  Spare cells      Place
=========  ======  ===============  ===========================================
salu_unit  8       104 and 8 ties   west of the bank row, over the register
                                    block, the ring node and both lanes
salu       28      364 and 28 ties  along the spine, over the crossbar, the
                                    deferred-key table, the decision logic and
                                    the ring node
=========  ======  ===============  ===========================================

Each group holds INVx1, INVx3, BUFx2, BUFx4, NAND2x1, NOR2x1, AND2x2, OR2x2,
AOI22x1, OAI21x1 and XOR2x1 in SLVT, two SDFHx1 scan flops in LVT and a
TIELOx1. Every input is tied low, every output is open, and the flops are
off the clock trees and the scan chains. Unused spares draw only leakage.

A metal-only change is made as release 1.2's was. The change is written in
the RTL as a patch on a copy, with the bench's additions. A script on the
routed unit finds the nets that the change joins from named registers and
from the values that nets take under case analysis, takes the nearest free
spares of each function, joins them, and routes again only the nets whose
pins changed. Equivalence against the patched RTL's synthesis proves the
result. A new register bit is a spare flop on its block's gated clock, put
into a scan chain behind a spare inverter so that the chain keeps its
polarity, and the chain report is written again. The unit's own sign-off
run holds the base layers, pins and outline to the base (``[frozen]``), and
the top is signed off again with the unit's new views and GDS, its own
layout unchanged. Release 1.2's base layers are those of the 1.2 base, not
those of release 1.1.

11 Speed grade (release 1.3, in preparation)
============================================

A second speed grade of the same function is being built, for chips whose
pipes run faster. It is not released: the 1.2 line (section 9) stays the
one to integrate until release 1.3's record says otherwise. What differs for a
chip team:

- Period: ``core_clk`` at 833 ps (1.20 GHz) at SS, against 943 ps. The top's
  port budgets are the same in ps (header 380, results 420, decision 470,
  ring 1800). The ring clock and scan shift are unchanged.
- Function: release 1.2.1's, with revision SUB_FLOOR in the base layers.
  Register map, latency in cycles and the protocol are unchanged. The
  grade's layouts recorded so far were built from the sources before the
  core reset mend, and are to be built again with it.
- Power: about 180 mW for the top with its eight units (run ge-2), against
  156 mW for release 1.2. The macros count at 1.358 mW each, an estimate
  (release 1.2: 1.2 mW). The supply grid, bump plan and IR ECO are the same
  in kind. The grade's own ECO straps follow from its own drop map.
- Outline, pins, pin order and bump plan: release 1.2's, unchanged.
- Views: the hand-off set of the grade is not written yet.
- Telling the grades apart: the grade's sources are built from the
  patched copy; there is no register or pin that reads the grade.
  Its layouts and netlists are those of ``build/fast`` and its sign-off
  configurations carry ``-fast`` in their names.
