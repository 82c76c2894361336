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

# The banks' inputs get 20 ps of hold beyond the rest, for the wires and the
# flat timing of the top, which the estimates before routing cannot foresee.
proc macro_hold_margin {} {
    set macros [get_cells -quiet [lmap inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {$inst getName} else continue
    }]]
    set_clock_uncertainty -hold 28 [get_pins -of_objects $macros -filter "name == rclk || name == wclk"]
    return $macros
}

