# ============================================================================
# fast/salu_bist.sdc  --  speed grade (1.20 GHz),  top level, memory BIST mode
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

# ----------------------------------------------------------------------------
# Case analysis
# ----------------------------------------------------------------------------

# BIST runs from the ring in function, with scan and test controls static.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Every unit runs BIST in this mode. The units' BIST busy outputs, driven by
# their busy registers, are held high so that the stall and block paths of
# the top are timed as during a run.
set_case_analysis 1 [get_pins {g_unit[*].u_unit/ctl_bist_busy}]

# ----------------------------------------------------------------------------
# Ports and crossings
# ----------------------------------------------------------------------------

source $salu_sdc_dir/salu_ports.sdc
source $salu_grade_dir/salu_resets.sdc
source $salu_grade_dir/salu_crossings.sdc
