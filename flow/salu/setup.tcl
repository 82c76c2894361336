# ============================================================================
# setup.tcl  --  salu: design, unit views and constraints
# ============================================================================

source $::env(FLOW_ROOT)/flow/common/setup.tcl

# the unit partition's abstract and timing view
set unit_views $::env(FLOW_UNIT_BUILD)/views
read_lef     $unit_views/salu_unit.lef
read_liberty $unit_views/salu_unit_slow.lib

load_stage
read_constraints $::env(FLOW_SDC)

free_test_controls

set top_layer M7
set_layout_rc $top_layer
set_dont_use $::env(FLOW_DONT_USE)

# The top's own chains. Units 0 to 7 take scan bits 0 to 31 through the RTL.
set scan_port_edge south
set scan_chains {
    core_clk {32 33 34}
    ring_clk {35}
}
