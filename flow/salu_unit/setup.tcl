# ============================================================================
# setup.tcl  --  salu_unit: design, constraints and layers
# ============================================================================

source $::env(FLOW_ROOT)/flow/common/setup.tcl

load_stage
read_constraints $::env(FLOW_SDC)

free_test_controls

set top_layer M6
set_layout_rc $top_layer
set_dont_use $::env(FLOW_DONT_USE)

# scan chains by clock: scan_in and scan_out bits of each domain
set scan_port_edge west
set scan_chains {
    core_clk {0 1 2}
    ring_clk {3}
}
