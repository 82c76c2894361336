# ============================================================================
# fast/salu_func.sdc  --  speed grade (1.20 GHz),  top level, functional mode
# ============================================================================

set salu_mode   func
set core_period 833
set ring_period 4000

if {![info exists salu_sdc_dir]} {
    set salu_sdc_dir constraints
}
# The grade's own files lie in a folder below the shared ones.
if {![info exists salu_grade_dir]} {
    set salu_grade_dir $salu_sdc_dir/fast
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
source $salu_grade_dir/salu_resets.sdc
source $salu_grade_dir/salu_crossings.sdc
