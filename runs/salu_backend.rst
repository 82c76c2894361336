.. ============================================================================
.. salu_backend.rst  --  top from placement to GDS and sign-off
.. ============================================================================

====================================
Top back end: trees, routes and grid
====================================

The top ``salu`` was rebuilt on the views of the routed unit and taken
through its clock trees, routing, fill and GDS, and signed off whole. The
layout runs are of the working tree on commit 45a92e7 and the last sign-off
run of the working tree on commit 04d6b34, with ``make top``, ``make
top-clock``, ``make top-route`` (four threads) and ``signoff run
signoff/salu.toml -j 8``. The flow adds the stages
``flow/salu/clock.tcl`` (trees, repair) and ``flow/salu/route.tcl``
(global and detailed route, fill), and a GDS merge by KLayout in which
each unit is its own GDS and its register files stay empty cells.

Clock trees
===========

The units' clock pins are sinks of the top's trees, and the tree builder
takes their insertion delay from the unit's timing view of each corner. It
clocked the top's registers at SS 409.7 ps on the mean, and the units'
pins at 218.2 to 236.3 ps, so that with the unit's own register latency of
171.9 ps each unit's registers lie within 20 ps of the top's (12 ps at
FF). The top's registers spread over 23.7 ps.

The first tree stage missed setup by 395 ps, on ``scan_en`` alone. The
flow frees ``scan_en`` and ``test_mode`` and gives them ten core cycles,
but the crossings' bound of 900 ps between the clocks takes the place of
that multicycle on paths into ring_clk registers, the units' ring domain
too. Counted from the tree's mean latency, those paths cannot meet it. The
top's setup now bounds the test controls' paths into ring_clk registers by
the same ten cycles. The sign-off modes hold both controls constant, so
this bears on the layout only.

.. code-block:: text

   clock-2: final | ... | -394.973 | -15070.8 | 88 | g_unit\[0\].u_unit/scan_en
   route-7: final | ... |   41.156 |      0.0 |  0 | u_decision.hazard_qualify\[0\]$_SDFF_PP0_/D

Hold repair at FF with 10 ps of margin added 3,370 buffers at the tree
stage and 1,239 at global route. ``scan_en`` has a tree of 436 buffers in 15 levels to
its 5,661 pins.

Routing and fill
================

The first detailed route stopped before its first pass, because 1,744 unit
pins lay on no M4 track of the top (DRT-0073). The units stood on whole
rows, and 0.27 um rows meet the 0.048 um M4 tracks only every 2.16 um. The
units now stand on the M4 track step, with channels of 8.016 um, and the
route stage closed with no marker in 41 s.

Filling the half-empty spine with filler cells after routing took 1.69
million instances and a DEF of 199 MB. The rows are now filled with decap
cells before detailed routing, and filler cells close the gaps. That
takes 228,000 instances and a DEF of 71 MB, and the route stays clean.

Supply grid
===========

Every M6 supply pin of every unit takes V6 cuts from an M7 strap of its
net, and the grid stage now fails otherwise. The check was seen to fail on
a grid without the units' M7 straps (144 of 144 pins bare). The M9 straps
stand on the 48 um bump columns, one net a column, alternating from VDD in
the west.

The first sign-off run (signoff-3) read a static drop of 7.84% on VDD and
6.34% on VSS, against 1.8%. The current map showed that each unit draws
its 20.6 mA through the one 1.6 um M8 strap of its net that crosses it and
through the 1.6 um M9 strap between that M8 strap and the nearest bump,
both at 0.4 ohm a square. Unit 4 lies midway between two bump rows, and
8.2 mA ran 16 um along M9 (33 mV) and 6.4 mA 8 um along M8 (13 mV).

.. code-block:: text

   fail drop/VDD: 7.837 % (at most 1.8), 54.9 mV at g_unit[4].u_unit (199.368, 183.501)
   fail drop/VSS: 6.3357 % (at most 1.8), 44.4 mV at g_unit[0].u_unit (199.368, 385.935)
   M9,210.2400,182.0000,M9,210.2400,182.8000,8.240e-03

Fix. Straps on M8 and M9 may be at most 2 um wide, so each M8 place now
holds two straps of 2 um and each bump column three, 6.4 um apart and all
under the pads. The grid generator dropped every second strap at 3.2 and
4 um steps. Over the units, where no signal uses M7, its straps stand at
5.4 um a net. ``scripts/bump_sources.py`` feeds every strap under a pad.
The same analysis on the routed layout with the new grid read 1.22% on
VDD and 0.95% on VSS.

Results
=======

The table below gives the stage figures of the final flow, in ps, setup
at SS and hold at FF, from the stage reports (estimated wires up to global
route, extracted wires after detailed route).

======================  =======  =====  ======  ========  =====  =========
Stage                   WNS      TNS    Hold    Overflow  DRC    Area um2
======================  =======  =====  ======  ========  =====  =========
placement (ideal)       +35.4    0      -3.37   --        --     53,621
clock trees, repair     +41.2    0      +10.0   --        --     54,012
global route, repair    +39.7    0      +10.2   0         --     54,193
detailed route, fill    +53.4    0      +8.93   0         0      54,193
======================  =======  =====  ======  ========  =====  =========

Sign-off
========

Signoff-3 ran on route-6 and was stopped in its DRC once the grid had
changed, after the timing, placement, routing, LVS and power checks had
passed and the drop had failed. Signoff-4 ran on route-7 whole. Its timing with the units' views
gave 67.1 ps of setup slack at SS, on the header's path into the order
register of the decision, and 8.5 ps of hold at FF, on a scan link. The
table below compares the two runs.

=========================  =============  =============
Item                       signoff-3      signoff-4
=========================  =============  =============
setup slack, SS            passed         +67.1 ps
hold slack, FF             passed         +8.5 ps
IR drop VDD                7.84%          1.22%
IR drop VSS                6.34%          0.91%
power                      --             134.4 mW
DRC                        not finished   0 (236 windows)
LVS, routing, placement    PASS           PASS
verdict                    --             FAIL
=========================  =============  =============

The drop of signoff-4 peaks at 8.52 mV on VDD at the M6 pins of unit 3
(199.368, 234.717), where the analysis feeds a unit's current, and at
6.36 mV on VSS in the spine beside units 3 and 4 (118.935, 229.77).

.. code-block:: text

   pass drop/VDD 1.2169 % (at most 1.8), 8.52 mV at g_unit[3].u_unit (199.368, 234.717)
   pass drop/VSS 0.90829 % (at most 1.8), 6.36 mV at _20451_ (118.935, 229.77)
   SIGNOFF FAIL salu (not signed off): 27 passed; failed: grid, ir, record; open: levels

Signoff-4 passed 27 checks. The checks grid and ir fail only on the rows
``salu:grid:fed/*`` and ``salu:ir`` of ``signoff/pending``, which no fault
stands under any longer. ``levels`` read the unit's earlier run, which had
failed on its mutants. A run of ``levels`` alone after it found the unit's
passing run and failed only on the row ``salu:levels``. The three rows must
go from ``signoff/pending``. ``record`` finds no row for the top in
``runs/signoff.csv``, which a whole run with ``--record`` writes.

Flat timing of the top with the units' netlists and parasitics, by
``scripts/flat_timing.py`` in function mode, read 60.8 ps of setup and 20.4 ps
of hold at SS, 8.5 ps of hold at FF, and a skew of ``core_clk`` over every
register and bank of the chip of 83.8 ps at SS and 51.9 ps at FF. The
earliest sink is a bank of unit 3, which its unit clocks 20 ps ahead of
its registers, and the latest a register of unit 0. The units' clock pins
spread over 18 ps and each unit's sinks over 64 ps, against 25 ps for the
top's own registers.

The DRC deck ran on 236 of the die's 1,176 windows. The shift and BIST
modes were not timed flat. The hold margin of 10 ps that repair aims for
came out at 8.5 ps after extraction. Each unit counts in the power and
the drop with its own run's 14.39 mW, fed at the middle of its M6 pins.
