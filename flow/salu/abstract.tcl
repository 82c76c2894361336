# ============================================================================
# abstract.tcl  --  salu LEF and timing views for chip integration
# ============================================================================

# One corner a session, as for the unit: FLOW_VIEW_CORNER names it, and only
# that corner's cell and unit libraries are read, so every view keeps its
# own corner's delays.
set corner $::env(FLOW_VIEW_CORNER)

# The views are of the routed top, with the tree built, and without the
# constraints' driving cells, which would count into every arc.
set ::clock_tree_built 1
set salu_timing_views  1
source $::env(FLOW_ROOT)/flow/common/setup.tcl

set unit_views $::env(FLOW_UNIT_BUILD)/views
read_lef $unit_views/salu_unit.lef
read_liberty $unit_views/salu_unit_$corner.lib

load_stage
read_constraints $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

set views [file dirname $::env(FLOW_OUTPUT)]
file mkdir $views/reports

# The views take the sign-off extraction of this layout, the one handed over
# with them. The router's own extraction gives short nets up to a third more
# capacitance and long clock trunks less, which moved some scan and ring
# input arcs by up to 24 ps against flat timing.
read_spef $::env(FLOW_VIEW_SPEF)

# Each input of a gate is timed on its own, as sign-off's timer and flat
# timing do: two inputs on one net timed as switching together put four
# input hold arcs over 10 ps above flat timing.
source $::env(FLOW_VIEW_TIMING)

write_timing_model -library_name salu_$corner -cell_name salu $views/salu_$corner.lib
report_clock_latency > $views/reports/latency_$corner.rpt

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(FLOW_OUTPUT)
}
