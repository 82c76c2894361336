.. ============================================================================
.. trial_synthesis.rst  --  first cell count at both levels
.. ============================================================================

==========================
Trial synthesis and sizing
==========================

The first synthesis of the full-size RTL counts cells at both levels, as
the plan requires before ``NUM_UNITS`` is fixed. Both netlists come from
``make unit`` and ``make top`` (synthesis at SS, LVT first, SLVT allowed,
registers kept as written), counted by ``scripts/count_cells.py``. The top
is synthesized with the unit as a black box.

The table below gives the counts. The top's figure is from the run after the
deferred-key table was added (commit d7aeb0a).

=================  ======  =====  ===========  ======  ==========  =====
Netlist            Cells   Flops  Clock gates  Logic   Cell area   SLVT
=================  ======  =====  ===========  ======  ==========  =====
``salu_unit``      5,615   1,070  8            4,537   783 um2     6.1%
``salu`` own       19,224  5,563  94           13,575  3,080 um2   1.5%
=================  ======  =====  ===========  ======  ==========  =====

The unit's count excludes its eight macros, and the top's excludes the
eight unit instances. With ``NUM_UNITS`` = 8 the design holds
8 x 5,615 + 19,224 = 64,144 cells and 64 register-file macros at
synthesis, against the plan's estimate of about 210,000.

Diagnosis. The plan's 24,000 cells a unit assumed far more logic than the
unit holds: about 1,070 flops, two 16x16 multipliers split over two
stages, the lanes, the bank mux, BIST and the ring node come to about
5,600 cells in ASAP7. The top's own logic is close to its planned 17,000,
mostly the 16-entry table with its per-unit indices and the crossbar
registers.

Decision. ``NUM_UNITS`` stays 8, the largest count the requirements accept,
and nothing is added to reach a size. The planned size is corrected to the
measured counts. Placement and the clock tree add buffers and taps (the
unit reached 6,711 cells and 1,499 taps after its first clock tree), so the
figure grows in later runs, and each run records its own count.
