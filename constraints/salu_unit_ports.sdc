# ============================================================================
# salu_unit_ports.sdc  --  unit port budgets, drivers and loads
# ============================================================================

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

if {![info exists salu_timing_views]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L [all_inputs -no_clocks]
}
set_load 5 [all_outputs]

# ----------------------------------------------------------------------------
# Budgets
# ----------------------------------------------------------------------------

# Share of the port clock's period that lies outside the unit. Every port is
# registered at the unit's edge, so the top takes most of each cycle.
if {$salu_mode eq "shift"} {
    set pipe_input_share   0.40
    set core_reset_share   0.40
    set ring_share         0.40
    set index_output_share 0.40
    set match_output_share 0.40
    set busy_output_share  0.40
    set pipe_output_share  0.40
    set scan_share         0.40
} else {
    set pipe_input_share   0.40
    set core_reset_share   0.60
    set ring_share         0.40
    set index_output_share 0.75
    set match_output_share 0.80
    set busy_output_share  0.60
    set pipe_output_share  0.40
    set scan_share         0.40
}

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# core_clk: crossbar, commit and idle inputs
set core_inputs [get_ports {xb_* cm_* ctl_idle}]
set_input_delay {*}$core_outside -max [expr {$pipe_input_share * $core_period}] $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs

# core_clk: reset from the top's distribution register
set_input_delay {*}$core_outside -max [expr {$core_reset_share * $core_period}] [get_ports core_rst_n]
set_input_delay {*}$core_outside -min 0 [get_ports core_rst_n]

# core_clk: hazard outputs
set_output_delay {*}$core_outside -max [expr {$index_output_share * $core_period}] [get_ports hz_index*]
set_output_delay {*}$core_outside -min 0 [get_ports hz_index*]
set_output_delay {*}$core_outside -max [expr {$match_output_share * $core_period}] [get_ports hz_match*]
set_output_delay {*}$core_outside -min 0 [get_ports hz_match*]

# core_clk: result and BIST status outputs
set_output_delay {*}$core_outside -max [expr {$pipe_output_share * $core_period}] [get_ports res_*]
set_output_delay {*}$core_outside -min 0 [get_ports res_*]
set_output_delay {*}$core_outside -max [expr {$busy_output_share * $core_period}] [get_ports ctl_bist_busy]
set_output_delay {*}$core_outside -min 0 [get_ports ctl_bist_busy]

# ring_clk: ring hop, reset and node address, which the top ties per copy
set ring_inputs [get_ports {ring_in_* ring_rst_n ring_address*}]
set_input_delay {*}$ring_outside -max [expr {$ring_share * $ring_period}] $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max [expr {$ring_share * $ring_period}] [get_ports ring_out_*]
set_output_delay {*}$ring_outside -min 0 [get_ports ring_out_*]

# scan chains: chain 3 holds the ring_clk registers, chains 0 to 2 the core_clk ones
set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set_input_delay  {*}$core_outside -max [expr {$scan_share * $core_period}] $core_scan_in
set_input_delay  {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max [expr {$scan_share * $core_period}] $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay  {*}$ring_outside -max [expr {$scan_share * $ring_period}] [get_ports {scan_in[3]}]
set_input_delay  {*}$ring_outside -min 0 [get_ports {scan_in[3]}]
set_output_delay {*}$ring_outside -max [expr {$scan_share * $ring_period}] [get_ports {scan_out[3]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[3]}]
