.. ============================================================================
.. salu_signoff.rst  --  whole sign-off run of the top
.. ============================================================================

========================
Top sign-off, run so-t1
========================

The top was signed off by a whole run of the sign-off command,
``signoff run signoff/salu.toml -j 8 --record``, on commit 51c8840 with the
layout of run route-7 (*Top back end*). Its ``levels`` check rests on the
unit's passing run so-u3 (*Unit sign-off*). Every check passed or had
nothing to judge, and the run's figures became the record (commit
773844d). The summary is copied below, with its notes left out.

.. code-block:: text

   signoff 1.6d: salu (block, asap7); logs in build/signoff/salu
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      1 of 1 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 57 s
   PASS  structure    6 of 6 items passed, 61 s
   PASS  design       14 of 14 items passed, 81 s
   PASS  equiv        6 of 6 items passed, 267 s
   PASS  placement    4 of 4 items passed, 357 s
   PASS  crossings    9 of 9 items passed, 359 s
   PASS  grid         7 of 7 items passed, 418 s
   PASS  macros       7 of 7 items passed, 550 s
   PASS  parasitics   3 of 3 items passed, 556 s
   PASS  electrical   19 of 19 items passed, 556 s
   PASS  corners      14 of 14 items passed, 566 s
   PASS  slack        63 of 63 items passed, 566 s
   PASS  power        4 of 4 items passed, 762 s
   PASS  lvs          7 of 7 items passed, 873 s
   PASS  rtl          7 of 7 items passed, 910 s
   PASS  bench        16 of 16 items passed, 1032 s
   PASS  clocks       24 of 24 items passed, 1099 s
   PASS  exceptions   3 of 3 items passed, 1100 s
   PASS  constrained  26 of 26 items passed, 1100 s
   PASS  sdc          33 of 33 items passed, 1101 s
   PASS  coverage     3 of 3 items passed, 1142 s
   PASS  ir           2 of 2 items passed, 1351 s
   PASS  routing      6 of 6 items passed, 1461 s
   PASS  gatesim      24 of 24 items passed, 1568 s
   PASS  mutants      2 of 2 items passed, 2548 s
   PASS  drc          3 of 3 items passed, 3286 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   figures: bench_headers_per_cycle=1 bench_updates_per_unit_cycle=1 bench_decision_latency_cycles=5 bench_cycles=30407 bench_rmw_window_cycles=4 synth_cells=19232 die_area_um2=1.1466e+05 core_area_um2=1.0636e+05 cell_area_um2=4885 wire_length_um=3.6335e+05 power_mw=134.43 period_ns=0.943 setup_slack_ns=0.067083 hold_slack_ns=0.008471 timed_endpoints=38288 exceptions=13 excepted_endpoints=2952 max_delays_ns=0.9
   SIGNOFF PASS salu: 30 passed; not applicable: frozen, antenna, faults, record

The run took 55 minutes, most of it in the DRC deck, which ran on 236 of
the die's 1,176 windows of 10 um as the command does for a die of this
size. Timing in this run reads each unit through its Liberty view. Flat
timing of both levels' netlists, which ``make flat-timing`` runs from the
two sign-off runs' extraction, is the final judge: it reads +60.8 ps of
setup slack at SS, +8.5 ps of hold at FF and 83.8 ps of clock skew over
every register and register-file clock pin of both levels.

This run took power over the whole workload run, bring-up, BIST and drain
included. The power and drop figures over the workload's steady state
are those of *Top static drop before the ECO*.
