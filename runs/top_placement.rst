.. ============================================================================
.. top_placement.rst  --  first placement of the top with its table
.. ============================================================================

============================================
Top placement: the table's timestamp compare
============================================

The first placement of ``salu`` with the real deferred-key table (commit
98b4742, ``make top``) missed setup at SS by a few picoseconds. The worst
path ran from the cycle-3 header register through a table entry's
timestamp compare into the registered order hit.

.. code-block:: text

   Startpoint: g_header_stage[3].bundle[25]$_DFF_P_
   Endpoint: u_decision.order_q[0]$_SDFF_PP0_
     152.10  v _29991_/Y (OA211x2_ASAP7_75t_SL)
     223.85  ^ _29995_/Y (OA332x1_ASAP7_75t_SL)
     ...      (fifteen OA332 stages)
     664.11  ^ _30022_/Y (AO21x2_ASAP7_75t_SL)
      -2.83   slack (VIOLATED)

Diagnosis. Synthesis mapped the 31-bit magnitude compare of each entry as
a ripple chain of OA332 cells, about 30 ps a stage and 500 ps in all,
before the rank and 16-entry OR that feed the order-hit register.

Fix. The compare is written as a three-level tree over 4-bit group
compares (commit d7aeb0a). A random check of two million operand pairs
against the plain compare found no difference, and all eleven bench runs
still pass.

The table below gives the placed figures before and after, from the stage
report ``build/salu/reports/place_wns.rpt`` (ideal clocks, estimated wires,
SS with 5% OCV and 30 ps uncertainty).

================  =========  =======  =========  ===========
Run               WNS        TNS      Hold WNS   Area
================  =========  =======  =========  ===========
before (98b4742)  -2.83 ps   -2.83    -4.50 ps   53,657 um2
after (d7aeb0a)   +5.68 ps   0        -3.72 ps   53,644 um2
================  =========  =======  =========  ===========

Hold is repaired after the clock tree and is not judged here. The area is
that of the placed cells and the eight unit abstracts, 50% of the core.
