.. ============================================================================
.. timing_budgets.rst  --  clocks, modes and port budgets of both levels
.. ============================================================================

==============================
Labuan-SALU timing budgets
==============================

The block is timed at two levels. The unit partition ``salu_unit`` is
signed off alone against the budgets derived here, and the top ``salu``
times the eight placed units by their Liberty views. Times in the
constraints are in ps and loads in fF. Flat timing across both levels is
the final judge of every budget split.

1 Clocks and modes
==================

Both levels have the same two clocks, asynchronous to each other, and the
same three modes. The table below gives the periods.

========  ==============  ==============  ==========================================
Mode      ``core_clk``    ``ring_clk``    Case analysis
========  ==============  ==============  ==========================================
func      943 ps          4000 ps         ``scan_en`` = 0, ``test_mode`` = 0
shift     10000 ps        10000 ps        ``scan_en`` = 1, ``test_mode`` = 1
bist      943 ps          4000 ps         as func, and every unit's BIST held active
========  ==============  ==============  ==========================================

Every mode has 30 ps of setup and 8 ps of hold uncertainty, and derates of
5% early and late on cells and nets. The register-file macro has a typical
view only, so its cell delays are derated by 10% each way. Inputs are driven
by ``BUFx4_ASAP7_75t_L``, the clock pins by ``BUFx8_ASAP7_75t_L``, and every
output carries 5 fF.

In bist the register ``active`` of each unit's BIST sequencer is held at 1,
which selects the controller onto every bank port. At the top, where a unit
is a block, its ``ctl_bist_busy`` output stands for that register and is
held at 1. The func mode leaves the register free, so the select path
itself is timed there as well as both legs of the bank port muxes.

2 Unit port budgets
===================

Every unit port is driven by or captured in a register at the unit's west
edge, so the unit needs only a clock-to-output delay or a setup time at
each port. The rest of the cycle is given to the top, whose registers sit
in the spine and reach the farthest unit over about 200 um of spine
wiring (four units of 43.2 um and their 8 um channels). The budget is the
share of the port clock's period that lies outside the unit, against the
mean clock arrival at the unit's registers.

The two hazard ports are the tight ones. ``hz_index`` feeds the top's
deferred-key lookup in cycle 3, a compare against all 16 table entries
that is registered at the end of the cycle. ``hz_match`` feeds the
decision in cycle 4, which filters it by the top's earlier decisions,
merges it with the table hits and the BIST state, and loads the ``dec_*``
and ``cm_*`` registers. Both are given most of the cycle, and the unit
drives them straight from their registers. The top's core reset leaves a
distribution register with a fanout of the whole top, so it arrives late.
``ctl_bist_busy`` enters the top's block and stall logic. The table below
lists the budgets at 943 ps. The last column is the unit's own delay in the
placed unit, with wires estimated from placement and ideal clocks, and is an
estimate. For an input it runs from the pin to the register, without the
register's setup time.

=====================  =====  =====  ======  =======  ======  ==========
Port                   Dir    Cycle  Share   Outside  Inside  Unit delay
=====================  =====  =====  ======  =======  ======  ==========
``xb_*``               in     1      40%     377 ps   536 ps  26 ps
``hz_index``           out    3      75%     707 ps   206 ps  128 ps
``hz_match``           out    4      80%     754 ps   159 ps  109 ps
``cm_*``               in     5      40%     377 ps   536 ps  27 ps
``res_*``              out    7      40%     377 ps   536 ps  201 ps
``ctl_idle``           in     level  40%     377 ps   536 ps  25 ps
``ctl_bist_busy``      out    level  60%     566 ps   347 ps  117 ps
``core_rst_n``         in     reset  60%     566 ps   347 ps  1 ps
=====================  =====  =====  ======  =======  ======  ==========

The inside column is the period less the outside share and the 30 ps of
setup uncertainty. Minimum delays are 0 on every port, so hold is met
inside the unit with no credit from the top.

The ring and scan ports are given 40% each way, which is 1600 ps on
``ring_clk`` for ``ring_in_*``, ``ring_out_*`` and ``ring_rst_n``. The
node address ``ring_address`` is tied at the top, differently in each copy,
and is timed as a ring input so that the unit needs no exception for it. Scan
ports get 40% of their chain's clock period in every mode. Chain 3 of each
unit holds its ``ring_clk`` registers and chains 0 to 2 its ``core_clk``
ones. In shift every port is given 40% of the 10000 ps period.

3 Top port budgets
==================

The top's budgets are the specification's, against the mean clock arrival
at the port registers. The table below lists them.

=================================  ========  =========  =============
Ports                              Clock     Max        Shift mode
=================================  ========  =========  =============
``hdr_*`` (in)                     core      380 ps     4000 ps
``dec_*`` (out)                    core      470 ps     4000 ps
``res_*`` (out)                    core      420 ps     4000 ps
``ring_in_*``, ``ring_out_*``      ring      1800 ps    4000 ps
``scan_in``, ``scan_out``          chain's   40%        4000 ps
=================================  ========  =========  =============

Chain 4u+3 of unit u and the top's chain 35 are on ``ring_clk``, and the
others on ``core_clk``. Minimum delays are 0.

4 Exceptions
============

The constraints hold no multicycle path and no false path inside one
clock. The table below lists every exception and its reason. The bounds use
``-ignore_clock_latency``, so a crossing is held to its own delay.

=============================  ======  ==============================================
Exception                      Level   Reason
=============================  ======  ==============================================
max delay 900 ps, clock pair   both    the clocks are asynchronous, and every path
                                       between them ends at a synchronizer or carries
                                       data held by the synchronized handshake
hold false path, clock pair    both    no edge relation exists to check hold against
max delay 900 ps, reset pins   top     the pins are asynchronous and reach only the
                                       clear pins of the reset synchronizers
hold false path, reset pins    top     removal has no edge relation at assertion
case analysis, test controls   both    static in each mode, as the tester drives them
case analysis, BIST register   both    bist only, times the March paths into the banks
=============================  ======  ==============================================

5 Speed grade (release 1.3)
===========================

The speed grade runs ``core_clk`` at 833 ps (1.20 GHz) at SS, 0.63 V,
100 C with OCV, and holds at FF. Uncertainty, derates, drivers, loads, the
ring clock, the shift mode and the top's port budgets (section 3, in ps)
are release 1.2's. Its constraints are ``constraints/fast``, which source
the shared files and replace only what this section derives; the shared
files, and so releases 1.0 to 1.2, are unchanged.

5.1 Release 1.2 at 833 ps
-------------------------

Release 1.2's final unit (after revision SUB_FLOOR) alone and its final
top (after the IR ECO) flat with eight such units were timed by
``make grade-measure`` with their own constraints at 833 ps, setup at SS
and hold at FF, func and bist (run m13, the measurement in
*Speed grade measured*). Every endpoint within 30 ps of failing was
sorted into classes:

==================  ==========  ==============  =================================================
Class               Failing     Worst slack     Worst path's makeup (SS)
==================  ==========  ==============  =================================================
stage 1             41 / unit   -54.9 ps        ``stage5_opb`` to ``simple_q``: 18 logic cells
                                                588 ps, 3 repeaters 130 ps, wire 8 ps; launch
                                                clock 25 ps after capture
16x16 multiply      22 / unit   -46.4 ps        ``stage5_opb`` to ``product_high_q``: 19 cells
                                                609 ps, 5 repeaters 109 ps
result select       40 / unit   -38.2 ps        ``product_high_q`` to ``result_data``: 25 cells
                                                726 ps, no repeater
header to decision  2 (top)     -10.6 ps        ``g_header_stage`` to ``hazard_qualify``: 21
                                                cells 602 ps, 3 repeaters 78 ps
deferred table      0           +18.3 ps        ``expire_q`` to ``age_errors_q``
decision            0           +21.8 ps        a unit's BIST busy flag to a table entry's valid
hz_match            0           +121.8 ps       unit's part 98.7 ps, top's part 504.6 ps
==================  ==========  ==============  =================================================

No crossbar, BIST March, bank-read, fail-register or crossing path came
within 30 ps of failing. Hold was met everywhere at FF (worst +6.4 ps, a
scan link into a spare flop). Clock skew stayed 66.1 ps at SS and 42.0 ps
at FF. The classes that fail are all inside the unit and logic-bound: their
paths have little wire, and most of their cells were SLVT already (12 of
21 cells on stage 1's worst path, 19 of 24 on the multiply's, 19 of 25 on
the result select's), so threshold voltage alone could not close them. They
were synthesized for 943 ps; the grade synthesizes them for its own period
(5.3). The bank read ends at
``stage5_old`` with room to spare, and the banks stay on the tree (see 5.5).

5.2 Unit port budgets at 833 ps
-------------------------------

The shares of the core clock's ports are split again from the flat paths.
``hz_match`` is the binding one: its unit part is 98.7 ps from clock pin to
port in release 1.2's flat timing. No split gives the top more than about
700 ps of the 833. The top's part of the decision path is 504.6 ps of data
delay, plus 72 ps by which the units' launching registers are clocked later
than the decision's capturing ones, 577 ps in all. So the top needs none of
the 55 ps that release 1.2's budget of 754 ps would have asked of it, and
the share below leaves it 106 ps above that need.

=====================  =====  ======  =======  ======  ==========
Port                   Dir    Share   Outside  Inside  Unit delay
=====================  =====  ======  =======  ======  ==========
``xb_*``, ``cm_*``,    in     45%     375 ps   428 ps  27 ps
``ctl_idle``
``hz_index``           out    78%     650 ps   153 ps  128 ps
``hz_match``           out    82%     683 ps   120 ps  99 ps
``res_*``              out    40%     333 ps   470 ps  201 ps
``ctl_bist_busy``      out    65%     541 ps   262 ps  117 ps
``core_rst_n``         in     70%     583 ps   220 ps  1 ps
=====================  =====  ======  =======  ======  ==========

The unit delays are release 1.2's (section 2). The inputs keep about the
absolute budget that they had at 943 ps (377 ps), since the top's crossbar
registers do not get faster with the clock. Ring and scan ports keep 40%
of their own clock's period. The sign-off configuration
``salu_unit-fast`` holds the same shares.

5.3 Synthesis target
--------------------

Synthesis times the unit without wires or a tree. The grade's synthesis
raises the setup uncertainty of ``core_clk`` by 100 ps
(``constraints/fast/salu_unit_synth.sdc``); layout and sign-off read the
func constraints. The margin covers the wire, repeaters and clock arrival
that layout adds to the stage 1 and multiply paths (5.1: up to 130 ps of
repeaters and 25 ps of clock arrival on the worst path).

5.4 Crossings and resets
------------------------

The bound of every path between ``ring_clk`` and ``core_clk`` ignores
clock latency, so it must leave room in the capturing period for the
capturing register's setup, the uncertainty and the difference in arrival
between the two trees. In release 1.2's flat timing at SS (run m13),
``ring_clk`` reaches its registers at 230 to 251 ps and ``core_clk`` its
registers at 302 to 368 ps. Into ``core_clk`` (period 833 ps) the ring
tree arrives earlier than the core tree, even with the 5% derates (at most
263.5 ps late against at least 287.2 ps early), so no latency is added:
the bound B must satisfy B + 30 ps uncertainty + 25 ps setup <= 833 ps, or
B <= 778 ps. Into ``ring_clk`` (period 4000 ps) the core tree arrives up to
368 x 1.05 - 230 x 0.95 = 168 ps later: B + 168 + 30 + 25 <= 4000 ps.
The grade takes B = 700 ps both ways (``constraints/fast/salu_crossings.sdc``),
which leaves 78 ps into ``core_clk``. The handshake's argument is release
1.2's: data and request leave together, the request passes two
synchronizer stages, and the data is read one core cycle after the
request is seen at the earliest, so a bound below one period suffices.

The reset pins are bounded at 700 ps as well
(``constraints/fast/salu_resets.sdc``, which takes the place of the shared
file's 900 ps on the same pins). The locked limit (0.9 ns) is the longest
allowed.

5.5 Clocks, threshold voltage and area
--------------------------------------

The port registers' clock window is 41.7 ps (5% of 833 ps). The banks stay
on the register tree as in release 1.2: an earlier bank clock would widen
the skew, a later one would take hold from the bank inputs, so the grade
is judged by flat timing's skew (at most 100 ps at each corner) and the
bank inputs' hold at FF.

SLVT is meant only for cells of paths below the setup margin at 833 ps.
In the flow, synthesis maps from both threshold voltages by its own
estimate, and the layout's timing repair changes cells on paths that miss
its margin of 10 ps; flops are barred from SLVT in synthesis and layout,
and the clock trees are built from LVT buffers only. The share is counted
per level on every trial (``scripts/count_cells.py``, spares included)
against a budget of 25%. A check that every SLVT logic cell lies on a path
below the margin is not built yet, and no cell is held to LVT for hold
alone: both are open.

The unit's outline is fixed (6,139.0 um2), so the 55% ceiling leaves about
69 um2 of cell area after layout and 57 um2 at synthesis above release
1.2. Each lever's cost is recorded in *Speed grade closure*.
