.. ============================================================================
.. spec.rst  --  Labuan-SALU design specification and plan
.. ============================================================================

================================
Labuan-SALU design specification
================================

Labuan-SALU is the stateful ALU stage of a programmable switch pipeline. The
chip has four pipes of twelve match-action stages, and each stage carries one
of these blocks. Every core cycle the block accepts one header from the
match stage, gives each of eight stateful units an index and two operands,
and lets each unit read, update and write back a 64-bit register pair. A
packet whose key has an older update still pending is recirculated, and later
packets to that key follow it in timestamp order. The block is built in ASAP7
for 1.06 GHz at the slow corner (SS, 0.63 V, 100 C).

Releases 1.0 to 1.2 were built from the RTL of commit d7aeb0a. Release
1.2.1 and the speed grade are built from ``rtl/`` as it stands, which
differs from it only by the core reset mend of the ring node and the
result lanes, and by the ring node's guard against accesses in a ring reset
(section 2). A change to the RTL needs a reason from a report,
a review finding or a failing test, named in its commit message and in the
runs records. Release 1.2's change of function is a patch applied to a
copy, and leaves ``rtl/`` as it is (section 10).

The ports, registers and every outcome that verification needs are stated in
*Labuan-SALU interface*. This document gives the structure, the pipeline, the
floorplan and clocking, and the derivation of the main sizes and margins.

1 Levels and names
==================

The design has two levels and one ECO configuration. The table below lists
them.

=====================  =============  ================================
Level                  Module         Sign-off configuration
=====================  =============  ================================
Top                    ``salu``       ``signoff/salu.toml``
Unit partition         ``salu_unit``  ``signoff/salu_unit.toml``
IR ECO on the top      ``salu``       ``signoff/salu_ir_eco.toml``
=====================  =============  ================================

The top holds the header pipe, one operand crossbar for each unit, the
deferred-key table with the decision logic, the result registers, the
top's ring node and the reset synchronizers. The unit is one hardened
partition, placed ``NUM_UNITS`` = 8 times.

The unit's RTL is identical in every copy. Its ring address comes from a
port tied at the top, so one layout serves all eight.

2 Clocks, resets and modes
==========================

``core_clk`` (0.943 ns) runs the header pipe, crossbar, table, the units'
read-modify-write pipes, BIST and the configuration registers. ``ring_clk``
(4.0 ns) runs the configuration ring nodes. The two are asynchronous. Every
crossing is a four-phase request and acknowledge through ``salu_sync``, with
the data held stable in the sending domain while the request is up.

Each reset pin enters a two-stage synchronizer (``salu_reset_sync``), whose
output feeds one distribution register in the top. That register resets the
top's logic synchronously and drives the units' reset ports, and each unit
captures its reset in one register of its own. Every clock gate's enable is
forced on while its domain is in reset, so synchronous resets reach gated
flops.

A ring node's core side alone decides whether a frame is served. It
answers every request, also while the core logic is in reset, and refuses
each request that reaches it in reset or in the 12 ``core_clk`` cycles
after the node's reset ends, without accessing the register. A request
reaches the core side at most one ``ring_clk`` cycle and three ``core_clk``
cycles after its frame's last byte, so the 12 cycles cover a frame that
ended while ``core_rst_n`` was low, and they end before the request of a
frame 4 ``ring_clk`` cycles after ``core_rst_n`` rises, for ``core_clk``
periods from 0.4 to 1.2 ns. Only the ring reset clears the acknowledge and
the held response, so a core reset leaves an answer in flight as it is,
and the ring side always waits for it. The core side makes no register
access from the ``core_clk`` edge at which its synchronized copy of the
ring reset is low. That copy falls within two ``core_clk`` edges of the
node's ``ring_rst_n``, which comes from a ``ring_clk`` register, and the ring
side clears the frame fields one ``ring_clk`` edge after it, so for
``core_clk`` periods up to 1.2 ns no access samples the fields while the
ring reset changes them. Each result lane loads zero while
the top is in reset, because a unit holds its last result for one edge
more than the top.

The three timing modes are listed below.

=========  ===================================  ================================
Mode       Clocks                               Case analysis
=========  ===================================  ================================
``func``   both at speed                        ``scan_en`` = 0, ``test_mode`` = 0
``shift``  both at 10 ns                        ``scan_en`` = 1, ``test_mode`` = 1
``bist``   both at speed                        each unit's BIST running register
                                                held at 1
=========  ===================================  ================================

3 Pipeline
==========

Cycle 0 is the cycle in which the header sits in the top's input register.
The table below gives the stage of every step.

=====  ==================================================  ==========================================
Cycle  Top                                                 Unit
=====  ==================================================  ==========================================
0      header register, select-word lookup, operand mux
1      crossbar register drives ``xb_*``
2                                                          input register, instruction word captured,
                                                           index fold
3      deferred-key lookup on every ``hz_index``,          folded-index register drives ``hz_index``
       timestamp compares                                  and the bank read, per-slot index compare
4      decision, table update                              bank read data, 8-to-1 bank mux
5      ``dec_*`` on the pins, ``cm_*`` to the units        ALU stage 1 (add, compare, min/max,
                                                           multiply partial products), and from
                                                           release 1.2 the SUB floor (section 10)
6                                                          ALU stage 2 (scaled product, op select,
                                                           condition, commit), write and result
                                                           registers
7      result register                                     bank write sampled at the edge ending the
                                                           cycle, ``res_*`` on the unit's ports
8      ``res_*`` on the pins
=====  ==================================================  ==========================================

Header to decision is 5 cycles, counted in edges from the one that samples
the header to the one that launches the decision, against a limit of 6. The
bank read is sampled at the edge that ends cycle 3 and the write at the edge
that ends cycle 7, so read to write-back is 4 cycles against a limit of 6,
and the hazard window W is 4. ``hz_match`` bit 3 covers the write that is
sampled at the same edge as the incoming read. The write registers sit at
the end of cycle 6 rather than feeding the macro from ALU stage 2, because
the macro's input pins need registered timing and hold margin, and the
window costs nothing in throughput.

Each unit accepts one update every cycle, so the stage takes one header and
eight updates a cycle. Long paths are fixed in the RTL by moving work
between these stages, never by multicycle paths.

4 Hazards, order and replay
===========================

A key is the pair (unit, folded index). The top decides each enabled unit of
a packet on its own, from the unit's match vector filtered by the top's own
decisions on the four packets ahead, and from the table's entries that hold
the same key and are older. The rules and their outcomes are stated in
*Labuan-SALU interface*, section 4. The protocol and the pipeline that reads
and writes it were model-checked before the table and decision RTL was
written, as described in *Protocol model check*.

4.1 Stall reserve
-----------------

A decision in cycle T that leaves fewer than 10 of the 16 entries free
raises ``dec_stall`` on the pins by cycle T + 2 at the latest. The match
stage registers it at the end of that cycle and may still send new headers
in the two cycles after, T + 3 and T + 4. New packets that can still reach
a decision after the one in cycle T are therefore the four in cycles 0 to 3
of the block and the five on the pins in cycles T to T + 4, nine in all,
each allocating at most one entry. The threshold of 10 leaves at least 9
free after the decision in cycle T, so an obedient match stage never fills
the table. A threshold of 8, as first planned, leaves two packets without an
entry.

4.2 Table sizing
----------------

One entry holds one deferred packet (timestamp, tag, allocation rank, age,
unit mask and a 10-bit index for each unit), so a flow that updates all
eight units uses one entry a packet. Per-key entries were rejected, because
such a flow fills 16 of them in two packets.

5 Memories, BIST and ring
=========================

Each unit holds eight 1R1W banks of 128 words by 64 bits, the kit's
``fakeregfile_128x64`` behind the wrapper ``salu_bank``. The kit ships no
usable model of this macro, so the project's own model in
``macros/fakeregfile_128x64.v`` is written from its Liberty and LEF. Its
timing view is typical only, so every figure that rests on it is an
estimate, and its cells are derated by 10%. Its power is taken as 1.2 mW
with both ports active. The kit's Liberty carries placeholder clock-pin
energies worth about 6.7 mW a macro at speed, so the flow reads a run-time
copy with internal and leakage power set to zero, written by
``macros/zero_power_lib.py``.

Each unit has one March C- BIST controller over its eight banks, started
from the ring while the unit is idle. The configuration ring carries 8 bits
plus valid through the top's node and then through each unit in order. The
ring's frames and registers are stated in *Labuan-SALU interface*,
section 5.

6 Test
======

Every flop in both levels is a scan flop except the reset synchronizers'.
ASAP7's scan flop has no asynchronous reset, so all logic uses synchronous
resets. Chains are built per clock domain, four in each unit (three on
``core_clk`` and one on ``ring_clk``) and four in the top (three and one).
No chain ends on a synchronizer's first stage. Clock gates are the kit's
ICG behind ``salu_clock_gate``, with the test enable on ``scan_en``.

7 Floorplan and power
=====================

The floorplan and the power grid, with the derivation of the outline, are
given in *Labuan-SALU floorplan*. The main rules are these. The top is a
rectangle whose west edge is 1.5 times its north edge. A spine of top logic
runs along the west edge, and the eight units are stacked in one column east
of it, unit 0 at the north, each with its ports on its west edge. Header,
decision and result pins sit on the west edge in the committed pin order,
and the ring, clock, reset and test pins on the south edge. Units route on
M1 to M6 and the top on M1 to M7. M8 and M9 carry power only.

7.1 IR budget
-------------

The limit is 3% per rail at 1.25 times power-virus power. Static drop scales
with current, so the limit at the power that sign-off computes is 3% / 1.25
= 2.4%. Because the two levels' drops add, it is shared as 1.8% for the top
(bumps to the unit's supply pins) and 0.6% for a unit (its pins to its
cells). The project's own script reports both levels' figures times 1.25
against 3%.

7.2 IR ECO targets
------------------

The IR ECO is a supply change on the routed top, made after the pre-ECO
sign-off run so-t3 (commit 87b4a45, steady-state power-virus load). Its
targets come from that run's map and are held by the ECO's own sign-off
configuration and by ``scripts/eco_targets.py``. The table below gives
them.

=====  ==============  ==============  ======================================
Net    Worst before    Target          Hot spots that must not stay worst
=====  ==============  ==============  ======================================
VDD    9.83 mV         7.37 mV         units 3, 5 and 6
VSS    8.68 mV         6.51 mV         spine east side beside units 3 and 4
=====  ==============  ==============  ======================================

Each target removes a quarter of its net's worst drop. The ECO keeps the
netlist, placement, ports, pins and outline, and changes only M8, M9 and
the V7 and V8 cuts. Setup and hold must stay met in every mode at SS and FF,
and skew within 100 ps, in flat timing across both levels too.

7.3 IR figures before and after the ECO
-----------------------------------------

The figures below are static drop at the typical corner and 0.70 V over the
power-virus workload's steady state (10,723 to 25,811 ns of the workload
run), with ideal sources at the 729 bump feed points of each net. They come
from the clean build c1 (commit b5882af and, for the ECO, its successor
stage): c1-u for the unit, c1-t for the top before the ECO and c1-e after
it. The release runs r-u, r-t and r-e, on byte-identical layouts, read the
same figures. Power is split as the table below gives it.

==================================  ==========  =====================
Part                                Power       Run
==================================  ==========  =====================
top's own cells                     27.6 mW     c1-t, c1-e
eight units at 16.52 mW each        132.1 mW    c1-u
of these, 64 register files         76.8 mW     estimate, 1.2 mW each
total                               159.75 mW   c1-t (c1-e 159.77 mW)
==================================  ==========  =====================

The register files have no characterized power, so every drop figure
below is an estimate resting on their stated 1.2 mW. The worst drop of
each net at each level, and both levels added and scaled to 1.25 times
power-virus power, are given below against the limits of section 7.1.

======================  ==============  ==============  ===============
Figure                  Before the ECO  After the ECO   Limit
======================  ==============  ==============  ===============
top, VDD                9.83 mV, 1.40%  6.30 mV, 0.90%  1.8%
top, VSS                8.68 mV, 1.24%  6.19 mV, 0.88%  1.8%
unit, VDD               0.214%          0.214%          0.6%
unit, VSS               0.220%          0.220%          0.6%
sum x 1.25, VDD         2.02%           1.39%           3%
sum x 1.25, VSS         1.83%           1.38%           3%
======================  ==============  ==============  ===============

The hot spots of each net are listed below with their places in um. The
maps are ``doc/images/salu_ir_pre_eco.png`` and
``doc/images/salu_ir_post_eco.png``, on one scale of 0 to 10 mV.

=====  ===============================  ========  =====================  ========
Net    Before the ECO                   mV        After the ECO          mV
=====  ===============================  ========  =====================  ========
VDD    unit 3 (199.368, 234.717)        9.83      unit 2 (199.368,       6.30
                                                  285.933)
VDD    unit 5 (199.368, 132.285)        9.74      unit 3                 6.20
VDD    unit 6 (199.368, 81.069)         7.94      unit 5                 6.20
VSS    spine by unit 3 (118.9, 229.8)   8.68      unit 1 (199.368,       6.19
                                                  334.719)
VSS    spine by channel 3/4             7.82      spine by unit 3        6.17
       (111.9, 209.8)                             (122.7, 223.8)
VSS    spine by unit 4 (120.2, 197.9)   7.22      unit 6                 5.90
=====  ===============================  ========  =====================  ========

8 Size
======

The planned sizes were 24,000 cells a unit and 17,000 in the top's own
logic. The first synthesis counted 5,615 cells in a unit and 19,224 in the
top's own logic, 64,144 in all with eight units, against the requirements'
estimate of about 210,000. ``NUM_UNITS`` stays 8, the largest count
accepted, and nothing is added to reach a size. The planned size is the
measured one, recorded in *Labuan-SALU runs*. With taps, buffers and the
clock trees the routed design holds 95,089 cells, taps, fill and decaps
aside. The clean build c1 synthesizes the top's own logic to 19,232 cells,
eight more than synth-2 on the same RTL, so the design holds 64,152 cells
at synthesis there. *Cells by function* places every cell of both levels'
netlists in a function of the RTL.

9 Compact outline (release 1.1)
===============================

Release 1.0's outline is set by the unit's height, not by its area: 160
rows left a spine of 122 um at about a tenth of the cells' density. The
derivative keeps the frozen RTL, the constraints, the ports, the pin order
and each pin's edge, ``NUM_UNITS`` = 8 with 64 register files, one column
of units east of the spine with unit 0 at the north, the layers, the IR
split and every target of sections 1 to 8. It changes only the outline and
what follows from it. The make variable ``OUTLINE`` chooses it
(``compact``; release 1.0's is ``base``), and the sign-off configurations
take the same name as their variant.

9.1 Targets of the compact outline
----------------------------------

Set before its first layout. Every die size is quoted after the flow's
rounding (the width in whole 2.16 um steps, the height 1.5 times the width).

=====================================  ==========================================
Item                                   Target
=====================================  ==========================================
top die area                           at most 91,700 um2, 20% below release 1.0's
                                       114,662 um2; then as far below as the bank
                                       geometry and every target allow, with the
                                       floor and its cause stated in *Labuan-SALU
                                       floorplan*
top aspect                             west edge 1.5 times the north edge
                                       (locked goal 1.499 to 1.501)
unit die area                          at most 6,140 um2 (locked goal), sized at
                                       54% utilization
channels between units                 at most 12 um (8 um kept)
spine                                  at least the width that its vertical nets
                                       need
pins                                   order and edge of every pin unchanged
banks                                  every bank pin on an M4 track
IR before the ECO                      the top's 1.8% share on both nets where
                                       the grid can meet it; a miss is listed
                                       with its figure as the ECO's reason
IR after the ECO                       targets set from the compact pre-ECO run
                                       in section 9.2 before the ECO runs
timing, power, skew, test              unchanged from sections 1 to 8 and the
                                       locked limits
=====================================  ==========================================

At 136 unit rows (36.72 um, a multiple of 8 rows, so that a bank row flush
with the north edge has its pins on M4 tracks) the derivation gives a die
of 241.92 x 362.88 um (87,788 um2); at 140 rows it rounds to 248.40 x
372.60 um (92,554 um2), which misses the target.

9.2 IR ECO targets of the compact outline
-----------------------------------------

Set from the compact top's run before its ECO (run ct-1: the whole sign-off
run ``salu-compact`` of the routed compact top, steady-state power-virus
load, 157.55 mW), before the ECO's own sign-off run. That run meets the
top's 1.8% share on both nets before the ECO: VDD 10.53 mV (1.505%) at unit
3's node, VSS 11.25 mV (1.608%) on the spine's west edge beside unit 4. The
ECO is therefore no repair of a miss; its targets are those of release
1.0's ECO, taken from these figures. They are held by the ECO's sign-off
configuration (the worse net's bound as a goal) and by
``scripts/eco_targets.py``.

=====  ==============  ==============  =================================================
Net    Worst before    Target          Hot spots that must not stay worst (regions above
                                       the target before the ECO)
=====  ==============  ==============  =================================================
VDD    10.53 mV        7.90 mV         units 3, 4 and 5; the spine beside unit 3
VSS    11.25 mV        8.44 mV         the spine from channel 4/5 to unit 3 (y 133 to
                                       222 um); units 0 and 7
=====  ==============  ==============  =================================================

Each target removes a quarter of its net's worst drop. Both levels' worst
drops times 1.25 stay within 3% per rail. The ECO keeps the netlist,
placement, ports, pins and outline, and changes only M8, M9 and the V7 and
V8 cuts, unless clock buffers set part of the drop at a hot spot, in which
case they may be spread with setup, hold and skew met at SS and FF. Setup
and hold must stay met in every mode at SS and FF, and skew within 100 ps,
in flat timing across both levels too.

9.3 Outcome
-----------

The compact outline is built at 136 unit rows: a die of 241.92 x 362.88 um
(87,788 um2, 23.4% below release 1.0 and 4.3% under the target), units of
167.184 x 36.72 um (6,139.0 um2) and a spine of 62.688 um, which its
vertical nets need 38.6 um of. The floor is set by the bank: the outline
balances at about the bank's height, and a bank row flush with the north
edge keeps its pins on M4 tracks only at a multiple of 8 rows, the least
of which above bank and keep-out is 136 (*Labuan-SALU floorplan*, section
5.2). Release 1.1's figures against every target are in the README and in
*Release 1.1*.

10 Revision SUB_FLOOR (release 1.2)
===================================

10.1 The change
---------------

Release 1.2 makes the first change of function, as a metal-only ECO on the
1.2 base, the compact layout with spare cells (``OUTLINE=spare``, sign-off
variant ``spare``). Each unit's ``FOLD`` register gains bit 1,
``SUB_FLOOR``. While it is 1, SUB (code 6) gives 0 in a lane whose operand
x exceeds its old value v, unsigned, and v - x otherwise. Counters that
must stop at zero, such as credits and token buckets, need it. With the bit
at 0 the unit behaves exactly as in release 1.1. The function and the register are
stated in *Labuan-SALU interface*, sections 3.3 and 5.3.

The sources in ``rtl/`` and ``tb/`` stay as release 1.1 has them, and the
1.2 base is built from them. The RTL change and the testbench's
additions are the patches ``eco/sub_floor_rtl.patch`` and
``eco/sub_floor_bench.patch``, which ``make func-sources`` applies to a
copy in ``build/func/src``.

In the patched RTL the change sits in each lane's ALU stage 1 (cycle 5 of
section 3), in the select of the simple value. When ``SUB_FLOOR`` is 1, the
op is SUB and the old value is below the operand, bit 0 of the op into that
select is forced to 1. The op then reads as code 7, whose value is 0. The
compare is the one that MIN and MAX already use. The only register added is
``SUB_FLOOR`` itself, beside ``FOLD`` bit 0 on the register block's gated
clock. It is written with ``FOLD`` and only while the unit is idle, so it
is static for every update in the pipe.

10.2 Spare cells
----------------

The spare cells of the 1.2 base are described in *Labuan-SALU floorplan*,
section 6.

10.3 ECO targets
----------------

Set before the ECO runs. The unit's functional ECO is judged by the
configuration ``salu_unit-func`` and the top with the changed unit by
``salu-func``, each with its level's locked limits and a ``[frozen]``
table.

==================================  ==========================================
Item                                Target
==================================  ==========================================
cells added, removed, moved or      none at the unit (the ECO uses spare cells
resized                             only), base layers, pins, pin order and
                                    outline kept
nets routed again, unit             at most 100 (the patch changes about 40;
                                    the rest allows for neighbours that the
                                    router moves)
top                                 netlist, placement, base layers and wires
                                    of the 1.2 base after its IR ECO kept
setup at SS, hold at FF             not negative in every mode, at both levels
                                    and in flat timing
hold of the two new scan links      not negative at FF in shift mode
skew                                within 100 ps, in flat timing
static drop                         unit and top no higher than the 1.2
                                    base's figures plus 1% of them, since the
                                    spares that the patch uses now switch
==================================  ==========================================

Each lane's stage 1 was measured on release 1.1's routed unit before the
spare pitch was fixed (run s1-r11, slow corner, the unit's sign-off
extraction). From the read-data register through the compare to
``simple_q`` the slack is 102.6 ps in the low lane and 77.7 ps in the high
lane, and the compare arrives at 751 and 788 ps after the clock edge. Op
bit 0 arrives at 271 ps and has 507 and 447 ps of slack to ``simple_q``
through the op decoder. Forced from the compare, op bit 0 would arrive
about 580 ps later, beyond that slack, so the netlist patch forces the
decoded SUB select one level later instead, which gives the same function
(SUB then reads as code 7) and keeps the compare's path about as long as
that of MIN and MAX.

10.4 IR ECO targets of the 1.2 base
-----------------------------------

The 1.2 base takes the compact outline's IR ECO script, which finds its
places by query from the base's own drop report. Its targets are set from
the base top's whole run before its ECO, under the steady-state power-virus
load. As in section 9.2, each target removes a quarter of its net's worst
drop, and the hot spots are the regions above the targets, release 1.1's
regions with the spine's west band on VDD reaching 2 um further south. The
table below gives them for release 1.2.1 (run ra-t, each unit counted with
ra-u's 16.55 mW) and for release 1.2 (run st-2, su-3's 16.34 mW).

=======  =====  ==============  ==============  ==========================================
Release  Net    Worst before    Target          Worst place before the ECO
=======  =====  ==============  ==============  ==========================================
1.2.1    VDD    10.63 mV        7.97 mV         unit 3's node
1.2.1    VSS    11.70 mV        8.77 mV         a clock leaf buffer on the spine's west
                                                edge
1.2      VDD    10.49 mV        7.87 mV         unit 3's node
1.2      VSS    11.33 mV        8.50 mV         a clock leaf buffer on the spine's west
                                                edge
=======  =====  ==============  ==============  ==========================================

The hot spots on VDD are units 3, 4 and 5 and the spine beside them (x
68.7 to 235.9, y 96.2 to 222.4 um) and the spine's west band (x 0 to 68.7,
y 183.0 to 222.4 um). On VSS they are the spine's west band (x 0 to 68.7,
y 133.0 to 222.4 um) and units 0 and 7. Both levels' worst drops times
1.25 stay within 3% per rail, and the ECO keeps the netlist, placement,
ports, pins and outline and changes only M8, M9 and the V7 and V8 cuts.
The configuration ``salu-eco-spare`` holds the worse net's drop to 7.87 mV,
release 1.2's lower target, which lies below release 1.2.1's VDD target.

10.5 Tests
----------

The testbench patch adds a directed run of the revision, which checks
these cases:

- SUB with the bit at 1 in both lanes at x = v, x = v + 1, v = 0, x = 0
  and all ones, under each ``COND`` and both values of ``RES_OLD``
- SUB with the bit at 0, which still wraps
- a ``FOLD`` write refused while the unit is busy, which leaves bit 1
  unchanged, and the read-back of bit 1 after an accepted write
- a core reset alone clearing the bit, also in mid-traffic, and an update
  in the first cycle after that reset, which sees the bit at 0
- a ring reset, which keeps the bit

Every earlier run stays and must pass on the patched sources. Mutants of
the new logic must each be caught. The directed run and the ``saturate``
and ``rewrite`` runs are also run on the final netlists of both levels.

11 Speed grade (release 1.3)
============================

11.1 Targets
------------

The speed grade is release 1.2's function, with revision SUB_FLOOR
synthesized in, for chips whose pipes run faster. Its core clock runs at
1.20 GHz (833 ps) at SS, 0.63 V, 100 C with OCV, and holds at FF. Every
other target is the requirements' in the same absolute terms:

- uncertainty of 30 ps for setup and 8 ps for hold
- header input delay 380 ps, results output 420 ps, decision output 470 ps
- ring 1.8 ns each way, ring clock 250 MHz, scan shift 100 MHz
- modes func, shift and bist
- unit utilization 54% within 1%, channels at most 12 um
- layers: units M1 to M6, top M7, M8 and M9 for power
- SLVT at most 35% of cells
- skew within 100 ps
- static drop at most 3% per rail at 1.25 times power-virus power (top
  1.8%, unit 0.6%)
- latency at most 6 cycles each way
- one header and eight updates a cycle

Names of levels, clocks, modes and port prefixes are unchanged. The locked
limits stay as they are: their period (0.943 ns) and crossing bound
(0.9 ns) are the longest allowed. The grade's period is a goal of its own
configurations, ``salu_unit-fast``, ``salu-fast`` and ``salu-eco-fast``
(``signoff/salu_fast_goals.toml``):

- ``core_clk`` period at most 0.833 ns
- setup met in func and bist at SS
- ``equiv`` against the synthesis of the patched sources
- ``rtl`` and the bench against the patched copy

11.2 What is built
------------------

``make OUTLINE=fast`` builds the grade in ``build/fast``:

- Sources: ``rtl/`` and ``tb/`` with revision SUB_FLOOR's two patches and
  the grade's bench patch (``eco/fast_bench.patch``, 11.6), applied to a
  copy in ``build/fast/src``. ``rtl/`` and ``tb/`` are unchanged, and no
  RTL change was needed for the grade.
- Layout: the 1.2 base's outline (unit 167.184 x 36.72 um, top 241.92 x
  362.88 um), pins, pin order, bump plan and spare-cell plan.
- Constraints: ``constraints/fast``, derived in *Labuan-SALU timing
  budgets*, section 5. They set the period, split the unit's port budgets
  again, set a synthesis target, and bound the crossings and resets at
  700 ps.
- Macro power: the grade's run-time copy of the register file's Liberty
  (11.5).

Releases 1.0, 1.1 and 1.2 build as before with ``OUTLINE=base``,
``compact`` and ``spare``. Their constraints, configurations and
design descriptions are unchanged.

11.3 Area budget
----------------

The unit's outline is fixed (6,139.0 um2). Release 1.2 sits at 53.88%
utilization, so the 55% ceiling leaves about 69 um2 of cell area after
layout and about 57 um2 at synthesis. Each lever's cost against that
budget is recorded in *Speed grade closure*.

11.4 Threshold voltage and clocks
---------------------------------

- SLVT at most 25% of cells per level, spares included, counted on every
  trial. Flops are barred from SLVT, and the clock trees use LVT buffers
  only. SLVT is meant for cells of paths below the setup margin; how far
  the flow holds to that is in the timing budgets document, section 5.5.
- The banks stay on the register tree. Flat timing's skew stays within
  100 ps at each corner, and the bank inputs keep positive hold at FF.
- The port registers' clock window is 41.7 ps (5% of the period).

11.5 Power estimate
-------------------

The macros have no characterized power. The requirements' 1.2 mW per macro
with both ports active is energy per access at 1.06 GHz, so the grade takes
1.2 x 1.20 / 1.06 = 1.358 mW per macro, an estimate. Sign-off adds the
locked 1.2 mW to each macro's Liberty power, so the grade's run-time copy
of the macro's Liberty (``macros/zero_power_lib.py --leakage-uw 158``)
carries the difference, 0.158 mW, as leakage. Every power and drop figure
of the grade includes it: 64 macros at 1.358 mW, eight in each unit. The
workload runs at 833 ps (``+period_ns=0.833`` on every bench run of the
grade's design descriptions).

The top's supply grid is re-planned from the grade's own current, with the
bump grid and bump plan unchanged. The top before its IR ECO must be within
its 1.8% share, and the unit within 0.6%. The compact IR ECO script runs on
the grade's own drop report, with targets set from that report before it
runs (11.7).

11.6 Tests
----------

The locked bench and revision SUB_FLOOR's bench patch run unchanged at
833 ps, but for one run. The ``core_reset`` run holds the core in reset
for 320 core cycles while two ring frames are answered, and expects both
answers to come in reset. At 833 ps those 320 cycles end before the second
frame is answered, so run gu-1 failed it ("unit ring frame during a core
reset: status 10"): the test's timing, not the design's response. The
grade's bench patch holds the reset as long as at 943 ps (320 cycles of
0.943 ns, 363 cycles at 0.833 ns). At 943 ps it gives the same 320 cycles.
With it, run gu-2 passed every run.

11.7 IR ECO targets
-------------------

Set from the grade's top before its IR ECO (run gt-2, ``salu-fast``),
as in sections 9.2 and 10.4, before the ECO ran. The top before its ECO
dropped VDD 11.94 mV (1.706%) at unit 3's node and VSS 12.26 mV (1.751%) at
a clock leaf buffer on the spine's west edge beside unit 4. Both are within
the top's 1.8% share (12.6 mV), so the grid of the 1.2 base stands for the
grade. Each target removes a quarter of its net's worst drop. The hottest
regions are the 1.2 base's (``make ir-map`` of gt-2).

=====  ==============  ==============  =================================================
Net    Worst before    Target          Hot spots (regions above the target)
=====  ==============  ==============  =================================================
VDD    11.94 mV        8.95 mV         units 3, 4 and 5 and the spine beside them;
                                       the spine's west band
VSS    12.26 mV        9.19 mV         the spine's west band beside units 3 and 4;
                                       units 0 and 7
=====  ==============  ==============  =================================================

The configuration ``salu-eco-fast`` holds the worse net's bound as its goal
(8.95 mV).

The top was then rebuilt on unit views that time each gate input on its
own (run gt-5). Before its ECO it dropped VDD 11.95 mV (1.708%) and VSS
13.01 mV (1.859%), the latter over the top's 1.8% share, at a clock leaf
buffer on the spine's west edge beside unit 4. The ECO ran on gt-5's
report, a quarter off each net (VDD 8.96 mV, VSS 9.76 mV). The goal stays
at 8.95 mV, 0.01 mV stricter than gt-5's VDD target. The grid was not
planned again for the VSS miss; that is open.
