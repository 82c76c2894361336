.. ============================================================================
.. salu_ir_pre_eco.rst  --  static drop of the routed top before the ECO
.. ============================================================================

==============================
Top static drop before the ECO
==============================

The routed top (layout route-7) and the routed unit (route-3) were
analysed for static drop by the sign-off command at power-virus power:
the workload run, in which all eight units update every cycle on distinct
indices with complementary operands and changing selects, with power taken
over its steady state from 10,723 to 25,811 ns. The unit's figures are from
its whole run so-u5 and the top's from so-t3 (``signoff run
signoff/salu.toml --only power,ir``), both on commit 87b4a45. Each source is
ideal, at the top's 729 bump feed points on the M9 straps of each net.

Power
=====

The table below splits the top's power at the typical corner and 0.70 V.

==============================  ==========  =========
Part                            Power       Run
==============================  ==========  =========
top's own cells                 27.6 mW     so-t3
eight units at 16.52 mW each    132.1 mW    so-u5
total                           159.75 mW   so-t3
==============================  ==========  =========

A unit's 16.52 mW holds 9.60 mW for its eight register files, which have
no characterized power and count with the specification's 1.2 mW each.
That 76.8 mW of the total is an estimate, and every drop figure below
rests on it.

Drop by level
=============

Both levels pass their shares. The sign-off lines are these.

.. code-block:: text

   so-t3  pass drop/VDD 1.4041 % (at most 1.8), 9.83 mV at g_unit[3].u_unit (199.368, 234.717)
   so-t3  pass drop/VSS 1.2406 % (at most 1.8), 8.68 mV at _20451_ (118.935, 229.77)
   so-u5  pass drop/VDD 0.21443 % (at most 0.6), 1.5 mV at rebuffer144 (36.45, 28.89)
   so-u5  pass drop/VSS 0.22 % (at most 0.6), 1.54 mV at rebuffer137 (35.586, 29.16)

The table below adds the two levels' worst points, as the targets table
does, and scales the sum to 1.25 times power-virus power.

=====  ========  ========  ========  ===========  =======
Net    Top       Unit      Sum       Sum x 1.25   Limit
=====  ========  ========  ========  ===========  =======
VDD    1.404%    0.214%    1.618%    2.023%       3%
VSS    1.241%    0.220%    1.461%    1.826%       3%
=====  ========  ========  ========  ===========  =======

Hot spots
=========

The map (``doc/images/salu_ir_pre_eco.png``, written by ``make ir-map
IR_RUN=build/signoff/salu_power`` from so-t3) shows the VDD drop and the
VSS rise over the die on one scale of 0 to 10 mV, with the units as grey
rectangles, each shown by its own node.

.. image:: ../doc/images/salu_ir_pre_eco.png

The hottest regions of each net are listed below.

====  ==============================  ========  ==========================
Net   Region                          Worst     At
====  ==============================  ========  ==========================
VDD   unit 3                          9.83 mV   (199.368, 234.717)
VDD   unit 5                          9.74 mV   (199.368, 132.285)
VDD   unit 6                          7.94 mV   (199.368, 81.069)
VSS   spine beside unit 3             8.68 mV   (118.935, 229.770)
VSS   spine beside channel 3/4        7.82 mV   (111.915, 209.790)
VSS   spine beside unit 4             7.22 mV   (120.204, 197.910)
====  ==============================  ========  ==========================

On VDD the unit nodes are hotter than any of the top's cells (worst 4.70
mV, at the east end of channel 1/2), and units 3 and 5 stand about 2 mV
above the others, a step whose cause was not traced. On VSS the hot
region is the spine's east side at mid-height, where the header, crossbar
and decision logic stand, midway between the VSS bump columns at 66 and
162 um. These are the places for the IR ECO's added straps and vias.

Before the power window
=======================

The first whole top run (so-t1) took power over the whole workload run,
bring-up, BIST and drain included, and read 134.4 mW, VDD 1.217% and VSS
0.908%. A run that pointed the top at the unit's partial power run (so-t2)
counted the units with no power at all (27.6 mW in total) and was
discarded. Both levels now take power over the steady state.

Not checked
===========

Dynamic drop and current density were not analysed (the largest segment
currents are on M8 over the units). Glitch power is left out, since the
activity comes from a run without cell delays. Only the typical corner was
solved, the bumps are ideal sources, and the voltage files give the top's
drop at one node of each unit, so the drop at a unit's other M6 pins is not
reported. Adding the two levels' worst points assumes that they coincide.
``scripts/ir_map.py`` was seen to fail with exit code 2 on a missing run
folder or voltage file, a line that is not a number, a cut-short file and a
DEF with no placed unit.
