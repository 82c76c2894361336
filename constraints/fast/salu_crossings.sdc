# ============================================================================
# fast/salu_crossings.sdc  --  speed grade: bounds between core_clk and ring_clk
# ============================================================================

# As release 1.2's bounds, derived again for the grade's 833 ps period (the
# timing budgets document, section 5): every path between the two
# asynchronous clocks ends at a synchronizer or carries data held still by
# the synchronized handshake, so its delay is bounded instead of timed
# against an edge. The bound ignores clock latency, so it leaves room below
# one core period for the capturing register's setup, the uncertainty and
# the difference in arrival between the two clock trees.
set salu_crossing_bound 700
set_max_delay $salu_crossing_bound -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay $salu_crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
