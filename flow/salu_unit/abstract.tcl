# ============================================================================
# abstract.tcl  --  salu_unit LEF and timing view for the top
# ============================================================================

# One corner a session: FLOW_VIEW_CORNER names it, and FLOW_CELL_LIBS holds
# that corner's libraries. With several corners loaded, every view would get
# the slow corner's clock-to-output.
set corner $::env(FLOW_VIEW_CORNER)

# The views are of the routed unit, so the port budgets count from the
# registers' mean clock arrival. The constraints are read without their
# driving cells, which would count into every arc, since the top's own
# drivers stand for them there.
set ::clock_tree_built 1
set salu_timing_views  1
source $::env(FLOW_ROOT)/flow/salu_unit/setup.tcl
set_propagated_clock [all_clocks]

# Release 1.0's views take the router's extraction. The compact outline's
# take the extraction of the unit's own sign-off run (FLOW_VIEW_SPEF), as
# the top's views do, so that they agree with flat timing.
set views [file dirname $::env(FLOW_OUTPUT)]
if {[info exists ::env(FLOW_VIEW_SPEF)] && $::env(FLOW_VIEW_SPEF) ne ""} {
    read_spef $::env(FLOW_VIEW_SPEF)
} else {
    set spef $views/salu_unit_$corner.spef
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
}

write_timing_model -library_name salu_unit_$corner -cell_name salu_unit $views/salu_unit_$corner.lib
report_clock_latency > $views/reports/latency_$corner.rpt

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(FLOW_OUTPUT)
}
