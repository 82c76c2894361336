# ============================================================================
# route.tcl  --  salu routing, fill and final layout
# ============================================================================

# The tree stands, so the port budgets count from the registers' mean clock
# arrival from the first reading of the constraints on.
set ::clock_tree_built 1
source $::env(FLOW_ROOT)/flow/salu/setup.tcl

set block [ord::get_db_block]
set_propagated_clock [all_clocks]
file mkdir [file dirname $::env(FLOW_OUTPUT)]

proc report_stage {stage} {
    global build
    set report $build/reports/${stage}_wns.rpt
    report_worst_slack -max > $report
    report_tns >> $report
    report_worst_slack -min >> $report
    report_design_area >> $report
    report_checks -path_delay max -corner slow -group_path_count 5 > $build/reports/${stage}_setup.rpt
    report_checks -path_delay min -corner fast -group_path_count 5 > $build/reports/${stage}_hold.rpt
}

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# Signals on M2 to M7 and clocks on M4 to M7, as set up for every stage, so
# that M8 and M9 carry supply alone. A route that ends with overflow stops
# the stage.
global_route -guide_file $build/route.guide -congestion_report_file $build/reports/congestion.rpt -verbose

# Repair against the routed estimate, with the margins of the tree stage.
estimate_parasitics -global_routing
repair_design
repair_timing -setup_margin 10 -hold_margin 10
global_connect
detailed_placement
check_placement -verbose
global_route -guide_file $build/route.guide -congestion_report_file $build/reports/congestion.rpt -verbose

estimate_parasitics -global_routing
report_stage global_route
save_stage $build/6_1_global_route.odb

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# Repair is needed only where the technology states antenna rules.
set antenna_layers {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer hasDefaultAntennaRule]} {
        lappend antenna_layers [$layer getName]
    }
}
if {[llength $antenna_layers] > 0} {
    repair_antennas
    check_placement -verbose
} else {
    puts "route: no layer has an antenna rule, so no antenna repair"
}

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# The spine is half empty, and filler cells alone would take 1.7 million
# instances. Decaps fill the rows before detailed routing, which keeps its
# spacing to them, and filler cells close what is left.
set fill_cells {}
foreach size {10 6 4 2 1} {
    lappend fill_cells DECAPx${size}_ASAP7_75t_L DECAPx${size}_ASAP7_75t_SL
}
lappend fill_cells FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
filler_placement $fill_cells
global_connect
check_placement -verbose

# Every row must be filled from end to end, taps and endcaps kept.
set spans {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        set cell [$inst getBBox]
        dict lappend spans [$cell yMin] [list [$cell xMin] [$cell xMax]]
    }
}
set sites_free 0
set rows_free  {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set x   [$box xMin]
    set row_spans [expr {[dict exists $spans [$box yMin]] ? [dict get $spans [$box yMin]] : {}}]
    foreach span [lsort -integer -index 0 $row_spans] {
        lassign $span left right
        if {$right <= [$box xMin] || $left >= [$box xMax]} {
            continue
        }
        if {$left > $x} {
            incr sites_free [expr {($left - $x) / [[$row getSite] getWidth]}]
            lappend rows_free [$row getName]
        }
        set x [expr {max($x, $right)}]
    }
    if {$x < [$box xMax]} {
        incr sites_free [expr {([$box xMax] - $x) / [[$row getSite] getWidth]}]
        lappend rows_free [$row getName]
    }
}
if {$sites_free > 0} {
    error "$sites_free sites left empty in [llength [lsort -unique $rows_free]] rows, such as [lindex $rows_free 0]"
}
puts "route: every row is filled"

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

detailed_route -output_drc $build/reports/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer $top_layer \
    -verbose 1
save_stage $build/6_2_detailed_route.odb

# ----------------------------------------------------------------------------
# Final layout
# ----------------------------------------------------------------------------

# The database and DEF are written before extraction, which drops the
# router's patches.
write_verilog [file rootname $::env(FLOW_OUTPUT)].v
save_stage $::env(FLOW_OUTPUT)

# The timer takes the extracted wires through SPEF, at both corners. The
# units keep the wires of their own views.
set spef [file rootname $::env(FLOW_OUTPUT)].spef
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $spef
read_spef -corner slow $spef
read_spef -corner fast $spef
report_stage route
check_antennas -report_file $build/reports/route_antennas.rpt
