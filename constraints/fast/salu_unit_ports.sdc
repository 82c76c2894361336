# ============================================================================
# fast/salu_unit_ports.sdc  --  speed grade: unit port budgets
# ============================================================================

# Drivers, loads and the ring and scan budgets are release 1.2's. The shares
# of the core clock's ports are split again at 833 ps from the flat paths
# (the timing budgets document, section 5); each share below replaces the
# shared file's for the same ports.
source $salu_sdc_dir/salu_unit_ports.sdc

if {$salu_mode ne "shift"} {
    set pipe_input_share   0.45
    set core_reset_share   0.70
    set index_output_share 0.78
    set match_output_share 0.82
    set busy_output_share  0.65

    set_input_delay {*}$core_outside -max [expr {$pipe_input_share * $core_period}] $core_inputs
    set_input_delay {*}$core_outside -max [expr {$core_reset_share * $core_period}] [get_ports core_rst_n]
    set_output_delay {*}$core_outside -max [expr {$index_output_share * $core_period}] [get_ports hz_index*]
    set_output_delay {*}$core_outside -max [expr {$match_output_share * $core_period}] [get_ports hz_match*]
    set_output_delay {*}$core_outside -max [expr {$busy_output_share * $core_period}] [get_ports ctl_bist_busy]
}
