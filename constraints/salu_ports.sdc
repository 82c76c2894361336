# ============================================================================
# salu_ports.sdc  --  top-level port budgets and asynchronous resets
# ============================================================================

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L [all_inputs -no_clocks]
set_load 5 [all_outputs]

# ----------------------------------------------------------------------------
# Budgets, ps
# ----------------------------------------------------------------------------

# The scan shift mode gives every port 40% of its clock's period.
if {$salu_mode eq "shift"} {
    set header_input    [expr {0.40 * $core_period}]
    set result_output   [expr {0.40 * $core_period}]
    set decision_output [expr {0.40 * $core_period}]
    set ring_budget     [expr {0.40 * $ring_period}]
} else {
    set header_input    380
    set result_output   420
    set decision_output 470
    set ring_budget     1800
}
set core_scan_budget [expr {0.40 * $core_period}]
set ring_scan_budget [expr {0.40 * $ring_period}]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# core_clk: header, decision and result
set_input_delay  {*}$core_outside -max $header_input    [get_ports hdr_*]
set_input_delay  {*}$core_outside -min 0                [get_ports hdr_*]
set_output_delay {*}$core_outside -max $decision_output [get_ports dec_*]
set_output_delay {*}$core_outside -min 0                [get_ports dec_*]
set_output_delay {*}$core_outside -max $result_output   [get_ports res_*]
set_output_delay {*}$core_outside -min 0                [get_ports res_*]

# ring_clk: configuration ring
set_input_delay  {*}$ring_outside -max $ring_budget [get_ports ring_in_*]
set_input_delay  {*}$ring_outside -min 0            [get_ports ring_in_*]
set_output_delay {*}$ring_outside -max $ring_budget [get_ports ring_out_*]
set_output_delay {*}$ring_outside -min 0            [get_ports ring_out_*]

# scan chains: chain 4u+3 of unit u and chain 35 hold ring_clk registers
set core_scan_in  {}
set core_scan_out {}
set ring_scan_in  {}
set ring_scan_out {}
for {set chain 0} {$chain < 36} {incr chain} {
    if {$chain % 4 == 3} {
        lappend ring_scan_in  "scan_in\[$chain\]"
        lappend ring_scan_out "scan_out\[$chain\]"
    } else {
        lappend core_scan_in  "scan_in\[$chain\]"
        lappend core_scan_out "scan_out\[$chain\]"
    }
}
set_input_delay  {*}$core_outside -max $core_scan_budget [get_ports $core_scan_in]
set_input_delay  {*}$core_outside -min 0                 [get_ports $core_scan_in]
set_output_delay {*}$core_outside -max $core_scan_budget [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0                 [get_ports $core_scan_out]
set_input_delay  {*}$ring_outside -max $ring_scan_budget [get_ports $ring_scan_in]
set_input_delay  {*}$ring_outside -min 0                 [get_ports $ring_scan_in]
set_output_delay {*}$ring_outside -max $ring_scan_budget [get_ports $ring_scan_out]
set_output_delay {*}$ring_outside -min 0                 [get_ports $ring_scan_out]

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------

# The reset pins are asynchronous and reach only the clear pins of the two
# reset synchronizers. Their delay is bounded instead of timed to an edge,
# and removal is not checked because assertion has no edge relation.
set_max_delay 900 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]
