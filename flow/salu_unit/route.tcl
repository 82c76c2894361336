# ============================================================================
# route.tcl  --  salu_unit routing, fill and final layout
# ============================================================================

# The tree stands, so the port budgets count from the registers' mean clock
# arrival from the first reading of the constraints on.
set ::clock_tree_built 1
source $::env(FLOW_ROOT)/flow/salu_unit/setup.tcl

set block  [ord::get_db_block]
set macros [macro_hold_margin]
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
# Bank pin access
# ----------------------------------------------------------------------------

# The banks' M4 pins lie 24 nm from the ends of their M4 supply stripes, and
# a via dropped on a pin breaks spacing to them. Vias are kept 0.25 um clear
# of the pin edges, so that each pin is left on its own M4 track. The
# obstructions go again before the layout is written.
set tech     [ord::get_db_tech]
set dbu      [$block getDbUnitsPerMicron]
set via_keep {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    lassign [[$inst findITerm rclk] getAvgXY] found pin_x pin_y
    set edge [expr {abs($pin_x - [$box xMin]) < abs($pin_x - [$box xMax]) ? [$box xMin] : [$box xMax]}]
    set reach [expr {round(0.25 * $dbu)}]
    foreach layer {V4 V3} {
        lappend via_keep [odb::dbObstruction_create $block [$tech findLayer $layer] \
            [expr {$edge - $reach}] [$box yMin] [expr {$edge + $reach}] [$box yMax]]
    }
}

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# Signals on M2 to M6 and clocks on M4 to M6, as set up for every stage. A
# route that ends with overflow stops the stage.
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
# Detailed route
# ----------------------------------------------------------------------------

detailed_route -output_drc $build/reports/route_drc.rpt -verbose 1
foreach obstruction $via_keep {
    odb::dbObstruction_destroy $obstruction
}
save_stage $build/6_2_detailed_route.odb

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Filler cells only: decaps put in after routing can break spacing to wires.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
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
# Final layout
# ----------------------------------------------------------------------------

# The database and DEF are written before extraction, which drops the
# router's patches.
write_verilog [file rootname $::env(FLOW_OUTPUT)].v
save_stage $::env(FLOW_OUTPUT)

# The timer takes the extracted wires through SPEF, at both corners.
set spef [file rootname $::env(FLOW_OUTPUT)].spef
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $spef
read_spef -corner slow $spef
read_spef -corner fast $spef
report_stage route
check_antennas -report_file $build/reports/route_antennas.rpt
