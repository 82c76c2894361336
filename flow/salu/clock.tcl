# ============================================================================
# clock.tcl  --  salu clock trees and timing repair
# ============================================================================

source $::env(FLOW_ROOT)/flow/salu/setup.tcl

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

buffer_ports
detailed_placement

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# As in the unit: clock wires on M5 and above, LVT buffers, and a bound on
# skew. The units' clock pins are sinks whose insertion delay the builder
# takes from their timing views, so the top's registers are clocked about
# as late as the units' own.
set_wire_rc -clock -layer M5
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -root_buf BUFx12_ASAP7_75t_L -max_skew 30
set_propagated_clock [all_clocks]
global_connect
detailed_placement

# ----------------------------------------------------------------------------
# Constraints on the built tree
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
free_top_test_controls

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# Setup is repaired at the slow corner and hold at the fast one, both loaded.
estimate_parasitics -placement
repair_design
repair_timing -setup_margin 10 -hold_margin 10
global_connect
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_clock_skew > $build/reports/clock_skew.rpt
report_clock_latency > $build/reports/clock_latency.rpt
foreach corner {slow fast} {
    report_clock_skew -include_internal_latency -corner $corner > $build/reports/clock_skew_units_$corner.rpt
    report_clock_latency -include_internal_latency -corner $corner > $build/reports/clock_latency_units_$corner.rpt
}
report_checks -path_delay max -corner slow -group_path_count 5 > $build/reports/clock_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 > $build/reports/clock_hold.rpt
report_worst_slack -max > $build/reports/clock_wns.rpt
report_tns >> $build/reports/clock_wns.rpt
report_worst_slack -min >> $build/reports/clock_wns.rpt
report_design_area >> $build/reports/clock_wns.rpt
report_net scan_en > $build/reports/clock_scan_en.rpt

# The top's registers against each unit's clock pin, at both corners. A
# unit's registers follow its pin by the insertion delay of its view.
proc pin_arrival {pin clock corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
        error "no arrival of $clock at [get_full_name $pin]"
    }
    return [expr {($early + $late) / 2}]
}

set units [get_cells -filter "ref_name == salu_unit" *]
set report [open $build/reports/clock_units.rpt w]
foreach clock {core_clk ring_clk} {
    foreach corner {slow fast} {
        puts $report [format "%-8s %-4s top registers mean %6.1f ps" $clock $corner [mean_clock_arrival $clock $corner]]
        foreach unit $units {
            set pin [get_pins -of_objects $unit -filter "name == $clock"]
            puts $report [format "%-8s %-4s %-20s pin %6.1f ps" $clock $corner [get_full_name $unit] \
                [pin_arrival $pin $clock $corner]]
        }
    }
}
close $report

write_verilog [file rootname $::env(FLOW_OUTPUT)].v
save_stage $::env(FLOW_OUTPUT)
