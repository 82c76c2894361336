.. ============================================================================
.. check_faults.rst  --  the project's checks run on bad inputs
.. ============================================================================

=====================
Checks on bad inputs
=====================

The project's own checks were each run on inputs that contained one known
fault, to show that they fail. The checks are the scan flush, the
four-state reset check, BIST on the final netlists, flat timing, the
targets table and the floorplan rules. Every bad input is a built result
(built from 87b4a45), or for the reset check the RTL of that commit, with
one fault put in. The fault goes into a copy, or for BIST into the
register-file model through its fault plusarg. ``scripts/check_faults.sh``
makes the copies and runs each check with the options of its make target.
A case counts as caught only when the check exits non-zero and prints the
expected failing line. A check that fails for some other reason, such as a
missing file or simulator, counts as a miss.

1. Run
======

The checks are those of the working tree on b5882af with the changes in
section 3. The scripts, RTL and testbenches are the same in 87b4a45 and
b5882af. The ``check-faults`` target was read from a second makefile
because it is not yet in the Makefile. The run was started with this
command.

.. code-block:: text

   make -f Makefile -f check-faults.mk check-faults FAULTS=/var/cache/check-faults/run

Flat timing ran through its own make target with ``THREADS=1``, so three
sessions ran at once with one thread each. Every other check ran with the
options of its make target, pointed at the bad copy. The run took 10
minutes, most of it flat timing, and ended with ``13 bad inputs caught, 0
passed or failed for another reason``.

2. Cases
========

The table below gives each bad input and the first line that the check
printed about it, with runs of spaces shortened. Every case was caught.

.. list-table::
   :header-rows: 1
   :widths: 14 30 46 10

   * - Check
     - Bad input
     - Line printed
     - Result
   * - scan flush, unit
     - final unit netlist, second flop of chain 3 left out (its successor's
       SI moved to the skipped flop's SI net)
     - ``SCAN-SIM unit FAIL: chain 3: length 71, measured 70, inversion 1``
     - caught
   * - scan flush, top
     - final top netlist, flops 2 and 3 of chain 35 swapped
     - ``SCAN-SIM top FAIL: chain 35: links out of the stitch order at 3
       places, first at ring_out_data[2]$_DFF_P_``
     - caught
   * - reset, top RTL
     - ``salu_config.v`` with the reset of ``hold_q`` (CTRL.HOLD) removed,
       which drives ``dec_stall``
     - ``RESET-SIM top FAIL: dec_stall power-up: 300 of 333 unknown``
     - caught
   * - BIST, final top
     - read bit 17 of bank 5 in unit 3 stuck at 0
       (``+regfile_fault=g_unit[3]*g_bank[5]:17:0``)
     - ``BIST-SIM FAIL: unit 3: BIST register 2e, busy 785 cycles``
     - caught
   * - BIST, final top
     - bit 40 of bank 2 in unit 6, a write that raises it in row 30 also
       sets it in row 90
     - ``BIST-SIM FAIL: unit 6: BIST register 16, busy 785 cycles``
     - caught
   * - floorplan
     - placed unit DEF, ``ring_in_valid`` moved south along the west edge
     - ``FAIL  pin order: north to south order differs from the
       floorplan's (218 ports)``
     - caught
   * - floorplan
     - placed unit DEF, ``ring_address[3]`` moved north of the die
       (y 48.0 um, die top 43.2 um)
     - ``FAIL  pin side: 1 ports off the west edge ['ring_address[3]']``
     - caught after the fix in 3.2
   * - floorplan
     - placed unit DEF, bank 1 macro rotated from N to S
     - ``FAIL  pair 0 orientation: u_banks.g_bank[0].u_bank.u_macro FN,
       u_banks.g_bank[1].u_bank.u_macro S: pins face the channel``
     - caught
   * - floorplan
     - placed unit DEF, bank 3 macro moved one row south
     - ``FAIL  macro u_banks.g_bank[3].u_bank.u_macro north: top edge at
       42.93 um, die top 43.2 um``
     - caught
   * - floorplan
     - chain description with flops 2 and 3 of chain 3 swapped
     - ``FAIL  chain 3 links: 71 flops, 3 broken links
       ['u_ring_node.hop_data[5]$_DFF_P_', 'u_ring_node.hop_data[7]$_DFF_P_']``
     - caught
   * - targets
     - final top DEF, unit 3 moved 5 um south
     - ``channel between units, widest 13.016 um <= 12 um MISSED``
     - caught
   * - targets
     - top sign-off report, VDD drop item set to 2.6 %
     - ``static IR drop x 1.25, VDD 3.518% <= 3% MISSED``
     - caught
   * - flat timing
     - top parasitics at SS and FF, 4 kOhm added to the first segment of
       the clock net into unit 0
     - ``miss: func slow: core_clk skew 0.1245 ns``
     - caught

In the flat timing case setup and hold stay met (worst setup +60.4 ps,
worst hold +8.5 ps), so the skew limit alone fails the run. The extra
resistance moves every sink of unit 0 later, which takes the core clock's
skew at SS from 83.8 ps to 124.5 ps in all three modes. At FF it reaches
88.3 ps, under the limit. The make target itself exits with 2 on the
check's exit 1.

3. Fixes to the checks
======================

3.1 Scan flush
--------------

A flush sees only the delay from ``scan_in`` to ``scan_out``. A netlist
in which two flops of a chain are swapped has the same length and
inversion, so ``scan_sim.py`` passed it (``SCAN-SIM top PASS`` on the
swapped top netlist, before the fix). The test patterns are built
from the stitch report's order, so such a netlist would fail on the
tester. The check now also traces every chain in the netlist itself, from
``scan_in`` through each flop's SI and QN to ``scan_out``, across
buffers, inverters and assignments. Any link that differs from the stitch
report fails the run. The unit's chains are traced in the unit netlist and
the top's own chains in the top netlist.

3.2 Floorplan rules
-------------------

The pin-side rule only asked that a pin was no more than 0.1 um east of
the west edge. A pin moved west out of the die, or north or south beyond
it, passed every rule (``63 passed, 0 failed`` on a pin at y 48.0 um
and on one at x -2.0 um, before the fix). The rule now asks that the pin lies on the west
edge, within 0.1 um of it and between the south and north edges of the
die.

3.3 BIST
--------

``bist_sim.py`` had no way to pass the register-file model's fault
plusarg. It now takes ``--plusarg``, which goes to the simulator
unchanged. Without it the check runs as before.

3.4 Good inputs
---------------

Each changed check was run again on the good built results with the
options of its make target. All of them pass, as the table below shows.

===============================  =========================================
Check and input                  Result
===============================  =========================================
scan flush, placed unit          ``SCAN-SIM unit PASS``
scan flush, final unit           ``SCAN-SIM unit PASS``
scan flush, final top            ``SCAN-SIM top PASS``
BIST, top RTL with final unit    ``BIST-SIM PASS``
BIST, final top                  ``BIST-SIM PASS``
floorplan, placed unit           ``63 passed, 0 failed``
===============================  =========================================

4. Not checked
==============

The following were not covered by this run.

- A coupling fault between neighbouring rows (row 10 to row 11, either
  way) passes BIST. This is a limit of the design's March C- controller.
  The read of the victim shares an edge with the write, and the bench
  accepts only coupled rows two or more apart for the same reason. The
  check itself reports what BIST reports.
- The reset check was run on a bad top RTL only. No netlist with a
  reset removed was made.
- Flat timing was run on a bad top parasitic file only. No bad unit
  parasitics and no bad netlist were used.
- The targets table was run on a bad top DEF and a bad top report. The
  clock-skew row, which reads the flat timing result, was not given a bad
  input of its own.

5. Compact outline (release 1.1)
================================

The checks added or changed for the compact outline were run on bad inputs
too. ``make OUTLINE=compact check-faults`` ran every case above and the new
ones below on the compact outline's development build (commit 67bb00d
scripts; the unit's placed DEF of cu-1's build, the reports of ct-1 and
ce-1). It ended with ``17 bad inputs caught, 0 passed or failed for another
reason``: the 13 cases of section 2 (flat timing among them, on ct-1's top
parasitics) and these four.

======================  ============================================  ===================================================
Check                   Bad input                                     First failing line
======================  ============================================  ===================================================
floorplan rules         bank 2 moved 24 nm south                      ``FAIL bank pins on M4 tracks: 210 of 1680 bank
                        (``bank-off-track``)                          pins off the M4 tracks``
floorplan rules         settings with ten units (``top-die-over``)    ``FAIL top die after rounding: 302.40 x 453.60 um
                                                                      = 137,169 um2, at most 91,700 um2 (compact)``
ECO targets             both nets' worst places inside a hot spot,    ``VDD worst place g_unit[3].u_unit (161.122,
                        only VSS's rule listed open                   200.26) outside the hot spots before the ECO
                        (``eco-open-other``)                          MISSED``, exit 1
ECO targets             an open rule without its reason               ``ECO-TARGETS FAIL: --open 'VDD': give
                        (``eco-open-bare``)                           NET:REASON``, exit 2
======================  ============================================  ===================================================

The comparison of release 1.0's layouts (``make release-1.0-layouts``) was
seen to fail once on a changed script, outside ``check-faults`` because it
rebuilds the layouts: in a copy of the checkout with its own build folder,
the top's placement density changed from 0.5 to 0.52 in
``flow/salu/place.tcl``, it printed ``DIFFERS`` for the top's and the
post-ECO top's DEF and GDS, ``2 of 6 layouts equal the recorded ones``, and
exited with 2. The same target on this checkout prints ``6 of 6``.
``scripts/spine_demand.py`` was seen to exit 2 on a truncated DEF and on a
DEF with an unreadable coordinate, and 1 on a floorplan whose spine was set
to 30 um, under the 38.6 um needed.

6. Spare cells and revision SUB_FLOOR (release 1.2)
===================================================

``make OUTLINE=spare check-faults`` adds six faults for the spare rules of
``scripts/check_floorplan.py``, each made from the 1.2 base unit's placed
DEF (``build/spare/salu_unit/4_place.def``, with its ``floorplan.json``,
chain report and ``spares.json``). Only the floorplan and spare sections
were run, on the layout of 4e11ffb's scripts. They ended with ``13 bad
inputs caught, 0 passed or failed for another reason``: the seven floorplan
faults of the earlier sections, which fail the same rules with
``--spares`` as without, and these six. The unchanged inputs passed
(``72 passed, 0 failed``).

==================  ============================================  ===================================================
Check               Bad input                                     First failing line
==================  ============================================  ===================================================
spare rules         a spare PLACED, not FIXED (``spare-placed``)  ``FAIL spares fixed: 1 spare cells not FIXED``
spare rules         a spare input moved to a logic net            ``FAIL spare inputs tied: 1 spares with an input
                    (``spare-input``)                             off their tie net``
spare rules         a spare output joined to a net                ``FAIL spare outputs open: 1 spares drive a net``
                    (``spare-output``)
spare rules         a spare flop put into chain 1                 ``FAIL spares outside the chains: 1 spare flops
                    (``spare-chained``)                           in a chain``
spare rules         spares.json listing a cell not in the layout  ``FAIL spare cells listed: 104 spare cells and 8
                    (``spare-listed``)                            tie cells in the layout, 105 in spares.json``
spare rules         the layout checked without ``--spares``       ``FAIL no spare cells: 112 spare_* cells in a
                    (``spare-unlisted``)                          layout without spares``
==================  ============================================  ===================================================

The ten mutants of the new logic (``tests/mutants/sub_floor/run.sh``) were
each caught by the directed run; the script was seen to exit 1 on a mutant
that changes only a comment, with the directed run left out (8 of 10
survived), and on an empty mutant folder. ``scripts/gate_runs.py`` was seen
to fail on release 1.1's final netlists, which lack the bit (the directed
run fails there while ``saturate`` and ``rewrite`` pass), on a bench with
no result line and on an unparsed result line. The comparison of release
1.1's layouts (``make release-1.1-layouts``) was seen to fail once: in a
clean clone of 9c32773 with its build, the top's placement density changed
from 0.5 to 0.52 gave ``DIFFERS`` for the top's DEF and GDS, ``4 of 6
layouts equal the recorded ones`` and exit 1; restored, ``6 of 6``. The
ECO script's own check by case analysis (12 SUB results) was seen to fail
on a copy of the script that expects the unfloored 4294967292 for v 5,
x 9 with the bit set: ``CHECK FAILED lane low: v 5 x 9 SUB_FLOOR 1 gives
0, not 4294967292``, the same for the high lane, and the script stopped
before routing (exit 1).
