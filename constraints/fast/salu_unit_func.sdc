# ============================================================================
# fast/salu_unit_func.sdc  --  speed grade (1.20 GHz),  unit partition, functional mode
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

# The register-file macro has a typical view only, so its delays carry a
# wider derate to stand in for the slow and fast corners.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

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

source $salu_grade_dir/salu_unit_ports.sdc
source $salu_grade_dir/salu_crossings.sdc
