# ============================================================================
# clock.tcl  --  salu_unit clock trees and timing repair
# ============================================================================

source $::env(FLOW_ROOT)/flow/salu_unit/setup.tcl

# Clock wires go on M5 and above, with far less resistance than the
# platform's estimate.
set_wire_rc -clock -layer M5

# LVT buffers only, and a bound on skew so that the tree does not spend it
# on timing.
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -root_buf BUFx12_ASAP7_75t_L -max_skew 30
set_propagated_clock [all_clocks]
global_connect

# Port budgets count from the registers' mean clock arrival once the tree
# stands, so the constraints are read again.
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
free_test_controls

estimate_parasitics -placement
repair_timing -setup_margin 10 -hold_margin 5
global_connect
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew > $build/reports/clock_skew.rpt
report_checks -path_delay max -group_path_count 5 > $build/reports/clock_setup.rpt
report_checks -path_delay min -group_path_count 5 > $build/reports/clock_hold.rpt
report_worst_slack -max > $build/reports/clock_wns.rpt
report_tns >> $build/reports/clock_wns.rpt
report_worst_slack -min >> $build/reports/clock_wns.rpt
report_design_area >> $build/reports/clock_wns.rpt

write_verilog [file rootname $::env(FLOW_OUTPUT)].v
save_stage $::env(FLOW_OUTPUT)
