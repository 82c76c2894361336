# ============================================================================
# fast/salu_unit_synth.sdc  --  speed grade: the unit's synthesis target
# ============================================================================

# Synthesis times the unit without wires or a clock tree. At 833 ps it met
# its own estimate with a ripple compare in stage 1 that missed by 57 ps
# after routing (the timing budgets document, section 5), so the grade's
# synthesis keeps a margin for what layout adds: the setup uncertainty of
# core_clk is raised by salu_synth_margin ps here only. Layout and sign-off
# read salu_unit_func.sdc.
if {![info exists salu_sdc_dir]} {
    set salu_sdc_dir constraints
}
source $salu_sdc_dir/fast/salu_unit_func.sdc

set salu_synth_margin 100
set_clock_uncertainty -setup [expr {30 + $salu_synth_margin}] [get_clocks core_clk]
