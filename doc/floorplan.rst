.. ============================================================================
.. floorplan.rst  --  outlines, macro row, pins and supply grids
.. ============================================================================

==============================
Labuan-SALU floorplan
==============================

The top ``salu`` is a rectangle whose west edge is 1.5 times its north edge.
Eight placed copies of the hardened unit ``salu_unit`` stand in one column
against its east margin, unit 0 at the north, and the top's own logic fills
the spine between them and the west edge. Every size below is derived by the
layout scripts from the synthesized netlist at each run, so the figures
given here are those of the current netlist and move with it. The scripts
are in ``flow/``, and the way to run them is in ``tools/README.rst``.

1 Unit outline
==============

1.1 Area
--------

The unit's area A holds its cells and macros at 54% utilization of the final
layout. Cells count at the size of their scan twins, which replace the plain
flops after the floorplan, and an allowance of 24% covers what the layout
adds to the scan netlist: taps and the endcaps of the short channel rows,
the clock trees, and timing and hold repair.

    A = (1.24 x cell area + macro area) / 0.54

The table below gives the current figures.

=====================================  ==============
Quantity                               Value
=====================================  ==============
cell area, scan flops counted          853.7 um2
macro area, 8 x 8.36 x 33.6 um         2,247.2 um2
A                                      6,121.7 um2
=====================================  ==============

1.2 Height and width
--------------------

The unit height h is the smallest whole number of 0.27 um rows, at least 160
(43.2 um), that leaves the top's spine at least 30 um wide. With N units, an
8 um channel between units and a 6 um die margin, the top's height and width
follow from h, and the unit's width is A / h.

    H = N h + 8 (N - 1) + 2 x 6          W = H / 1.5

    unit width = A / h          spine = W - 2 x 6 - unit width

The spine must carry about 950 vertical nets at mid-height, so 30 um is its
least width. A unit narrower than its macro row would set the width by the
row instead, and the utilization would then fall below its target. The
table below gives the result for N = 8.

=====================================  ==============
Quantity                               Value
=====================================  ==============
h                                      160 rows, 43.2 um
H by the formula                       413.6 um
W by the formula                       275.7 um
A / h, rounded up to 0.432 um          142.128 um
spine                                  121.6 um
macro row with its channels            104.248 um
=====================================  ==============

The height stays at 160 rows for every N from 6 to 8, because a smaller N
shortens the die and so narrows W, but the spine still exceeds 30 um with
this unit width. The width is rounded to 0.432 um, a whole number of sites,
M3 tracks and M5 tracks.

2 Unit layout
=============

The routed unit is drawn below (``make readme-picture``, from the final
layout): the eight banks in one row along the north edge, the logic south
and west of them, the signal pins on the west edge and the M6 supply
straps across the whole unit.

.. image:: images/salu_unit_layout_base.png
   :width: 600
   :alt: routed unit with its eight banks in a row, pins on the west edge and M6 straps

2.1 Macro row
-------------

The eight ``fakeregfile_128x64`` banks are found by their master and placed
in one row against the north edge, banks 0 to 7 from west to east, flush
with the east edge less the keep-out. Each pair faces its pin edges into a
shared pin channel: the west macro of a pair is mirrored (MY) so that its
pins face east, and the east macro is unmirrored (R0). Pairs stand back to
back. The macros' bottom edge is at 9.6 um, a whole number of M4 tracks, so
that their pins lie on track.

The pin channel carries every signal net of its two macros south, on M3
(27.8 tracks per um) and M5 (20.8 tracks per um), of which half is taken as
usable beside a full pin edge. A pair has 212 distinct signal nets, because
write data and addresses are shared.

    channel = 212 / (0.5 x (27.8 + 20.8)) = 8.7 um, rounded up to 9.072 um

A keep-out of 1.08 um (four rows) surrounds each macro. The channels hold at
most 30% cells, for the port and hold buffers of the macro pins, a few per
input. The datapath fills the 8.5 um of rows below the macros, and the
index, hazard and ring logic fills the 37.9 um west of the macro row, next
to the ports.

2.2 Taps, rows and layers
-------------------------

Taps are placed at most 25 um apart, with a tap at both ends of every row
piece, so every cell lies within the kit's 30 um of a tap along both wells.
Signal routing is limited to M2 to M6 (clocks M4 to M6), and the unit uses
no layer above M6.

2.3 Pins
--------

All unit ports lie on the west edge, on M4, at a pitch of 0.192 um, in
groups from north to south as listed below. The order puts each group
beside the logic that registers it.

==========================================  =======================================
Group, north to south                       Logic beside it
==========================================  =======================================
``ring_*``, ``ring_rst_n``, ``ctl_*``       ring node
``hz_index``, ``hz_match``, ``cm_*``,       index fold, hazard compare, pipe
``xb_valid``, ``xb_instr_sel``,             control
``xb_index``
``ring_clk``, ``core_clk``, ``core_rst_n``  clock roots and reset capture, at
``scan_en``, ``test_mode``, ``scan_*``      mid-height
``xb_opa``, ``xb_opb``, ``res_valid``,      datapath under the macros
``res_data``
==========================================  =======================================

2.4 Supply grid
---------------

The unit may drop 0.6% of the supply on each net between its M6 supply pins
and its cells, 4.2 mV at 0.70 V. The grid is listed below, from the cells
up.

======  ================================  ==========================================
Layer   Straps                            Connects
======  ================================  ==========================================
M1, M2  18 nm rails on every row edge     the cells, M1 to M2 by V1 along the rail
M5      0.12 um, 2.592 um a net over the  every rail of its net, by a V2, V3 and V4
        logic, and extra ones at row      stack
        ends
M5      0.12 um, two a net over each      the macro's M4 stripes, by V4
        macro
M6      0.288 um, 4.86 um a net           M5, by two V5 cuts at each crossing; the
                                          unit's supply pins
======  ================================  ==========================================

The grid is sized where the logic is densest, not at its mean density. The
top rows of the datapath, right under the macro row, hold the banks' read
and write registers and the drivers of the bank pins. At placement one rail
there carries 16 times the mean current of a rail, and a window of one M5 by
one M6 pitch draws 4.5 times the mean density. With the rail current i per
um, the window's density j, an M5 pitch p and an M6 pitch q, the drop at such
a place is the sum of four terms: the rails between straps, the M2 to M5
stack under each strap, the M5 strap between M6 straps and the M5 to M6 via.

    drop = i r p^2 / 8 + i p Rs + j p r5 q^2 / 8 + j p q Rv

The table below gives the values, with the resistances that sign-off uses.

=====================================  ============================
Quantity                               Value
=====================================  ============================
logic power, every input toggling      13.8 mW
mean density                           5.05 uA/um2
i, 16 times the mean rail current      21.8 uA/um
j, 4.5 times the mean density          22.7 uA/um2
r, rails M1 and M2 in parallel         27.9 ohm/um
Rs, stack of 3, 2 and 2 cuts           20.2 ohm
r5, M5 strap 0.12 um wide              3.86 ohm/um
Rv, two V5 cuts                        5.9 ohm
q                                      4.86 um (18 rows)
p, largest step of 0.432 um in budget  2.592 um
drop at p (rails, stacks, M5, vias)    4.02 mV (0.51, 1.14, 0.67, 1.69)
=====================================  ============================

The M6 pitch stays at 18 rows. The strap and via terms grow with the product
of both pitches, but only a finer M5 pitch also shortens the rails and
unloads the stacks.

A rail end is fed from one side only, and the row ends beside the macros
hold their pin drivers. Where the nearest strap of a net lies more than a
quarter pitch inside a row end, an extra strap of that net is placed 0.4 um
inside it, at least 0.35 um from any strap of the other net, since the grid
generator drops a strap that comes closer. The current layout has 14 of
them.

The first grid was derived from the mean density with the rails alone, at an
M5 pitch of 20.736 um. The layout tool's own analysis read 5.1% on VDD and
7.1% on VSS for it. A static analysis with sign-off's resistances, the cells
at the typical corner with every input toggling and each macro at 1.2 mW,
read 4.4% on each net, and its voltage map showed three causes. The drop
rose and fell along every row with the M5 pitch, by up to 18 mV on the top
datapath rows. At the straps themselves it still reached 13 mV, because one
M2 to M5 stack carried up to 0.42 mA and one M5 to M6 via up to 1.7 mA. Rail
ends beside the macros and at the west edge lay up to 15 um from a strap of
their net. The table below gives the worst drop of that analysis on the
same netlist.

======================================  ============  ============
Grid                                    VDD           VSS
======================================  ============  ============
20.736 um (first grid), placed unit     4.36%         4.35%
2.592 um, no straps at row ends         0.49%         0.85%
2.592 um with row-end straps, routed    0.41%         0.35%
======================================  ============  ============

The finer M5 pitch takes about 15% of the M5 tracks over the logic and
interrupts M3 and M4 at each stack. The unit still routes without overflow
and without violations. The sign-off drop check, at the workload's power,
decides the grid, and its figures are recorded in *Labuan-SALU runs*.

2.5 Scan chains
---------------

The plain flops become scan flops after the floorplan, and the chains are
stitched after a first global placement. The unit has four chains: chains 0
to 2 on ``core_clk`` and chain 3 on ``ring_clk``. Each domain's flops are cut
into bands of equal count from north to south, and each chain runs east
along one half of its band and back west along the other, so that it starts
and ends near its ports. No chain ends on a synchronizer's first stage, and
the reset synchronizers' flops stay outside every chain. The scan flop has
only an inverting output, so a chain of odd length ends in an inverter at
its ``scan_out`` and every chain passes its input bit through unchanged.
``chains.json`` beside the layout lists each chain's flops in order.

3 Top layout
============

The routed top after its IR ECO is drawn below, beside the unit above: the
spine on the west, the eight units in one column east of it, and the M9
supply columns over both.

.. image:: images/salu_layout_base.png
   :width: 280
   :alt: routed top after its IR ECO

3.1 Outline and units
---------------------

The top's height is rounded up so that the width is a whole number of
2.16 um steps and the height exactly 1.5 times the width, which adds a
little to the margins. The units are placed from the north edge of the
core down, each on a whole M4 track step of 0.048 um, so that every unit
pin lies on a track of the top. Rows and M4 tracks meet only every
2.16 um, which would not leave the channels their 8 um, so the units are
not held to the rows. The table below gives the current result.

==================================  ==================
Quantity                            Value
==================================  ==================
die                                 276.48 x 414.72 um
units                               142.128 x 43.2 um
channel between units               8.016 um
spine                               122.3 um
==================================  ==================

3.2 Pins
--------

The header, decision and result pins lie on the west edge, alternately on M4
and M6, in the order of ``flow/salu/pin_order.txt``. That file gives each pin
a band. The result lane of unit u lies beside unit u, 0.384 um apart, and the
header, decision and result control pins lie at mid-height beside the
header register, crossbar and decision logic, 0.144 um apart. Bands keep
their order and are pushed apart where they would overlap. Clocks, resets,
ring and test pins lie on M5 at the south edge, centred on the spine.

3.3 Supply grid
---------------

The top's grid is listed below, from the units up.

======  ==========================  =============================================
Layer   Straps                      Connects
======  ==========================  =============================================
M1, M2  rails                       the spine's cells
M5, M6  unit pitches, spine and     rails to M7
        channels only
M7      0.544 um, 10.8 um a net     the spine's M6
M7      0.544 um, 5.4 um a net      every unit's M6 pins, over the units
M8      two of 2 um, 24 um a net    M7 to M9
M9      three of 2 um, one set a    the bumps
        bump column
======  ==========================  =============================================

Bumps stand on a 48 um grid centred on the die, 6 columns by 9 rows. Each
column holds one net, VDD and VSS columns alternating from the west, so the
M9 straps under a column carry its bumps' net. Each bump is fed as a 16 um
pad on the straps of its column: ``scripts/bump_sources.py`` reads the
straps from the top's layout and writes the feed points, 2 um apart along
each strap under each pad, as the sign-off configuration's power sources.
It fails if a column holds straps of two nets or none, if the nets do not
alternate, or if a pad runs off one of its straps.

Each unit draws its current through M8 and M9, whose straps may be at most
2 um wide and have 0.4 ohm a square. With one 1.6 um strap on each, the
sign-off drop reached 7.8% on VDD, most of it along the M9 strap from the
nearest bump to the M8 strap over a unit and along that M8 strap. The
straps are therefore doubled on M8 and tripled on M9, 6.4 um apart, since
the grid generator drops a strap that comes within about 2 um of another
of its net there. Over the units, where no signal uses M7, its straps
stand twice as dense as over the spine.

Vias above M5 take the spacing of the design rules: V6 and V7 cuts at
0.078 um pitch and V8 cuts at 0.114 um. The grid stage fails unless every
M6 supply pin of every unit takes V6 cuts from an M7 strap of its net. In
the current layout each of the 144 pins takes 26 or 27 of them.

3.4 Clock trees
---------------

The clock pins of the units are sinks of the top's trees, with the
insertion delay that the unit's timing view gives, so the tree builder
clocks the top's registers about as late as the units' own. The table
below gives the arrival of ``core_clk`` in the current layout, with the
units' register latency from their own sign-off (171.9 ps at SS and
98.8 ps at FF).

==================================  ================  ================
Arrival                             SS                FF
==================================  ================  ================
top registers, mean                 409.7 ps          248.3 ps
top registers, range                400.0 to 423.7    239.3 to 259.6
unit clock pins                     218.2 to 236.3    137.5 to 154.9
unit registers, mean                390.1 to 408.2    236.3 to 253.7
==================================  ================  ================

The mean of each unit's registers thus lies within 20 ps of the top's at
SS and 12 ps at FF, against the specification's 100 ps of skew. The
``ring_clk`` tree meets its units in the same way. ``scan_en`` gets a
buffer tree of its own in the tree stage.

3.5 Routing and fill
--------------------

Signal nets route on M2 to M7 and clocks on M4 to M7, so that M8 and M9
carry supply alone. The spine is half empty, so before detailed routing
the rows are filled with decap cells, and filler cells close the gaps that
remain. That takes about 228,000 instances, where filler cells alone took
1.7 million.

4 Checks
========

``scripts/check_floorplan.py`` holds the placed unit to these rules: the
outline and row count, the planned utilization within 1% of 54%, the placed
utilization below it, the macro row at the north edge with its orientations,
channels and back-to-back pairs, the keep-outs, every port on the west edge
on M4 in the floorplan's order, no layer above M6, the spine and channel
widths, and the four chains with their clocks, links, ends and polarity.

5 Compact outline (release 1.1)
===============================

The compact outline (``OUTLINE=compact``) keeps every rule above but the
unit's height and what follows from it. Its targets are in section 9 of the
specification. Every die size below is quoted after the flow's rounding:
the top's width in whole 2.16 um steps and its height 1.5 times the width.

5.1 Unit height
---------------

Release 1.0's rule fixed h at 160 rows, which left a spine of 121.6 um at
about a tenth of the cells' density. With spine s, margin m and unit width
A / h the outline balances where

    1.5 (A / h + s + 2 m) = N h + 8 (N - 1) + 2 m

which, at A = 6,137.7 um2 (this netlist), s = 30 um and m = 6 um, falls at
h of about 33.6 um, the bank's own height. Upright banks in one row cannot
reach it: the row needs the bank (33.6 um), its keep-out (1.08 um) and at
least one row of cells under it, 34.95 um or 130 rows. A row flush with the
north edge has its pins on the M4 tracks (0.048 um pitch, offset 0.012 um)
only when its bottom, rows x 0.27 - 33.6 um, is a whole number of pitches,
that is when the row count is a multiple of 8. The least such count is 136.

==================================  ============================================
Rows                                Outcome
==================================  ============================================
128 (34.56 um)                      bank bottom at 0.96 um: no room for the
                                    keep-out, so no row of cells under the banks
130 to 135                          the bank row would stand below the north
                                    edge on a track-aligned height; not built
136 (36.72 um)                      unit 167.184 x 36.72 um (6,139.0 um2); die
                                    241.92 x 362.88 um, 87,788 um2; spine
                                    62.688 um; bank bottom 3.12 um (65 pitches)
140 (37.80 um)                      die rounds to 248.40 x 372.60 um, 92,554
                                    um2, over the 91,700 um2 target
==================================  ============================================

The unit's width, A / h rounded up to 0.432 um, is 167.184 um, and its die
6,139.0 um2 keeps under the locked 6,140 um2. ``scripts/check_floorplan.py``
holds the placed unit to these rules (run in ``make ci`` for both outlines):
the row count a multiple of 8 that holds bank, keep-out and a row, the unit
die under its goal, the top's die after rounding under its outline's target
(release 1.0: 114,662 um2; compact: 91,700 um2), and every one of the 1,680
M4 signal pins of the eight banks on an M4 track.

5.2 The floor and what sets it
------------------------------

The die at 136 rows is 87,788 um2, 23.4% below release 1.0's 114,662 um2
and 4.3% under the target. What sets the floor is the bank: its height
(33.6 um) is where the outline balances, and a flush row on M4 tracks moves
the unit to the next multiple of 8 rows above bank and keep-out. Two ways
lower were looked at and not taken. Turned banks in two rows free the
unit's height from the bank's, but their pins do not route (section 5.3).
A bank row standing below the north edge at a track-aligned height, at 132
rows, would give about 237.60 x 356.40 um (84,681 um2) with three rows of
cells under the banks instead of seven for the read select and write
drivers; it was not built. The spine is not what binds: the routed compact
top's vertical wires need 38.6 um of spine against its 62.7 um
(``scripts/spine_demand.py``: 1,240 vertical wire crossings at the busiest
cut, y = 182 um, against 32.1 tracks a um of width at half use of M3, M5
and M7; release 1.0's spine needed 42.8 um).

5.3 Bank arrangement
--------------------

Both arrangements of section 11 of the plan were taken to global route with
the same netlist and outline (``make OUTLINE=compact [UNIT_BANKS=rotated]``
and ``make unit-bank-paths``, which times the eastmost bank at global route;
pictures from ``make bank-arrangement-pictures``).

* Row: the eight upright banks in mirrored pairs at the east end, flush with
  the north edge, the read select and write drivers under them and in the
  pin channels, the lanes west of the row beside the index and hazard logic.
* Rotated: the banks turned a quarter, four in a row, two rows at the east
  end facing a shared channel; the logic west of and under them.

.. image:: images/salu_unit_compact_row.png
   :width: 600
   :alt: compact unit, bank row at the east end, at global route

.. image:: images/salu_unit_compact_rotated.png
   :width: 600
   :alt: compact unit, turned banks in two rows, at global route

==========================================  ======================  ======================
Figure (global route unless stated)         Row                     Rotated
==========================================  ======================  ======================
setup slack after placement (SS)            +63.5 ps                +4.5 ps
setup / hold slack at global route          +35.5 / +10.3 ps        +22.5 / +3.2 ps
route demand (all layers)                   15.1%                   20.8%
die above 100% of routable, tightest gcell  3.0%, 118%              6.6%, 115%
overflow after global route                 0                       0
eastmost bank read path to the pipe (SS)    +435.4 ps               +471.6 ps
eastmost bank input hold (FF)               +22.6 ps                +33.4 ps
detailed route                              0 violations            stops: 840 bank pins
                                                                    with no access point
==========================================  ======================  ======================

The row is taken. The read path from the eastmost bank, now about 100 um
from the lanes, keeps 435 ps of its period, so the bank read is far from
the unit's worst paths at global route: the ``hz_match`` outputs against
their port budget (+35.5 ps) and the lanes' multiplies (+41.3 ps).
The turned banks' M4 pins stand across the tracks: 632 of them lie on no
track, and the router finds no access point for 840. Their supply stripes
also run beside the unit's M5 straps instead of across them, so the grid
reaches them only from M6.

The routed compact unit (run cu-1, sign-off ``salu_unit-compact``) keeps
setup +57.3 ps and hold +9.4 ps, at 16.39 mW.

5.4 Top
-------

The top's floorplan script is release 1.0's; the outline follows from the
unit's. With eight units of 167.184 x 36.72 um, 8 um channels (8.016 um on
the M4 track step) and 6 um margins, the formula's height is 361.76 um, so
the width rounds to 112 steps of 2.16 um: 241.92 x 362.88 um (87,788 um2),
west edge 1.5 times the north edge. The units stand against the east margin
at x 68.688 um, unit 0 at the north, which leaves a spine of 62.688 um. The
header, decision and result pins keep their west edge and order, centred
beside what they serve as before, and the ring, clock, reset and test pins
their south edge and order. Placement keeps its density of one half, which
in the narrower spine gathers the crossbar and decision logic at about
twice release 1.0's density: 4,903 um2 of top cells (run ct-1) in 22,000 um2
of spine core, 22%, against 10% in release 1.0's 49,300 um2.

Supply grid. The spine's M5 and M6 straps take the unit's pitches, as the
logic there is now about as dense as the unit's; M7 over the spine stays at
10.8 um and over the units at 5.4 um, and M8 keeps a pair of straps of each
net every 24 um. Run ct-1 shows this grid within the top's 1.8% share on
both nets before the ECO (VDD 1.505%, VSS 1.608%), so it is kept, and the
ECO takes the hot spots down further (section 5.5).

Bumps. The 48 um grid gives 5 columns of 8 rows, 40 bumps, centred on the
die: columns at x 24.96, 72.96, 120.96, 168.96 and 216.96 um. One net has
three columns. The choice came from the compact outline's first drop map
(run ct-1, ``doc/images/salu_compact_ir_pre_eco.png``):

==============================================  ==========  ==========
Bump plan                                       VDD worst   VSS worst
==============================================  ==========  ==========
VDD first, centred (VDD 24, VSS 16 bumps)       10.53 mV    11.25 mV
VDD first, 16 um west (columns from 8.96 um)    13.34 mV    7.91 mV
==============================================  ==========  ==========

The first row is sign-off's run ct-1. The second is the IR probe
(``scripts/ir_probe.tcl``) on that plan's own routed top with ct-1's
instance powers; the probe read ct-1's own layout at 10.53 and 11.29 mV.
Moving the columns west brings the two-column net over the spine but leaves
the units' east half 83 um from it, and moving them east does the reverse;
the centred plan gives the lowest worst drop of the two nets. With VSS
first the plan is the mirror image: the spine and the units' top cells draw
the same current on both nets, so the two-column net again meets the spine's
west half 65 um from its nearest column, and nothing is gained. The plan
kept is VDD first, centred: VDD has 24 bumps (648 feed points), VSS 16
(432), and the worst place of each net is the spine's west edge at
mid-height for VSS and unit 3's node for VDD.

5.5 IR ECO of the compact top
-----------------------------

The compact top has its own ECO script, ``eco/ir_eco_compact.tcl``, which
places its straps by query: the hot tiles of the run before the ECO, the
bump columns from the feed points, the unit rows and the free M8 tracks.
It added 50 M8 and 15 M9 straps and took the top's worst drop from 10.54
to 7.49 mV on VDD and from 11.25 to 6.89 mV on VSS (runs ct-1 and ce-1).
The maps before and after, on release 1.0's 10 mV scale, are below; the
rules, candidates, clock-buffer probe and figures are in *Compact top IR
ECO*.

.. image:: images/salu_compact_ir_pre_eco.png
   :width: 420
   :alt: compact top's static drop before its ECO

.. image:: images/salu_compact_ir_post_eco.png
   :width: 420
   :alt: compact top's static drop after its ECO

6 Spare cells (release 1.2 base)
================================

The 1.2 base is the compact outline with spare cells, so that a change of
function can be made in metal on a block that is placed 48 times. It is
built with ``OUTLINE=spare`` from the unchanged RTL, and differs from
release 1.1 only by the spares and what placement and routing make of them.

6.1 Groups
----------

Spares stand in groups of 13 cells and a tie cell. The gates are SLVT, so
that a patch on a setup path costs least, and the flops are the design's
own scan flop. The table below lists a group.

=========================  ======  ===========================================
Cell                       Count   Use
=========================  ======  ===========================================
INVx1, INVx3               1 each  inversion, drive of a moved select
BUFx2, BUFx4               1 each  drive and repair of a patched net
NAND2x1, NOR2x1            1 each  gating, enables
AND2x2, OR2x2              1 each  gating, read-back
AOI22x1, OAI21x1           1 each  a select and a force in one level
XOR2x1                     1       compare, parity
SDFHx1 (LVT)               2       a new register bit
TIELOx1 (LVT)              1       ties every input of the group
=========================  ======  ===========================================

6.2 Count and places
--------------------

A stage of its own (``3_1_spares``) puts the groups in after the supply
grid and before global placement, as fixed cells named ``spare_gNN_*``.
The count is 1.5% of the logic cells that the final netlist is expected
to hold, the netlist's cells at that stage grown by the 1.24 of the
floorplan's allowance. The logic area is found by query as the core west
of the westmost macro less the 1.08 um keep-out, and the groups stand on a
regular grid over it, in columns and rows in the area's proportion.

=========  ===========  ======  ==========  ===================  ==========================
Level      Logic cells  Groups  Spares      Grid, pitch          Area
=========  ===========  ======  ==========  ===================  ==========================
salu_unit  5,615        8       104 and 8   4 x 2, 15.46 x       west of the bank row, full
                                ties        18.36 um             height
salu       19,232       28      364 and 28  2 x 14, 30.78 x      the spine, full height
                                ties        25.03 um
=========  ===========  ======  ==========  ===================  ==========================

In the placed unit the nearest group lies 4.5 um from the register
block's flops, 3.8 and 6.6 um from the low and high lanes' and 4.2 um from
the ring node's (centres of their named registers). Each lane's stage 1
was measured before the pitch was fixed (specification, section 10.3): the
compare reaches ``simple_q`` with 78 to 103 ps to spare, so a patch there
needs its spares within a few microns of the lane, which this pitch gives.

.. image:: images/salu_unit_spares.png
   :width: 660
   :alt: the 1.2 base unit, spare gates red, spare flops dark red, tie cells orange

6.3 Ties, clocks and chains
---------------------------

Every spare input is tied low by its group's tie cell and every output is
open. The gates and tie cells are kept from repair (dont_touch). The flops
are not, because the tree builder stops on a kept flop; their clock pins
are tied, so they are off every clock tree. The scan stitcher leaves
``spare_*`` out by name and counts it apart, and the floorplan check holds
the spares to these rules: listed, fixed, inputs on a tie net, outputs
open, outside every chain, 1.0 to 2.0% of the logic cells.

With the spares the unit's utilization is 53.88% (run su-1), within 1% of
the 54% that the outline is sized for.
