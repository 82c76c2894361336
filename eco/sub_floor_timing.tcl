# ============================================================================
# sub_floor_timing.tcl  --  stage 1 and the new scan links, before and after
# ============================================================================

# FLOW_CHECK setup: each lane's stage 1 at the slow corner in function, with
# the slack through its compare and its SUB select (forced, after the ECO).
# FLOW_CHECK hold: the scan links around SUB_FLOOR's flop at the fast corner
# in shift mode, or the one link that it cut, on the base. FLOW_CHAINS is
# the ECO's chain report, which names the links.
set ::clock_tree_built 1
source $::env(FLOW_ROOT)/flow/salu_unit/setup.tcl
set_propagated_clock [all_clocks]
read_spef $::env(FLOW_SPEF)
source $::env(FLOW_ROOT)/eco/sub_floor_trace.tcl

set block [ord::get_db_block]
set check $::env(FLOW_CHECK)
set label $::env(FLOW_LABEL)
set report [open $::env(FLOW_OUTPUT) a]

proc worst_slack {args} {
    set path [lindex [find_timing_paths {*}$args] 0]
    if {$path eq ""} {
        return "none"
    }
    return [format %.1f [get_property $path slack]]
}

# ----------------------------------------------------------------------------
# Stage 1
# ----------------------------------------------------------------------------

if {$check eq "setup"} {
    set old_flops [register_bits u_pipe.stage5_old 64]
    set op_flops  [register_bits u_pipe.stage5_instruction 6]
    foreach {lane old operand op} [list \
        low  [lrange $old_flops 0 31]  [register_bits u_pipe.stage5_opa 32] [lrange $op_flops 0 2] \
        high [lrange $old_flops 32 63] [register_bits u_pipe.stage5_opb 32] [lrange $op_flops 3 5]] {
        set result [register_bits u_pipe.u_lane_$lane.simple_q 32]
        set sinks  [lmap flop $result {sta::db_to_sta_pin [$flop findITerm D]}]
        set starts [lmap flop [concat $old $operand $op] {sta::db_to_sta_pin [$flop findITerm CLK]}]
        set below  [lindex [lane_old_below $old $operand $op $result] 0]

        # The select's drivers: the ECO's own nets where they exist, else the
        # decoder's family as the base has it
        set select_pins {}
        foreach net [$block getNets] {
            if {[regexp "^sub_floor_${lane}_select" [$net getName]]} {
                lappend select_pins [sta::db_to_sta_pin [net_driver $net]]
            }
        }
        if {[llength $select_pins] == 0} {
            foreach {net polarity} [lane_sub_select $old $operand $op [lmap flop $result {$flop findITerm D}]] {
                lappend select_pins [sta::db_to_sta_pin [net_driver $net]]
            }
        }
        puts $report [format "%-10s setup  lane %-4s  stage 1 %7s ps  through compare %7s ps  through SUB select %7s ps" \
            $label $lane [worst_slack -from $starts -to $sinks -path_delay max] \
            [worst_slack -through [sta::db_to_sta_pin [net_driver $below]] -to $sinks -path_delay max] \
            [worst_slack -through $select_pins -to $sinks -path_delay max]]
    }
}

# ----------------------------------------------------------------------------
# Scan links
# ----------------------------------------------------------------------------

if {$check eq "hold"} {
    set chains_file [open $::env(FLOW_CHAINS)]
    set chains [json_chains [read $chains_file]]
    close $chains_file
    foreach {bit chain} $chains {
        set flops [dict get $chain flops]
        set index [lsearch -glob $flops spare_*]
        if {$index < 1} {
            continue
        }
        set before [$block findInst [lindex $flops [expr {$index - 1}]]]
        set spare  [$block findInst [lindex $flops $index]]
        set after  [$block findInst [lindex $flops [expr {$index + 1}]]]
        set after_pin [sta::db_to_sta_pin [$after findITerm SI]]
        if {[[$spare findITerm QN] getNet] ne "NULL"} {
            puts $report [format "%-10s hold   chain %s  (%s) -> SUB_FLOOR %7s ps  SUB_FLOOR -> (%s) %7s ps" \
                $label $bit [$before getName] \
                [worst_slack -to [sta::db_to_sta_pin [$spare findITerm SI]] -path_delay min] \
                [$after getName] [worst_slack -to $after_pin -path_delay min]]
        } else {
            puts $report [format "%-10s hold   chain %s  (%s) -> (%s) %7s ps (the link that the ECO cuts)" \
                $label $bit [$before getName] [$after getName] [worst_slack -to $after_pin -path_delay min]]
        }
    }
}
close $report
