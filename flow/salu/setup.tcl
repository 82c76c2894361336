# ============================================================================
# setup.tcl  --  salu: design, unit views and constraints
# ============================================================================

source $::env(FLOW_ROOT)/flow/common/setup.tcl

# the unit partition's abstract and timing views, one a corner
set unit_views $::env(FLOW_UNIT_BUILD)/views
read_lef $unit_views/salu_unit.lef
if {[info exists ::env(FLOW_FAST_LIBS)]} {
    read_liberty -corner slow $unit_views/salu_unit_slow.lib
    read_liberty -corner fast $unit_views/salu_unit_fast.lib
} else {
    read_liberty $unit_views/salu_unit_slow.lib
}

load_stage
read_constraints $::env(FLOW_SDC)

# The crossings bound every core_clk path into ring_clk registers by 900 ps,
# which takes the place of the ten cycles that the test controls get. Their
# paths into ring_clk registers, the units' too, get those cycles as a bound.
proc free_top_test_controls {} {
    free_test_controls
    set budget [expr {10 * [get_property [get_clocks core_clk] period]}]
    set_max_delay $budget -from [get_ports {scan_en test_mode}] -to [get_clocks ring_clk]
}
free_top_test_controls

set top_layer M7
set_layout_rc $top_layer
set_dont_use $::env(FLOW_DONT_USE)

# The top's own chains. Units 0 to 7 take scan bits 0 to 31 through the RTL.
set scan_port_edge south
set scan_chains {
    core_clk {32 33 34}
    ring_clk {35}
}
