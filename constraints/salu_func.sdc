# ============================================================================
# salu_func.sdc  --  top level, functional mode
# ============================================================================

set salu_mode   func
set core_period 943
set ring_period 4000

if {![info exists salu_sdc_dir]} {
    set salu_sdc_dir constraints
}

source $salu_sdc_dir/salu_clocks.sdc

# ----------------------------------------------------------------------------
# Case analysis
# ----------------------------------------------------------------------------

# Scan and test controls are static in function, so the scan muxes and the
# clock gates' test enables are held out of the functional paths.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Ports and crossings
# ----------------------------------------------------------------------------

source $salu_sdc_dir/salu_ports.sdc
source $salu_sdc_dir/salu_crossings.sdc
