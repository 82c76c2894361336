# ============================================================================
# salu_crossings.sdc  --  bounds between core_clk and ring_clk
# ============================================================================

# The two clocks are asynchronous. Every path between them ends at a
# synchronizer or carries data held still by a synchronized handshake, so it
# is bounded below one core period instead of timed against an edge, and its
# hold check is removed because no edge relation exists.
set_max_delay 900 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay 900 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
