.. ============================================================================
.. salu_unit_signoff.rst  --  whole sign-off run of the unit partition
.. ============================================================================

=========================
Unit sign-off, run so-u3
=========================

The unit partition was signed off by a whole run of the sign-off command,
``signoff run signoff/salu_unit.toml -j 6``, on commit 95b8bd5 with the
layout of run route-3 (*Unit back end*). Every check passed or had nothing
to judge. The run's summary is copied below, with its notes left out.

.. code-block:: text

   signoff 1.6d: salu_unit (block, asap7); logs in build/signoff/salu_unit
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 43 s
   PASS  structure    7 of 7 items passed, 44 s
   PASS  design       14 of 14 items passed, 55 s
   PASS  placement    4 of 4 items passed, 62 s
   PASS  equiv        6 of 6 items passed, 82 s
   PASS  crossings    8 of 8 items passed, 88 s
   PASS  grid         7 of 7 items passed, 88 s
   PASS  lvs          7 of 7 items passed, 103 s
   PASS  routing      6 of 6 items passed, 145 s
   PASS  parasitics   3 of 3 items passed, 246 s
   PASS  slack        54 of 54 items passed, 247 s
   PASS  electrical   19 of 19 items passed, 247 s
   PASS  corners      14 of 14 items passed, 247 s
   PASS  coverage     3 of 3 items passed, 488 s
   PASS  power        4 of 4 items passed, 531 s
   PASS  bench        15 of 15 items passed, 556 s
   PASS  macros       7 of 7 items passed, 567 s
   PASS  rtl          7 of 7 items passed, 583 s
   PASS  constrained  26 of 26 items passed, 594 s
   PASS  clocks       24 of 24 items passed, 594 s
   PASS  exceptions   3 of 3 items passed, 594 s
   PASS  sdc          33 of 33 items passed, 594 s
   PASS  gatesim      22 of 22 items passed, 649 s
   PASS  ir           2 of 2 items passed, 649 s
   PASS  drc          3 of 3 items passed, 726 s
   PASS  mutants      2 of 2 items passed, 826 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   figures: bench_headers_per_cycle=1 bench_updates_per_unit_cycle=1 bench_decision_latency_cycles=5 bench_cycles=30407 bench_rmw_window_cycles=4 synth_cells=5615 die_area_um2=6139.9 core_area_um2=6139.9 cell_area_um2=1016.8 wire_length_um=62996 power_mw=14.387 period_ns=0.943 setup_slack_ns=0.052926 hold_slack_ns=0.010461 timed_endpoints=8642 exceptions=11 excepted_endpoints=990 max_delays_ns=0.9
   SIGNOFF PASS salu_unit: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Two runs came before it on the same layout. The first (signoff-2 in the
run table) failed ``mutants`` at 24 of 30, which the bench's new tests
answered (*Mutant survivors*). The second (so-u2) then failed ``gatesim``
in six runs, because the fault plusargs named the banks by their RTL path
and the netlist simulation renames the levels inside the unit; fault paths
now name the unit and bank with '*' between them.

The bank timing rests on the register file's typical-only view with a 10%
derate, and its power on the specification's 1.2 mW a macro, so the timing
and power figures that involve the banks are estimates. The DRC deck ran on
36 of the die's 75 windows of 10 um, as the command does for a die of this
size.

A later whole run, so-u5 on commit 87b4a45, took power over the workload's
steady state instead of the whole run and again gave ``SIGNOFF PASS``
(27 checks passed), with 16.52 mW and a drop of 0.214% on VDD and 0.220%
on VSS. It is the run that the top's power and ``levels`` check rest on.
