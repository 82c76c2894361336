.. ============================================================================
.. runs.rst  --  table of implementation runs
.. ============================================================================

=================
Labuan-SALU runs
=================

Every run that reached a stage is listed below with the commit it ran on.
Timing is at SS with 5% OCV and 30 ps setup uncertainty, in ps, from the
stage's own report unless a sign-off run is named. Hold before the clock
tree is with ideal clocks and is repaired later. Overflow is the global
router's, and DRC the detailed router's markers. Area is the placed
cell and macro area (``report_design_area``), or the synthesized cell area
where the stage is synthesis. Cells counts the synthesized cells (the top's
own, without its units); it was not recorded for later stages, whose cell
counts by function are in *Cells by function*. A dash means the stage did
not produce the figure or it was not recorded. The records named in the last column describe the
runs that decided something. A commit marked with + is the base of a
working tree whose changes the next flow commit took in (baa945f+ went into
ea97f9e). A commit marked + is the working tree on that
commit with the changes that its record describes.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cells
     - Area (um2)
     - Record
   * - synth-1
     - 4712b49
     - salu_unit
     - synthesis
     - --
     - --
     - --
     - --
     - --
     - 5,615
     - 783
     - *Trial synthesis and sizing*
   * - place-1
     - 4712b49
     - salu_unit
     - detailed placement
     - +38.0
     - 0
     - -8.4
     - --
     - --
     - --
     - 3,204
     - 
   * - synth-2
     - d7aeb0a
     - salu
     - synthesis
     - --
     - --
     - --
     - --
     - --
     - 19,224
     - 3,080
     - *Trial synthesis and sizing*
   * - place-2
     - 98b4742
     - salu
     - detailed placement
     - -2.83
     - -2.83
     - -4.50
     - --
     - --
     - --
     - 53,657
     - *Top placement*
   * - place-3
     - d7aeb0a
     - salu
     - detailed placement
     - +5.68
     - 0
     - -3.72
     - --
     - --
     - --
     - 53,644
     - *Top placement*
   * - place-4
     - baa945f+
     - salu_unit
     - detailed placement
     - -4.0
     - -4.0
     - -10.4
     - --
     - --
     - --
     - 3,204
     - *Unit back end*
   * - clock-1
     - baa945f+
     - salu_unit
     - clock trees, repair
     - +35.5
     - 0
     - +10.0
     - --
     - --
     - --
     - 3,284
     - *Unit back end*
   * - route-1
     - baa945f+
     - salu_unit
     - detailed route
     - --
     - --
     - --
     - 0
     - 1,071
     - --
     - 3,315
     - *Unit back end*
   * - route-2
     - baa945f+
     - salu_unit
     - fill, GDS
     - +27.6
     - 0
     - +9.9
     - 0
     - 0
     - --
     - 3,315
     - *Unit back end*
   * - signoff-1
     - baa945f+
     - salu_unit
     - sign-off of route-2
     - +52.9
     - 0
     - +9.1
     - 0
     - 0
     - --
     - 3,315
     - *Unit back end*
   * - route-3
     - baa945f+
     - salu_unit
     - fill, GDS, views
     - +32.5
     - 0
     - +10.6
     - 0
     - 0
     - --
     - 3,308
     - *Unit back end*
   * - signoff-2
     - baa945f+
     - salu_unit
     - sign-off of route-3
     - +52.9
     - 0
     - +10.5
     - 0
     - 0
     - --
     - 3,308
     - *Unit back end*
   * - place-5
     - working tree on 45a92e7
     - salu
     - detailed placement
     - +13.94
     - 0
     - -4.37
     - --
     - --
     - --
     - 53,622
     - 
   * - clock-2
     - working tree on 45a92e7
     - salu
     - clock trees, repair
     - -394.97
     - -15,070.54
     - +9.70
     - --
     - --
     - --
     - 54,075
     - *Top back end*
   * - clock-3
     - working tree on 45a92e7
     - salu
     - clock trees, repair
     - +15.47
     - 0
     - +9.99
     - --
     - --
     - --
     - 54,102
     - *Top back end*
   * - route-4
     - working tree on 45a92e7
     - salu
     - global route (detailed route stopped)
     - +66.45
     - 0
     - +10.00
     - 0
     - --
     - --
     - 54,295
     - *Top back end*
   * - route-5
     - working tree on 45a92e7
     - salu
     - fill, GDS
     - +101.31
     - 0
     - +9.36
     - 0
     - 0
     - --
     - 54,312
     - *Top back end*
   * - route-6
     - working tree on 45a92e7
     - salu
     - fill, GDS
     - +101.10
     - 0
     - +9.36
     - 0
     - 0
     - --
     - 54,312
     - *Top back end*
   * - signoff-3
     - working tree on 45a92e7
     - salu
     - sign-off of route-6 (stopped in drc)
     - --
     - --
     - --
     - 0
     - 0
     - --
     - 54,312
     - *Top back end*
   * - route-7
     - working tree on 45a92e7
     - salu
     - fill, GDS
     - +53.41
     - 0
     - +8.93
     - 0
     - 0
     - --
     - 54,193
     - *Top back end*
   * - signoff-4
     - working tree on 04d6b34
     - salu
     - sign-off of route-7
     - +67.1
     - 0
     - +8.47
     - 0
     - 0
     - --
     - 54,193
     - *Top back end*
   * - so-u2
     - 83806b6
     - salu_unit
     - sign-off of route-3
     - +52.9
     - 0
     - +10.5
     - 0
     - 0
     - --
     - 3,308
     - *Unit sign-off*
   * - so-u3
     - 95b8bd5
     - salu_unit
     - sign-off of route-3, PASS
     - +52.9
     - 0
     - +10.5
     - 0
     - 0
     - --
     - 3,308
     - *Unit sign-off*
   * - so-t1
     - 51c8840
     - salu
     - sign-off of route-7, PASS
     - +67.1
     - 0
     - +8.5
     - 0
     - 0
     - --
     - 114,662 die
     - *Top sign-off*
   * - so-u4
     - b73fe93
     - salu_unit
     - power and drop over the steady state
     - --
     - --
     - --
     - --
     - --
     - --
     - --
     - *Top static drop before the ECO*
   * - so-t2
     - b73fe93
     - salu
     - power and drop over the steady state, failed
     - --
     - --
     - --
     - --
     - --
     - --
     - --
     - *Top static drop before the ECO*
   * - so-u5
     - 87b4a45
     - salu_unit
     - sign-off of route-3, steady-state power, PASS
     - +52.9
     - 0
     - +10.5
     - 0
     - 0
     - --
     - 3,308
     - *Top static drop before the ECO*
   * - so-t3
     - 87b4a45
     - salu
     - power and drop over the steady state
     - --
     - --
     - --
     - --
     - --
     - --
     - --
     - *Top static drop before the ECO*
   * - c1-u
     - b5882af
     - salu_unit
     - clean build, whole sign-off, PASS
     - +52.9
     - 0
     - +10.5
     - 0
     - 0
     - 5,615
     - 3,308
     - *Top IR ECO*
   * - c1-t
     - b5882af
     - salu
     - clean build, whole sign-off; record missed die_aspect
     - +67.1
     - 0
     - +8.5
     - 0
     - 0
     - 19,232
     - 114,662 die
     - *Hold and skew margins*
   * - c1-e
     - b5882af+
     - salu
     - IR ECO of c1, whole sign-off with --record, PASS
     - +66.1
     - 0
     - +8.5
     - 0
     - 0
     - 19,232
     - 114,662 die
     - *Top IR ECO*
   * - fn-t
     - 86051b5
     - salu
     - design, bench, coverage and mutants with the second bench
     - --
     - --
     - --
     - --
     - --
     - --
     - --
     - *Counter saturation and word rewrite runs*
   * - fn-u
     - 86051b5
     - salu_unit
     - design, bench, coverage and mutants
     - --
     - --
     - --
     - --
     - --
     - --
     - --
     - *Mutant survivors*
   * - mu-u1
     - b5882af+
     - salu_unit
     - mutants only, 29 of 30 and 18 of 20
     - --
     - --
     - --
     - --
     - --
     - --
     - --
     - *Mutant survivors*
   * - r-u
     - 6e3c341
     - salu_unit
     - release build, release run, PASS
     - +52.9
     - 0
     - +10.5
     - 0
     - 0
     - 5,615
     - 3,308
     - *Release 1.0*
   * - r-t
     - 6e3c341
     - salu
     - release build, whole run before the ECO, PASS
     - +67.1
     - 0
     - +8.5
     - 0
     - 0
     - 19,232
     - 114,662 die
     - *Release 1.0*
   * - r-e
     - 6e3c341
     - salu
     - release build, release run after the ECO, PASS
     - +66.1
     - 0
     - +8.5
     - 0
     - 0
     - 19,232
     - 114,662 die
     - *Release 1.0*
   * - drc-s2
     - a9803f6
     - salu
     - DRC only, second window draw after the ECO, PASS
     - --
     - --
     - --
     - --
     - 0
     - --
     - --
     - *Release 1.0*
   * - cpl-row
     - 12a406c
     - salu_unit
     - compact, bank row at the east end, global route
     - +35.5
     - 0
     - +10.3
     - 0
     - 0
     - 5,615
     - 3,304
     - *Labuan-SALU floorplan*, 5.3
   * - cpl-rot
     - 12a406c
     - salu_unit
     - compact, turned banks in two rows, global route (detailed route stops: 840 bank pins without access)
     - +22.5
     - 0
     - +3.2
     - 0
     - --
     - 5,615
     - 3,282
     - *Labuan-SALU floorplan*, 5.3
   * - cu-1
     - 12a406c
     - salu_unit
     - compact, whole run, PASS (recorded)
     - +57.3
     - 0
     - +9.4
     - 0
     - 0
     - 5,615
     - 6,139 die
     - *Labuan-SALU floorplan*, 5
   * - ct-1
     - 12a406c
     - salu
     - compact, whole run before the ECO, 30 checks passed, record failed (no row yet; recorded by ct-rec)
     - +102.4
     - 0
     - +9.5
     - 0
     - 0
     - 19,232
     - 87,788 die
     - *Compact top IR ECO*
   * - ct-rec
     - bf5314b
     - salu
     - compact, the figure checks with --record before the ECO (same layout as ct-1)
     - +102.4
     - 0
     - +9.5
     - --
     - --
     - 19,232
     - 87,788 die
     - *Compact top IR ECO*
   * - ce-1
     - bf5314b
     - salu
     - compact, whole run after the ECO, with --record, PASS
     - +101.8
     - 0
     - +9.5
     - 0
     - 0
     - 19,232
     - 87,788 die
     - *Compact top IR ECO*
   * - r11-u
     - 67bb00d
     - salu_unit
     - release 1.1 build (compact), release run, PASS
     - +57.3
     - 0
     - +9.4
     - 0
     - 0
     - 5,615
     - 6,139 die
     - *Release 1.1*
   * - r11-t
     - 67bb00d
     - salu
     - release 1.1 build (compact), whole run before the ECO, PASS
     - +102.4
     - 0
     - +9.5
     - 0
     - 0
     - 19,232
     - 87,788 die
     - *Release 1.1*
   * - r11-e
     - 67bb00d
     - salu
     - release 1.1 build (compact), release run after the ECO, PASS
     - +101.8
     - 0
     - +9.5
     - 0
     - 0
     - 19,232
     - 87,788 die
     - *Release 1.1*
   * - s1-r11
     - 9c32773
     - salu_unit
     - release 1.1's routed unit, stage 1 of each lane through the compare
       (``make stage1-slack``, flow timing with r11-d's extraction): low
       +102.6, high +77.7 through the compare; op bit 0 +507.4 and +446.7
     - +70.6
     - --
     - --
     - --
     - --
     - 5,615
     - 6,139 die
     - *Unit functional ECO (SUB_FLOOR)*, 1
   * - r11-d
     - 9c32773
     - salu_unit, salu
     - release 1.1 built again in a clean clone: unit whole run PASS, top
       extraction, power (157.55 mW) and drop (VDD 1.505%, VSS 1.6077%, as
       r11-t), ECO (50 M8 and 15 M9 straps, as r11-e); digests written
     - --
     - --
     - --
     - --
     - --
     - 5,615
     - 87,788 die
     - ``runs/release_1.1_layouts.sha256``
   * - su-1
     - 4e11ffb+
     - salu_unit
     - 1.2 base (spare), whole run: 28 passed, record failed (no row yet);
       spare flops need no ``[[allow]]``
     - +54.4
     - 0
     - +7.0
     - 0
     - 0
     - 5,615
     - 6,139 die
     - *Labuan-SALU design review*, 5
   * - su-2
     - 4e11ffb+
     - salu_unit
     - 1.2 base, whole run with ``--record``, PASS
     - +54.4
     - 0
     - +7.0
     - 0
     - 0
     - 5,615
     - 6,139 die
     - --
   * - st-1
     - 4e11ffb+
     - salu
     - 1.2 base top, whole run: 29 passed, ``levels`` failed (the unit GDS
       had been written again, with new dates, after su-2, so no unit run
       had judged it, and the units' power was left out: 25.37 mW)
     - +100.6
     - 0
     - +2.1
     - 0
     - 0
     - 19,232
     - 87,788 die
     - --
   * - su-3
     - 236831c
     - salu_unit
     - 1.2 base, whole run with ``--record`` on the GDS that the top reads,
       PASS; utilization 53.88%, drop 0.261% / 0.207%
     - +54.4
     - 0
     - +7.0
     - 0
     - 0
     - 5,615
     - 6,139 die
     - --
   * - fu-1
     - 733ed0c
     - salu_unit
     - revision SUB_FLOOR, metal-only ECO on su-2's layout, whole run with
       ``--record``, PASS: 0 cells added, removed, moved or resized, 44 nets
       routed again, equiv 1,071 registers
     - +54.2
     - 0
     - +6.4
     - 0
     - 0
     - 5,615
     - 6,139 die
     - *Unit functional ECO (SUB_FLOOR)*
   * - st-2
     - 236831c
     - salu
     - 1.2 base top before its IR ECO, whole run with ``--record``, PASS:
       156.12 mW, VDD 1.499% (10.49 mV), VSS 1.619% (11.33 mV); hold +2.1
       on a scan_in port into unit 7
     - +100.65
     - 0
     - +2.1
     - 0
     - 0
     - 19,232
     - 87,788 die
     - *Labuan-SALU design specification*, 10.4
   * - se-1
     - a3cd26c
     - salu
     - 1.2 base top after its IR ECO (50 M8, 15 M9 straps), whole run with
       ``--record``, PASS: VDD 7.46 mV (1.065%), VSS 7.02 mV (1.003%);
       ECO targets OPEN (drops met, hot-spot rule open on both nets)
     - +99.35
     - 0
     - +2.8
     - 0
     - 0
     - 19,232
     - 87,788 die
     - *Compact top IR ECO*, 7
   * - ft-1
     - a3cd26c
     - salu
     - the base top after its IR ECO with the revised unit, whole run with
       ``--record``: 29 passed, FAIL on ``frozen`` (the command refuses a
       start equal to the final layout) and the goals that need its
       figures; VDD 7.461 mV, VSS 7.02 mV; levels passed on fu-1
     - +99.35
     - 0
     - +2.7
     - 0
     - 0
     - 19,232
     - 87,788 die
     - *Unit functional ECO (SUB_FLOOR)*, 6
   * - fl-s
     - 7bc57f6
     - salu + 8 x salu_unit
     - flat timing of the 1.2 base before, after its IR ECO, and with the
       revised unit, every mode at SS and FF (``make flat-timing``,
       ``flat-timing-eco``, ``flat-timing-func``), PASS: setup +63.7,
       +63.7, +55.1; hold +7.9, +7.8, +6.4; skew 66.5, 66.0, 66.1 ps
     - +55.1
     - 0
     - +6.4
     - --
     - --
     - --
     - --
     - *Unit functional ECO (SUB_FLOOR)*, 6
   * - ho-1
     - 69b1d77
     - salu + 8 x salu_unit
     - ``make handoff`` of the final 1.2 design (development build), the
       top's views written again with each gate input timed on its own:
       PASS; views against flat timing at SS hold +0.44, setup -0.39, FF
       hold +0.23, setup -0.20 ps (at f275715, before the setting: SS hold
       +10.63 ps on four ring_in_data arcs, FAIL)
     - --
     - --
     - --
     - --
     - --
     - --
     - --
     - *Unit functional ECO (SUB_FLOOR)*, 6
   * - r12-u
     - 69b1d77
     - salu_unit
     - release 1.2 build (1.2 base, spare cells), release run, PASS
     - +54.4
     - 0
     - +7.0
     - 0
     - 0
     - 5,615
     - 6,139 die
     - *Release 1.2*
   * - r12-t
     - 69b1d77
     - salu
     - release 1.2 build, the base top's whole run before its IR ECO, PASS
     - +100.6
     - 0
     - +2.1
     - 0
     - 0
     - 19,232
     - 87,788 die
     - *Release 1.2*
   * - r12-e
     - 69b1d77
     - salu
     - release 1.2 build, release run after the IR ECO, PASS
     - +99.4
     - 0
     - +2.8
     - 0
     - 0
     - 19,232
     - 87,788 die
     - *Release 1.2*
   * - r12-fu
     - 5314aab
     - salu_unit
     - release 1.2 build, the unit after the functional ECO (SUB_FLOOR),
       release run, PASS; 0 cells changed, 44 nets routed again
     - +54.2
     - 0
     - +6.4
     - 0
     - 0
     - 5,595
     - 6,139 die
     - *Release 1.2*
   * - r12-ft
     - 5314aab
     - salu
     - release 1.2 build, the top after its IR ECO with the revised unit,
       whole run, OPEN (frozen: a fault of the command, pending)
     - +99.4
     - 0
     - +2.7
     - 0
     - 0
     - 19,232
     - 87,788 die
     - *Release 1.2*
   * - frozen-retry
     - a704616
     - salu
     - ``signoff run signoff/salu_func_eco.toml --only frozen`` on the
       development build after the sign-off command's notes changed: OPEN,
       the same refusal ("frozen.start is the final layout itself")
     - --
     - --
     - --
     - --
     - --
     - --
     - --
     - *Release 1.2*, 1.3
   * - ho-2
     - 8c7ace7
     - salu + 8 x salu_unit
     - the top's hand-off timing check with the check extended to a
       block's own views (development build's hand-off set): result table
       and port list byte-equal to ho-1's
     - --
     - --
     - --
     - --
     - --
     - --
     - --
     - *Release 1.2*, 1.5
   * - r12c-u
     - 8c7ace7
     - salu_unit
     - release 1.2 build from one command (1.2 base, spare cells), release
       run, PASS
     - +54.4
     - 0
     - +7.0
     - 0
     - 0
     - 5,615
     - 6,139 die
     - *Release 1.2*
   * - r12c-t
     - 8c7ace7
     - salu
     - release 1.2 build from one command, the base top's whole run before
       its IR ECO, PASS
     - +100.6
     - 0
     - +2.1
     - 0
     - 0
     - 19,232
     - 87,788 die
     - *Release 1.2*
   * - r12c-e
     - 8c7ace7
     - salu
     - release 1.2 build from one command, release run after the IR ECO,
       PASS
     - +99.4
     - 0
     - +2.8
     - 0
     - 0
     - 19,232
     - 87,788 die
     - *Release 1.2*
   * - r12c-fu
     - 8c7ace7
     - salu_unit
     - release 1.2 build from one command, the unit after the functional
       ECO (SUB_FLOOR), release run, PASS; 0 cells changed, 44 nets routed
       again
     - +54.2
     - 0
     - +6.4
     - 0
     - 0
     - 5,595
     - 6,139 die
     - *Release 1.2*
   * - r12c-ft
     - 8c7ace7
     - salu
     - release 1.2 build from one command, the top after its IR ECO with
       the revised unit, whole run, OPEN (frozen: a fault of the command,
       pending)
     - +99.4
     - 0
     - +2.7
     - 0
     - 0
     - 19,232
     - 87,788 die
     - *Release 1.2*
   * - uv-1
     - 8c7ace7
     - salu_unit
     - ``make handoff-unit-timing`` on r12c's hand-off set: the unit's
       handed-over views against its own flat timing, FAIL: 7 misses,
       ``ring_in_data`` bits 0 and 2 to 7, hold at SS, the view over flat
       timing by +10.3 to +10.7 ps; other arcs within +5.03 ps (SS setup)
       and +5.93 ps (FF hold), clock-to-output within 0.93 ps
     - --
     - --
     - --
     - --
     - --
     - --
     - --
     - *Release 1.2*, 1.3
   * - uv-2
     - 8c7ace7
     - salu_unit
     - ``make handoff-unit-timing-own-inputs`` on r12c's hand-off set: the
       unit's views written again with each gate input timed on its own,
       PASS: within 0.93 ps on every arc (SS setup +0.07, hold +0.10; FF
       setup +0.04, hold -0.03; clock-to-output -0.93 at SS, -0.47 at FF)
     - --
     - --
     - --
     - --
     - --
     - --
     - --
     - *Release 1.2*, 1.3
   * - uv-3
     - 8c7ace7
     - salu_unit
     - the same check with uv-2's slow view given as the fast view (a bad
       input): FAIL, as it should: 848 misses, at FF setup +138.37, hold
       +52.15 and clock-to-output +168.79 ps
     - --
     - --
     - --
     - --
     - --
     - --
     - --
     - *Release 1.2*, 1.3
   * - d12
     - e22258e
     - salu_unit, salu
     - release 1.2's final layouts built from a clean clone, build/ empty
       (the steps of make release-1.2-layouts, 945 s): unit whole run
       SIGNOFF PASS (+54.4 / +7.0 ps, 16.34 mW), the top's extraction,
       power and drop (156.12 mW, VSS 11.33 mV, 1.619%), both equal to
       r12c-u and r12c-t; the nine digests written from it
       (runs/release_1.2_layouts.sha256)
     - --
     - --
     - --
     - --
     - --
     - --
     - --
     - --
   * - d12-f
     - e22258e+
     - salu
     - make compare-release-1.2 on d12's build after a changed ECO
       setting (the IR ECO's drop target 0.25 to 0.30): FAIL, as it
       should, 6 of 9 equal (the top after its IR ECO, DEF and GDS, and
       the top's GDS with the revised unit differ). Two script changes
       tried before it (the strap width floor 1.3 to 1.4 um, the M8 and M9
       spacing 1.0 to 2.0 um) bind no strap: the ECO ran again and gave
       the same layout, 9 of 9 equal
     - --
     - --
     - --
     - --
     - --
     - --
     - --
     - --
   * - d13
     - a65af41
     - salu_unit, salu
     - make release-1.2-layouts in the development build after a machine
       change (unit-final, the unit's whole run, views, top, the top's
       extraction, power and drop, the two ECOs): 9 of 9 layouts equal
       release 1.2's digests, 14 min; again after the floorplan script
       gained the fixed-width option (16ce0a6+): 9 of 9 equal
     - --
     - --
     - --
     - --
     - --
     - --
     - --
     - --
   * - m13
     - 16ce0a6+
     - salu_unit, salu
     - make grade-measure: release 1.2's final unit and flat top timed at
       833 ps with their own constraints (extractions from --only
       parasitics runs of salu_unit-func and salu-eco-spare): unit -54.9 ps
       (stage 1), multiply -46.4, result select -38.2, header to decision
       -10.6; hold +6.4; skew 66.1 ps SS, 42.0 FF; hz_match +121.8 ps;
       repeated on ab74241+ with the same figures (*Speed grade measured*)
     - -54.9
     - -18595
     - +6.4
     - --
     - --
     - --
     - --
     - *Speed grade measured*
   * - g1
     - 0056e84+
     - salu_unit
     - the grade's unit to GDS (make OUTLINE=fast unit-final) with
       synthesis reading no clock (SDC-002 on the shared constraints):
       placement -439.6, clock stage -60.6, route -56.6 by the router; 56%
       utilization at the clock stage; outline from the synthesized area
     - -56.6
     - -2111
     - +9.9
     - --
     - --
     - --
     - 3397
     - *Speed grade closure*
   * - g2
     - 16ce0a6
     - salu_unit
     - the grade's unit with synthesis reading the clocks and a 100 ps
       synthesis margin, outline fixed at the 1.2 base's: synthesis 3001.5
       um2; placement +31.5, clock stage -1.9, global route -2.5, route
       -1.6 by the router; 54%
     - -1.6
     - -3.0
     - +9.5
     - --
     - --
     - --
     - 3333
     - *Speed grade closure*
   * - gu-1
     - 16ce0a6+
     - salu_unit
     - signoff run signoff/salu_unit_fast.toml: SIGNOFF FAIL on bench,
       coverage, mutants and gatesim, each from the core_reset run at 833
       ps (the reset of 320 core cycles ended before the second ring frame
       was answered), and record; slack PASS +20.5 / +9.5 ps, 18.64 mW,
       drop 0.438%
     - +20.5
     - --
     - +9.5
     - --
     - --
     - --
     - --
     - *Speed grade closure*
   * - gu-2
     - 16ce0a6+
     - salu_unit
     - salu_unit-fast whole run with the grade's bench patch: 28 passed,
       FAIL on record only (no row yet); +20.5 / +9.5 ps, 18.64 mW (macros
       10.87 mW), utilization 54.29%, drop 0.438%
     - +20.5
     - --
     - +9.5
     - --
     - --
     - --
     - --
     - *Speed grade closure*
   * - gt-1
     - 875708d+
     - salu
     - the grade's top to GDS (make OUTLINE=fast unit-views top-route, 58
       s): placement -62.6, clock stage +16.7, global route +29.5, route
       +41.7 by the router; 67% utilization
     - +41.7
     - 0
     - +9.4
     - --
     - --
     - --
     - 54144
     - *Speed grade closure*
   * - gt-2
     - 875708d+
     - salu
     - salu-fast whole run: 29 passed, FAIL on levels (gu-2's verdict) and
       record; +45.4 / +9.5 ps, 178.91 mW; drop before the IR ECO VDD 11.94
       mV (1.706%), VSS 12.26 mV (1.751%), both within the 1.8% share; the
       IR ECO targets set from it
     - +45.4
     - --
     - +9.5
     - --
     - --
     - --
     - --
     - *Speed grade closure*
   * - ge-1
     - 875708d+
     - salu
     - make OUTLINE=fast eco: the compact IR ECO on gt-2's drop report, 66
       straps with 1,363 via arrays, no signal net touched (100 s)
     - --
     - --
     - --
     - --
     - --
     - --
     - --
     - --
   * - gu-3
     - 875708d+
     - salu_unit
     - signoff run signoff/salu_unit_fast.toml --record: SIGNOFF PASS
       salu_unit-fast, 28 checks; +20.5 / +9.5 ps at 833 ps, 18.64 mW
       (macros 10.87 mW), utilization 54.29%, drop 0.438%; goals (period at
       most 0.833 ns, setup in func and bist) met
     - +20.5
     - --
     - +9.5
     - --
     - --
     - --
     - --
     - *Speed grade closure*
   * - gt-3
     - 65740ee
     - salu
     - salu-fast --record on gt-1's top: FAIL on levels only, since the
       copy of the unit's GDS beside its views was older than the GDS that
       gu-3 judged (the unit's GDS had been written again with new dates),
       so the units counted no power (29.79 mW); superseded by gt-5
     - +45.4
     - --
     - +9.5
     - --
     - --
     - --
     - --
     - *Speed grade closure*
   * - gt-4
     - a879fad
     - salu
     - the grade's top rebuilt on unit views that time each gate input on
       its own (make OUTLINE=fast unit-views top-route): clock stage +10.5,
       global route +7.9, route +16.4 by the router
     - +16.4
     - 0
     - +8.8
     - --
     - --
     - --
     - --
     - *Speed grade closure*
   * - gt-5
     - a879fad
     - salu
     - salu-fast --record on gt-4: FAIL on ir only, VSS 13.01 mV (1.859%)
       against the top's 1.8% share at a clock leaf buffer on the spine's
       west edge beside unit 4; VDD 11.95 mV (1.708%); +22.7 / +8.4 ps,
       179.54 mW
     - +22.7
     - --
     - +8.4
     - --
     - --
     - --
     - --
     - *Speed grade closure*
   * - ge-2
     - a879fad
     - salu
     - make OUTLINE=fast eco on gt-5's drop report, then signoff run
       signoff/salu_ir_eco_fast.toml --record: SIGNOFF PASS salu-eco-fast,
       31 checks; +21.7 / +8.4 ps, 179.55 mW, drop VDD 8.49 mV (1.213%),
       VSS 7.82 mV (1.117%), goal 8.95 mV met
     - +21.7
     - --
     - +8.4
     - --
     - --
     - --
     - --
     - *Speed grade closure*
   * - gs-1
     - ba46c48
     - salu_unit, salu
     - make OUTLINE=fast scan-sim reset-sim bist-sim on gu-3's unit and
       gt-4's top netlists: scan flush of every chain, four-state reset and
       BIST all PASS
     - --
     - --
     - --
     - --
     - --
     - --
     - --
     - *Speed grade closure*
   * - gg-1
     - ba46c48
     - salu_unit, salu
     - make OUTLINE=fast gate-runs: the directed SUB_FLOOR, saturate and
       rewrite runs at 833 ps with the grade's bench, the unit netlist in
       the patched top RTL and with both netlists: all PASS
     - --
     - --
     - --
     - --
     - --
     - --
     - --
     - *Speed grade closure*
   * - fl-f
     - ba46c48
     - salu_unit, salu
     - make OUTLINE=fast flat-timing on gu-3 and gt-5 at 833 ps: PASS,
       setup +23.6 ps, hold +8.4 ps, skew 81.5 ps SS and 50.2 ps FF; make
       OUTLINE=fast targets: 14 of 14 met (SLVT unit 9.23%, top 6.13%; 1.25
       times sum VDD 2.392%, VSS 2.870%)
     - +23.6
     - 0
     - +8.4
     - --
     - --
     - --
     - --
     - *Speed grade closure*
   * - fl-fe
     - ba46c48+
     - salu_unit, salu
     - make OUTLINE=fast flat-timing-eco targets-eco eco-targets on gu-3
       and ge-2: flat timing PASS (+22.1 / +8.4 ps, skew 81.4 ps SS, 50.2
       ps FF); targets 14 of 14 (1.25 times sum VDD 1.773%, VSS 1.944%);
       ECO targets OPEN (drops met, hot-spot rule open on both nets with
       its reason)
     - +22.1
     - 0
     - +8.4
     - --
     - --
     - --
     - --
     - *Speed grade closure*
   * - ho-f
     - ba46c48+
     - salu_unit, salu
     - make OUTLINE=fast eco-views handoff handoff-unit-timing on gu-3 and
       ge-2: constraints PASS, pins PASS (990 / 218), the top's views
       against flat timing PASS (worst 5.99 ps, tolerance 10 ps), the
       unit's own views (each gate input on its own) against its flat
       timing PASS (worst 1.08 ps)
     - --
     - --
     - --
     - --
     - --
     - --
     - --
     - *Speed grade closure*
   * - frozen-retry-2
     - 59ce69e
     - salu
     - signoff run signoff/salu_func_eco.toml --only frozen (own --out),
       tried again as the tool notes asked, after the revised unit's
       extraction and views were rebuilt: OPEN on the same refusal,
       frozen.start is the final layout itself; the pending row stands
     - --
     - --
     - --
     - --
     - --
     - --
     - --
     - --
   * - cr-0
     - 665b6c1+
     - salu
     - signoff run signoff/salu.toml --only design,bench in a work tree
       with rtl/ of 7446fe4 (before the core reset mend) and the patched
       bench, and the second bench's two new runs of that build:
       core_reset,seed=5 FAIL (1 error), ring_core_reset FAIL (4,272
       errors at 263 of 4,380 points), result_reset FAIL (10 errors);
       the other main runs PASS
     - --
     - --
     - --
     - --
     - --
     - --
     - --
     - *Core reset mend*
   * - cr-1
     - d74d593
     - salu_unit, salu
     - signoff run signoff/salu.toml and signoff/salu_unit.toml --only
       lock,design,bench,coverage,mutants (own --out) on the mended RTL:
       PASS at both levels (top mutants 96.7%, control 100%; unit
       mutants 512 s), and the two new runs of the top's build:
       ring_core_reset PASS (4,380 points, 0 with errors, 27 s),
       result_reset PASS
     - --
     - --
     - --
     - --
     - --
     - --
     - --
     - *Core reset mend*
   * - cr-u
     - d74d593+
     - salu_unit
     - RECORD=1 make signoff (development build of release 1.2.1,
       OUTLINE=spare): signoff run signoff/salu_unit.toml -D
       variant=spare --record, SIGNOFF PASS salu_unit-spare, 28 checks;
       +55.7 / +6.8 ps, 16.55 mW, utilization 54.18%, drop 2.06 mV
       (0.294%), 5,661 cells at synthesis (release 1.2: 5,615), mutants
       96.7% (control 90%), 1,044 s
     - +55.7
     - --
     - +6.8
     - --
     - 0
     - 5,661
     - 1,036
     - *Core reset mend*
   * - cr-t
     - d74d593+
     - salu
     - same build: signoff run signoff/salu.toml -D variant=spare
       --record, SIGNOFF PASS salu-spare, 30 checks; +89.8 / +7.0 ps,
       158.21 mW, drop VDD 10.63 mV (1.518%) at unit 3, VSS 9.88 mV
       (1.411%) at a clock leaf buffer on the spine's west edge, 19,775
       cells at synthesis (release 1.2: 19,232), 2,672 s
     - +89.8
     - --
     - +7.0
     - --
     - 0
     - 19,775
     - 4,869
     - *Core reset mend*
   * - cr-rel
     - d74d593+
     - salu_unit, salu
     - the release lane of RECORD=1 make signoff: make
       release-1.0-layouts, release-1.1-layouts and release-1.2-layouts,
       each building the release's final layouts as delivered from
       commit 7446fe4 in a work tree under build/releases (with that
       commit's whole unit runs and top extraction, power and drop): 6
       of 6, 6 of 6 and 9 of 9 equal the releases' digests (52 s after
       an earlier build of release 1.0's, 1,684 s, 1,768 s)
     - --
     - --
     - --
     - --
     - --
     - --
     - --
     - *Core reset mend*
   * - cr-e
     - d74d593+
     - salu
     - same build: make eco (the compact IR ECO script on cr-t's drop
       report, 66 straps, no signal net touched), then signoff run
       signoff/salu_ir_eco.toml -D variant=spare --record, SIGNOFF PASS
       salu-eco-spare, 31 checks; +88.1 / +6.8 ps, 158.23 mW, drop VDD
       7.55 mV (1.079%) at unit 3, VSS 6.23 mV (0.889%) at unit 2, goal
       7.87 mV met; 3,186 s
     - +88.1
     - --
     - +6.8
     - --
     - 0
     - --
     - 4,869
     - *Core reset mend*
   * - cr-fu-1
     - aa72c68+
     - salu_unit
     - same build from func-layout (SIGNOFF_FROM): revision SUB_FLOOR's
       metal ECO on the 1.2.1 base (after the ECO script learned the
       base's select polarity and the folded ring reset), then signoff
       run signoff/salu_unit_func_eco.toml --record: SIGNOFF FAIL
       salu_unit-func on goals only, ir_drop_pct 0.294% against the
       goal's 0.264%, which was release 1.2's base figure plus 1%; 0
       cells added, removed, moved or resized, 52 nets routed again;
       +55.7 / +6.8 ps, 16.56 mW
     - +55.7
     - --
     - +6.8
     - --
     - 0
     - --
     - --
     - *Core reset mend*
   * - cr-ft
     - aa72c68+
     - salu
     - same build: make func-top (the top after its IR ECO with the
       revised unit's views and GDS), signoff run
       signoff/salu_func_eco.toml --record: SIGNOFF FAIL salu-func on
       levels (cr-fu-1's FAIL verdict), goals (7.556 mV against release
       1.2's 7.53 mV, now 7.63 mV from cr-e, not run again) and frozen
       OPEN (the pending tool row); +88.1 / +6.8 ps, 158.27 mW, VDD 7.56
       mV, VSS 6.23 mV; make func-top-unchanged PASS
     - +88.1
     - --
     - +6.8
     - --
     - 0
     - --
     - --
     - *Core reset mend*
   * - cr-own
     - aa72c68+
     - salu_unit, salu
     - same build, the own checks: flat timing before and after the IR
       ECO and of the final design PASS (final: setup +59.1 ps, hold
       +6.8 ps, skew 75.9 ps), targets 14 of 14 three times, sub-floor-
       timing, gate-runs, scan-sim, reset-sim, bist-sim and handoff
       PASS; eco-targets OPEN (drops met, VDD 7.55 <= 7.97 mV, VSS 6.23
       <= 7.41 mV; VDD hot-spot rule open, VSS met)
     - +59.1
     - --
     - +6.8
     - --
     - --
     - --
     - --
     - *Core reset mend*
   * - cr-ft2
     - af8bf97
     - salu
     - signoff run signoff/salu_func_eco.toml --only power,ir,goals (own
       --out), meant to re-check cr-ft's drop against its re-derived
       goal: ERROR on power and ir (the unit's report was being
       rewritten by cr-fu, started beside it) and goals (figures of
       checks not run); no figure; cr-ft stays unrepeated
     - --
     - --
     - --
     - --
     - --
     - --
     - --
     - *Core reset mend*
   * - cr-fu
     - af8bf97
     - salu_unit
     - signoff run signoff/salu_unit_func_eco.toml --record on cr-fu-1's
       layout, with the drop goal following the 1.2.1 base (0.297%):
       SIGNOFF PASS salu_unit-func, 29 checks; +55.7 / +6.8 ps, 16.56
       mW, drop 0.294%, 0 cells added, removed, moved or resized, 52
       nets routed again, 992 s
     - +55.7
     - --
     - +6.8
     - --
     - 0
     - 5,668
     - 1,036
     - *Core reset mend*
   * - cr-ft3
     - f7fe8c9
     - salu
     - signoff run signoff/salu_func_eco.toml --only levels,power,ir
       (own --out) after cr-fu: SIGNOFF PARTIAL, levels PASS (cr-fu's
       verdict), power PASS 158.27 mW, ir PASS VDD 7.56 mV (1.079%), VSS
       6.23 mV; the drop is within the re-derived goal of 7.63 mV, which
       this partial run does not judge; the whole run was not repeated
     - --
     - --
     - --
     - --
     - --
     - --
     - --
     - *Core reset mend*
   * - ra-0
     - c9f2f2f+
     - salu
     - the bench copy of c9f2f2f (make bench-sources) with
       rtl/salu_ring_node.v of dfb2342 (before the ring reset guard),
       built by tools/sim.sh two-state, +test=ring_reset_access with the
       error limit raised: 96 register accesses while the node's ring
       side was in reset (48 at node 0, 48 at node 2), 48 of them with
       fields changed since the core edge before, all reads of register
       0x00 with the cleared fields; first at 19,136 ns; without the
       limit it stops at the first with exit 1
     - --
     - --
     - --
     - --
     - --
     - --
     - --
     - *Ring reset mend*
   * - ra-1
     - c9f2f2f
     - salu
     - the same build on the mended rtl/ (e8136d4): PASS, 0 misses, 352
       points; node 0 write dropped at 64 and in effect at 112, node 2 at
       72 and 104; 3.8 s
     - --
     - --
     - --
     - --
     - --
     - --
     - --
     - *Ring reset mend*
   * - ra-s
     - c9f2f2f+
     - salu
     - the same build with the ring side's request never raised (a bad
       input for the access check's reach rule): BENCH FAIL (frames
       lost), and the reach rule fails at node 0 and node 2
     - --
     - --
     - --
     - --
     - --
     - --
     - --
     - *Ring reset mend*
   * - mp-2
     - 78958bf
     - salu_unit
     - make mutant-proofs (one thread) with the ring node proof's patches
       following the current node: 5 of 5 as expected (bist_write_row
       PASS 119 s, its control FAIL; ring_wait_count ratio PASS 503 s,
       control FAIL at step 164, free FAIL at step 70); the run before
       the patches were mended (mp-1, same day, 78958bf's parent) gave
       NO_PATCH for the two ring node jobs
     - --
     - --
     - --
     - --
     - --
     - --
     - --
     - *Mutant survivors*
   * - ra-u
     - b4d0cda+
     - salu_unit
     - RECORD=1 SIGNOFF_FROM=bench-sources make signoff (development
       build of release 1.2.1 with the ring reset guard, OUTLINE=spare,
       the release lane not run): the unit laid out again from synthesis
       (router: +36.6 ps setup, +9.8 ps hold, 54%), signoff run
       signoff/salu_unit.toml -D variant=spare --record, SIGNOFF PASS
       salu_unit-spare, 28 checks; +50.7 / +10.0 ps, 16.55 mW,
       utilization 54.28%, drop 1.48 mV (0.211%), 5,686 cells at
       synthesis, mutants: survivors all 24, control 93 and 111 (the
       answered ones of Mutant survivors), 1,134 s
     - +50.7
     - --
     - +10.0
     - --
     - 0
     - 5,686
     - 1,042
     - *Ring reset mend*
   * - ra-t
     - b4d0cda+
     - salu
     - same build: the top laid out again (104 s), signoff run
       signoff/salu.toml -D variant=spare --record, SIGNOFF PASS
       salu-spare, 30 checks; +97.4 / +7.6 ps, 158.76 mW, drop VDD 10.63 mV
       (1.519%) at unit 3, VSS 11.70 mV (1.671%) at a clock leaf buffer
       on the spine's west edge, 19,725 cells at synthesis, 2,950 s
     - +97.4
     - --
     - +7.6
     - --
     - 0
     - 19,725
     - 4,948
     - *Ring reset mend*
   * - ra-e
     - b4d0cda+
     - salu
     - same build: make eco (the compact IR ECO script on ra-t's drop
       report, 62 straps, no signal net touched), signoff run
       signoff/salu_ir_eco.toml -D variant=spare --record, SIGNOFF PASS
       salu-eco-spare, 31 checks; +96.6 / +7.5 ps, 158.77 mW, drop VDD
       7.50 mV (1.071%) at unit 3, VSS 7.54 mV (1.077%) at the same clock
       leaf buffer, goal 7.87 mV met; 2,908 s
     - +96.6
     - --
     - +7.5
     - --
     - 0
     - --
     - 4,948
     - *Ring reset mend*
   * - ra-fu-1
     - b4d0cda+
     - salu_unit
     - same build: make func-synth func-eco (revision SUB_FLOOR's metal
       ECO on the new base: 0 cells added, removed, moved or resized, 36
       nets), signoff run signoff/salu_unit_func_eco.toml --record:
       SIGNOFF FAIL salu_unit-func on rtl, equiv (31 of 1,072 registers'
       next states differ, all u_pipe.u_lane_low.simple_q) and gatesim
       (final netlist, test=sub_floor,seed=9: 206 errors); the ECO had
       taken a net that matched the low lane's compare on its 30 vectors
       only (_03774_); +50.4 / +10.1 ps, drop 0.211%
     - +50.4
     - --
     - +10.1
     - --
     - 0
     - 5,621
     - 1,042
     - *Ring reset mend*
   * - ra-ft-1
     - b4d0cda+
     - salu
     - same build: make func-top and signoff run
       signoff/salu_func_eco.toml --record, started by the sequence after
       ra-fu-1 and stopped after a few minutes, since its unit had
       failed; no figure
     - --
     - --
     - --
     - --
     - --
     - --
     - --
     - *Ring reset mend*
   * - ra-fu
     - a1964ec
     - salu_unit
     - RECORD=1 SIGNOFF_FROM=func-layout make signoff in the same build,
       after make func-eco with the ECO script of a1964ec (low lane
       compare _03776_; 0 cells added, removed, moved or resized):
       signoff run signoff/salu_unit_func_eco.toml --record, SIGNOFF PASS
       salu_unit-func, 29 checks; +50.5 / +10.0 ps, 16.56 mW, drop 0.211%
       (goal 0.214%), 36 nets routed again, mutant survivors the same
       three as ra-u, 1,076 s
     - +50.5
     - --
     - +10.0
     - --
     - 0
     - 5,621
     - 1,042
     - *Ring reset mend*
   * - ra-ft
     - a1964ec
     - salu
     - same build: make func-top (the top after its IR ECO with ra-fu's
       views and GDS), signoff run signoff/salu_func_eco.toml --record:
       SIGNOFF OPEN salu-func, 30 checks passed, frozen OPEN (the pending
       tool row: the same refusal, tried again); +96.6 / +7.5 ps, 158.81
       mW, drop VDD 7.50 mV, VSS 7.54 mV, goal 7.62 mV met; 2,637 s; make
       func-top-unchanged PASS
     - +96.6
     - --
     - +7.5
     - --
     - 0
     - --
     - 4,948
     - *Ring reset mend*
   * - ra-own
     - a1964ec
     - salu_unit, salu
     - same sequence, the own checks on the 1.2.1 layouts: eco-targets
       OPEN (VDD 7.50 <= 7.97 mV, VSS 7.54 <= 8.77 mV met; both hot-spot
       rules open), flat timing before and after the IR ECO and of the
       final design PASS (final: setup +50.5 ps, hold +7.5 ps, core skew
       51.2 ps), targets 14 of 14 three times, sub-floor-timing,
       gate-runs, scan-sim, reset-sim, bist-sim and handoff (425 s) PASS;
       the sequence printed 27 passed, 2 open, 0 failed
     - +50.5
     - --
     - +7.5
     - --
     - --
     - --
     - --
     - *Ring reset mend*
