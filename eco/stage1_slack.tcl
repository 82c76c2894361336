# ============================================================================
# stage1_slack.tcl  --  each lane's stage 1 through its compare, at SS
# ============================================================================

# The revision puts each lane's compare (old_below) into the op select, so
# the slack from the read-data register through the compare to simple_q is
# measured on the routed unit before the spares are placed.
set ::clock_tree_built 1
source $::env(FLOW_ROOT)/flow/salu_unit/setup.tcl
set_propagated_clock [all_clocks]
read_spef $::env(FLOW_SPEF)
source $::env(FLOW_ROOT)/eco/sub_floor_trace.tcl

set report [open $::env(FLOW_OUTPUT) w]
puts $report "Stage 1 of each lane at the slow corner, mode func, [file tail $::env(FLOW_INPUT)] with [file tail $::env(FLOW_SPEF)]"
puts $report ""
puts $report [format "%-6s %-28s %-9s %12s %12s %12s" lane "compare net" polarity "arrival ps" "through ps" "stage 1 ps"]

# ----------------------------------------------------------------------------
# Lanes
# ----------------------------------------------------------------------------

set old_flops  [register_bits u_pipe.stage5_old 64]
set op_flops   [register_bits u_pipe.stage5_instruction 6]
set lanes [list \
    low  [lrange $old_flops 0 31]  [register_bits u_pipe.stage5_opa 32] [lrange $op_flops 0 2] \
    high [lrange $old_flops 32 63] [register_bits u_pipe.stage5_opb 32] [lrange $op_flops 3 5]]

set paths {}
foreach {lane old operand op} $lanes {
    set result [register_bits u_pipe.u_lane_$lane.simple_q 32]
    lassign [lane_old_below $old $operand $op $result] net polarity
    set driver   [sta::db_to_sta_pin [net_driver $net]]
    set sinks    [lmap flop $result {sta::db_to_sta_pin [$flop findITerm D]}]
    set starts   [lmap flop [concat $old $operand] {sta::db_to_sta_pin [$flop findITerm CLK]}]
    set stage    [get_property [lindex [find_timing_paths -from $starts -to $sinks -path_delay max] 0] slack]
    set through  [get_property [lindex [find_timing_paths -through $driver -to $sinks -path_delay max] 0] slack]
    puts $report [format "%-6s %-28s %-9d %12.1f %12.1f %12.1f" $lane [$net getName] $polarity \
        [driver_arrival $net] $through $stage]
    lappend paths $driver $sinks
}
close $report

foreach {driver sinks} $paths {
    report_checks -through $driver -to $sinks -path_delay max -fields {fanout cap slew} >> $::env(FLOW_OUTPUT)
}
