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
