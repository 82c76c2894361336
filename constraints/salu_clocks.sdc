# ============================================================================
# salu_clocks.sdc  --  clocks, uncertainty and derates of both levels
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

set_clock_uncertainty -setup 30 [get_clocks {core_clk ring_clk}]
set_clock_uncertainty -hold  8  [get_clocks {core_clk ring_clk}]

# A timing view written with this driver would carry its delay in every arc,
# so a session that writes the unit's views sets salu_timing_views first.
if {![info exists salu_timing_views]} {
    set_driving_cell -lib_cell BUFx8_ASAP7_75t_L [get_ports {core_clk ring_clk}]
}

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay
