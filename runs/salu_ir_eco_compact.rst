.. ============================================================================
.. salu_ir_eco_compact.rst  --  IR ECO on the routed compact top
.. ============================================================================

==========================
Compact top IR ECO
==========================

The compact outline's IR ECO adds supply straps and vias to its routed top.
``make OUTLINE=compact eco`` runs ``eco/ir_eco_compact.tcl`` on
``build/compact/salu/final/salu.odb`` and writes ``build/compact/salu_eco``;
its sign-off run is ``signoff/salu_ir_eco.toml`` with ``-D variant=compact``
(name ``salu-eco-compact``), whose [frozen] section is release 1.0's and whose
goal comes from ``signoff/salu_ir_eco_compact.toml``. Release 1.0's ECO
(``eco/ir_eco.tcl``, ``eco/straps.tcl``) is unchanged, and its post-ECO
layout still equals release 1.0's (``make release-1.0-layouts``: 6 of 6).

The targets are those of the specification, section 9.2, set from the run
before the ECO, ct-1: VDD at most 7.90 mV (10.53 mV before), VSS at most
8.44 mV (11.25 mV before), no hot region of that run (the regions above the
targets) left as a net's worst place, and both levels' drops times 1.25
within 3% per rail.

1 The run before the ECO
========================

Run ct-1 met the top's 1.8% share on both nets: VDD 10.53 mV (1.505%) at
unit 3's node, VSS 11.25 mV (1.608%) at a clock leaf buffer on the spine's
west edge beside unit 4 (x 7.6, y 152.6 um). The map is
``doc/images/salu_compact_ir_pre_eco.png`` (10 mV scale; drops above it in
the scale's top colour). The VSS hot band runs along the spine's west half
from channel 4/5 to unit 3 (y 133 to 222 um): the two VSS columns stand at
x 72.96 and 168.96 um, so the spine's west edge lies 65 um from the nearest
one, and the crossbar and decision logic gather at mid-height. VDD is
worst at units 3, 4 and 5, whose nodes (x 161 um) lie between the VDD
columns at 120.96 and 216.96 um, the column at 120.96 um also feeding the
spine's east side at mid-height.

2 How the script finds its places
=================================

The script has no strap coordinate of its own. It reads four things and
applies four rules:

* the hot tiles: 12 um tiles of ct-1's drop report (``ir/NET.voltage.csv``)
  holding a point above the net's target;
* the bump columns of each net, from the committed feed points;
* the unit instances' rows and the units' column;
* the free M8 tracks: gaps between the M8 shapes of both nets that hold a
  strap of at least 1.3 um with 1 um on each side, and the M9 straps.

Rule A. Each hot tile makes a window of its rows, widened to the height of
a unit under it (a unit draws its current through all of its M6 pins) and
by one tile row each way; spine and unit windows are kept apart and merged
where they share rows. A window's M8 straps run from the nearest column of
its net on the west to the nearest on the east; with no column on a side,
to the outermost M7 strap of the net there. The windows of both nets share
the free tracks: hottest first (worst drop over target), each takes every
second free track in its rows, then a second round gives out the rest.

Rule B. Each column that a window's straps reach gets M9 straps halfway
between its existing ones.

Rule C. A window with no column of its net on one side gets an M9 strap
of the net at the end of the grid's M8 straps there.

Rule D. Each window gets an M9 strap of its net over the middle of its hot
span, or the nearest place in the span that keeps 1 um to every M9 strap
and clear of the bump columns.

On ct-1's layout the script makes five windows and adds 65 straps with
1,351 via arrays: 22 VDD straps on M8 (19 over units 3 to 5 from the
column at 120.96 um to the one at 216.96 um, 3 on the spine's east side at
mid-height) and 28 VSS straps (12 over the spine's west half, 16 over units
0 and 7) (2 um in 4.4 um gaps,
1.472 um in 3.6 um gaps), and 15 M9 straps (VDD at x 21.76, 28.16, 60.00,
117.76, 124.16, 159.55, 213.76, 220.16 um; VSS at 9.48, 15.55, 69.76, 76.16,
150.00, 165.76, 172.16 um). It checks that no signal wire lies on M8 or M9
and that both grids are whole.

3 Candidates
============

Candidates were ranked with ``scripts/ir_probe.tcl`` on the candidate's
DEF, with ct-1's instance powers, each unit at the unit's 16.39 mW (run
cu-1) and the committed feed points. On ct-1's own layout it reads 10.53
and 11.29 mV against sign-off's 10.53 and 11.25 mV.

=====  ==============================================================  ==============  ==============
Probe  Rules                                                           VDD worst       VSS worst
=====  ==============================================================  ==============  ==============
p0     none (ct-1's layout)                                            10.53 unit 3    11.29 spine
e1     M8 straps in each hot tile row, between columns                 8.11 unit 3     8.08 spine
e2     e1 with windows widened to the unit under them, not merged      9.33 unit 3     8.08 spine
e3     e2 with windows merged                                          7.59 unit 2     8.08 spine
e5     e3 with a tile row of margin, straps from the grid's M8 end,    7.62 unit 2     10.26 spine
       Rule C
e6     e5 with spine and unit windows apart, tracks shared by heat     7.77 unit 3     7.02 spine
e7     e6 with Rule D (the ECO)                                        7.49 unit 3     6.90 spine
e8     e7 with the hottest window taking every track                   7.76 spine      6.54 spine
=====  ==============================================================  ==============  ==============

In e5 the VDD window beside unit 3 took every free track over the spine
before the VSS window, which then got none; sharing by heat (e6) and the
M9 straps over the hot spans (e7) gave the lowest worst drop of both nets.
e8 moves VDD's worst to the spine beside unit 3, which is a hot region too.

4 Clock buffers
===============

At ct-1's VSS hot spot (x 0 to 30, y 130 to 175 um) 70 clock buffers draw
0.319 mW of the 2.557 mW there. With those buffers drawing nothing the
probe reads VSS 10.38 mV instead of 11.29 mV on ct-1's layout, so before
the ECO they set 0.91 mV of the worst drop. On the layout with the straps
(e7) the same probe reads 6.79 mV instead of 6.90 mV, and the worst place
(a hold buffer at x 34.6, y 178.5 um) is no clock buffer. Spreading the
buffers would gain at most 0.11 mV after the straps, while moving them
would change the tree's skew and the hold of the scan links, which run at
+9.5 ps (ct-1). They are not moved.

5 Hot-spot rule
===============

The probe of the ECO leaves VDD's worst at unit 3's node (7.49 mV, unit 2
at 7.34 mV) and VSS's in the spine's west band (6.90 mV at x 34.6, y 178.5
um, the units at 6.19 mV at most): both nets' worst places stay in hot
regions of ct-1, although both fall well below their targets. Four
attempts (e1, e3, e7 and e8, with rules of different kinds) and the clock
buffer probe left a hot region worst on at least one net. The cause is the
bump plan: with five columns the VSS columns leave the spine's west half 65
um away, and VDD's columns leave the units' nodes 40 um from the nearest
one; the ECO cuts the drop everywhere but cannot move the geometry's
farthest points. The rule stands open for both nets in the ECO targets
check (``ECO_OPEN_compact`` in the Makefile) and in the README, with these
figures.

6 Sign-off of the ECO
=====================

Run ce-1 (commit bf5314b, ``signoff run signoff/salu_ir_eco.toml -D
variant=compact --record``): ``SIGNOFF PASS salu-eco-compact``, 31 checks
passed, ``frozen`` 22 of 22 (ports, netlist, clock tree, logic, placement,
base layers, pins, pin order and outline kept; M1 to M6 and V0 to V6
unchanged), goal ``ir_drop_mv`` 7.49 <= 7.90.

=============================  ==============  ==============
Figure                         ct-1 (before)   ce-1 (after)
=============================  ==============  ==============
VDD worst drop                 10.54 mV        7.49 mV
                               1.505%          1.070%
VSS worst drop                 11.25 mV        6.89 mV
                               1.608%          0.984%
setup slack (SS, the top)      +102.4 ps       +101.8 ps
hold slack (FF, the top)       +9.5 ps         +9.5 ps
power, steady state            157.55 mW       157.56 mW
=============================  ==============  ==============

Own checks on the same build: ``make eco-targets`` OPEN (VDD 7.49 <= 7.90
mV and VSS 6.89 <= 8.44 mV met; both hot-spot rules open as section 5
says); ``make flat-timing-eco`` PASS (setup +57.3 ps, the unit's own worst
path; hold +9.4 ps; skew 79.8 ps at SS and 58.2 ps at FF, against 80.2 and
58.1 ps before); ``make targets-eco`` 14 of 14, drop times 1.25 with the
unit's (cu-1: 0.199% VDD, 0.206% VSS) 1.587% VDD and 1.488% VSS against 3%
(2.131% and 2.267% before).

7 The 1.2 base
==============

The 1.2 base (``OUTLINE=spare``) takes this script unchanged, on its own
run before the ECO. Run st-2 (``SIGNOFF PASS salu-spare``, each unit at
su-3's 16.34 mW, the top at 156.12 mW) gave VDD 10.49 mV at unit 3's node
and VSS 11.33 mV at the clock leaf buffer on the spine's west edge, within
0.1 mV of ct-1, and its regions above the targets are ct-1's, VDD's spine
band reaching 2 um further south. The targets were set from it before the
ECO ran (specification, section 10.4): VDD 7.87 mV, VSS 8.50 mV. The script
added 50 M8 and 15 M9 straps, as on the compact top, and run se-1
(``SIGNOFF PASS salu-eco-spare``) gave the figures below.

=====  ==========  ==========  ==========  =========================================
Net    st-2        Target      se-1        Worst place after
=====  ==========  ==========  ==========  =========================================
VDD    10.49 mV    7.87 mV     7.46 mV     unit 3's node (161.1, 200.3 um)
VSS    11.33 mV    8.50 mV     7.02 mV     clock leaf buffer in the spine's west
                                           band (33.5, 180.6 um)
=====  ==========  ==========  ==========  =========================================

``make OUTLINE=spare eco-targets`` reports OPEN: both drop targets met, and
both nets' worst places still inside a hot region, as in release 1.1, for
the same cause (section 5). The rows stand in ``signoff/pending``
(``eco-targets-spare:hot-spot:VDD`` and ``VSS``).
