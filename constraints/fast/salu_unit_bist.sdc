# ============================================================================
# fast/salu_unit_bist.sdc  --  speed grade (1.20 GHz),  unit partition, memory BIST mode
# ============================================================================

set salu_mode   bist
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

# BIST runs from the ring in function, with scan and test controls static.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Holding the BIST sequencer's active register at 1 selects the controller
# onto every bank port, so the March paths into the banks are timed here.
# Function mode leaves it free, which also times the select itself. The
# flop keeps the register on its inverted output, so QN is held at 0.
set_case_analysis 0 [get_pins {u_bist.active$*/QN}]

# ----------------------------------------------------------------------------
# Ports and crossings
# ----------------------------------------------------------------------------

source $salu_grade_dir/salu_unit_ports.sdc
source $salu_grade_dir/salu_crossings.sdc
