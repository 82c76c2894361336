# ============================================================================
# salu_shift.sdc  --  top level, scan shift mode
# ============================================================================

set salu_mode   shift
set core_period 10000
set ring_period 10000

if {![info exists salu_sdc_dir]} {
    set salu_sdc_dir constraints
}

source $salu_sdc_dir/salu_clocks.sdc

# ----------------------------------------------------------------------------
# Case analysis
# ----------------------------------------------------------------------------

# Chains shift with the scan muxes on their scan inputs and every clock gate
# held open by its test enable, as the tester drives them.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Ports and crossings
# ----------------------------------------------------------------------------

source $salu_sdc_dir/salu_ports.sdc
source $salu_sdc_dir/salu_crossings.sdc
