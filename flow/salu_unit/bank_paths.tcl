# ============================================================================
# bank_paths.tcl  --  the banks' read paths at global route, for comparing
#                     bank arrangements
# ============================================================================

# Reads a unit's database after global route, with the global route's
# estimate, and reports for the eastmost bank its worst read path (from its
# read data pins to the lanes) at the slow corner and its worst input hold
# at the fast corner, beside the unit's worst slacks. FLOW_INPUT names the
# database, FLOW_OUTPUT the report.
set ::clock_tree_built 1
source $::env(FLOW_ROOT)/flow/salu_unit/setup.tcl

set block  [ord::get_db_block]
set macros [macro_hold_margin]
set_propagated_clock [all_clocks]
global_route -guide_file $build/bank_paths.guide
estimate_parasitics -global_routing

# The eastmost bank by its west edge.
set east ""
set east_x -1
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getBBox] xMin] > $east_x} {
        set east_x [[$inst getBBox] xMin]
        set east [$inst getName]
    }
}
set read_pins  [get_pins -of_objects [get_cells $east] -filter "direction == output"]
set input_pins [get_pins -of_objects [get_cells $east] -filter "direction == input"]

set report [open $::env(FLOW_OUTPUT) w]
puts $report "design $design, eastmost bank $east at x [format %.3f [expr {double($east_x) / [$block getDbUnitsPerMicron]}]] um"
puts $report "unit worst setup slack (slow) [format %.2f [sta::worst_slack -max]] ps"
puts $report "unit worst hold slack (fast)  [format %.2f [sta::worst_slack -min]] ps"
# The read word goes through the 8-to-1 bank select into the pipe's stage 5
# registers and the lanes; the BIST's compare is another path.
set pipe_inputs [get_pins -of_objects [get_cells u_pipe.*] -filter "direction == input"]
set path [lindex [find_timing_paths -through $read_pins -to $pipe_inputs -path_delay max -corner slow] 0]
puts $report "eastmost bank read path to the pipe setup slack (slow) [format %.2f [get_property $path slack]] ps, to [get_full_name [get_property $path endpoint]]"
set path [lindex [find_timing_paths -to $input_pins -path_delay min -corner fast] 0]
puts $report "eastmost bank input hold slack (fast) [format %.2f [get_property $path slack]] ps, at [get_full_name [get_property $path endpoint]]"
close $report
report_checks -through $read_pins -to $pipe_inputs -path_delay max -corner slow -fields {cap fanout} -format full_clock_expanded \
    > [file rootname $::env(FLOW_OUTPUT)]_read_path.rpt
