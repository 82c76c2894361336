# ============================================================================
# sub_floor_eco.tcl  --  revision SUB_FLOOR in metal on the 1.2 base unit
# ============================================================================

# Every cell stays where the base put it. The revision is made of spare
# cells (spare_*), joined by new wires to nets that are found from named
# registers, and only the nets whose pins change are routed again.
set ::clock_tree_built 1
source $::env(FLOW_ROOT)/flow/salu_unit/setup.tcl
set_propagated_clock [all_clocks]
read_spef $::env(FLOW_SPEF)
source $::env(FLOW_ROOT)/eco/sub_floor_trace.tcl
global_route -start_incremental

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
file mkdir $build/reports
set record [open $build/reports/eco_patch.txt w]

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------

# Nets whose pins change, to be routed again
set touched [dict create]

proc touch {net} {
    global touched
    if {$net ne "NULL"} {
        dict set touched [$net getName] $net
    }
}

# The spares' tie nets are kept from repair, which also bars edits: the
# mark is lifted for the edit and set again.
proc attach {inst pin net} {
    set term [$inst findITerm $pin]
    set old [$term getNet]
    touch $old
    set kept [expr {$old ne "NULL" && [$old isDoNotTouch]}]
    if {$kept} {
        $old setDoNotTouch 0
    }
    $term disconnect
    $term connect $net
    if {$kept} {
        $old setDoNotTouch 1
    }
    touch $net
}

proc new_net {name} {
    global block
    set net [odb::dbNet_create $block $name]
    if {$net eq "NULL"} {
        error "net $name exists"
    }
    return $net
}

proc location {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The centre of the pins on the given nets
proc centre_of {nets} {
    set x 0
    set y 0
    set count 0
    foreach net $nets {
        foreach term [$net getITerms] {
            lassign [location [$term getInst]] term_x term_y
            incr x $term_x
            incr y $term_y
            incr count
        }
    }
    return [list [expr {$x / max(1, $count)}] [expr {$y / max(1, $count)}]]
}

# ----------------------------------------------------------------------------
# Spares
# ----------------------------------------------------------------------------

# A spare is free while its output drives nothing. The nearest free spare
# of the function is taken, its inputs are lifted off the tie net, and its
# unused inputs stay tied.

proc take_spare {function point purpose} {
    global block record dbu
    lassign $point x y
    set best "NULL"
    set best_distance 1e30
    foreach inst [$block getInsts] {
        if {![regexp "^spare_g\\d+_${function}\$" [$inst getName]]} {
            continue
        }
        if {[[output_term $inst] getNet] ne "NULL"} {
            continue
        }
        lassign [location $inst] spare_x spare_y
        set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
        if {$distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq "NULL"} {
        error "no free spare $function left for $purpose"
    }
    $best setDoNotTouch 0
    lassign [location $best] spare_x spare_y
    puts $record [format "%-24s %-22s at %7.2f %6.2f um, %5.1f um from its pins: %s" [$best getName] \
        [[$best getMaster] getName] [expr {double($spare_x) / $dbu}] [expr {double($spare_y) / $dbu}] \
        [expr {$best_distance / double($dbu)}] $purpose]
    return $best
}

# Joins a spare's pins: a list of pin and net, the output pin among them.
proc wire_spare {inst connections} {
    foreach {pin net} $connections {
        attach $inst $pin $net
    }
}

# ----------------------------------------------------------------------------
# Anchors
# ----------------------------------------------------------------------------

set old_flops [register_bits u_pipe.stage5_old 64]
set op_flops  [register_bits u_pipe.stage5_instruction 6]
set lanes [list \
    low  [lrange $old_flops 0 31]  [register_bits u_pipe.stage5_opa 32] [lrange $op_flops 0 2] \
    high [lrange $old_flops 32 63] [register_bits u_pipe.stage5_opb 32] [lrange $op_flops 3 5]]

set fold_flop     [register_flop u_registers.fold_q]
set reset_flop    [register_flop core_reset_n]
set address_flops [register_bits u_ring_node.frame_address 8]
set data_flops    [register_bits u_ring_node.frame_data 32]
set response_flop [register_flop "u_ring_node.response_data\[1\]"]
set ready_flop    [register_flop u_ring_node.u_ring_reset_sync.stage2]
set request_flop  [register_flop u_ring_node.u_request_sync.stage2]
set ack_flop      [register_flop u_ring_node.acknowledge]

# ----------------------------------------------------------------------------
# SUB_FLOOR register
# ----------------------------------------------------------------------------

# A spare flop beside FOLD, on the register block's gated clock and the same
# scan enable. Its only output is inverted (sub_floor_n); the inverter behind
# it gives sub_floor and also drives the next flop of the scan chain.
puts $record "SUB_FLOOR register"
set floor_flop [take_spare flop_a [location $fold_flop] "SUB_FLOOR flop, beside FOLD"]
set floor_n    [new_net sub_floor_n]
set floor      [new_net sub_floor]
attach $floor_flop CLK [[$fold_flop findITerm CLK] getNet]
attach $floor_flop SE  [[$fold_flop findITerm SE] getNet]
attach $floor_flop QN  $floor_n
set floor_inverter [take_spare inv_large [location $floor_flop] "sub_floor, and the scan link after the flop"]
wire_spare $floor_inverter [list A $floor_n Y $floor]

# FOLD's address: the net that is 1 exactly when the frame address is 0x00.
set vectors {}
for {set index 0} {$index < 40} {incr index} {
    set address [expr {$index < 8 ? ($index == 0 ? 0 : 1 << ($index - 1)) : [next_word] & 0xff}]
    if {$index % 4 == 3} {
        set address 0
    }
    set assignments [concat [word_assignments $address_flops $address] [word_assignments $data_flops [next_word]]]
    lappend vectors [list $assignments [expr {$address == 0 ? 1 : 0}]]
}
lassign [nets_of_function [fan_in_nets [list [$fold_flop findITerm D]]] $vectors] select_true select_inverted
if {[llength $select_true] == 0 && [llength $select_inverted] == 0} {
    error "FOLD's address select: no net found in either polarity"
}
proc earliest {nets} {
    return [lindex [lsort -command {apply {{a b} {expr {[driver_arrival $a] < [driver_arrival $b] ? -1 : 1}}}} $nets] 0]
}

# A base whose synthesis built the select in one polarity only gets the
# other from a spare inverter beside that net's driver.
if {[llength $select_true] > 0} {
    set select [earliest $select_true]
} else {
    set select_n [earliest $select_inverted]
    set select   [new_net sub_floor_select]
    set inverter [take_spare inv_small [location [[net_driver $select_n] getInst]] "FOLD's address select, true"]
    wire_spare $inverter [list A $select_n Y $select]
}
if {[llength $select_inverted] > 0} {
    set select_n [earliest $select_inverted]
} elseif {![info exists select_n]} {
    set select_n [new_net sub_floor_select_n]
    set inverter [take_spare inv_small [location [[net_driver $select] getInst]] "FOLD's address select, inverted"]
    wire_spare $inverter [list A $select Y $select_n]
}
puts $record "  FOLD select [$select getName], inverted [$select_n getName]"

# The written bit, frame_data[1], in true polarity: the inverter on its flop's
# output, or a spare one.
set data_bit_n [inverted_output [lindex $data_flops 1]]
set data_bit "NULL"
foreach term [$data_bit_n getITerms] {
    if {[$term isInputSignal] && [string match INV* [[[$term getInst] getMaster] getName]]} {
        set data_bit [[output_term [$term getInst]] getNet]
        break
    }
}
if {$data_bit eq "NULL"} {
    set data_bit [new_net sub_floor_write_data]
    set inverter [take_spare inv_small [location [lindex $data_flops 1]] "frame_data\[1\] in true polarity"]
    wire_spare $inverter [list A $data_bit_n Y $data_bit]
}
puts $record "  written bit [$data_bit getName]"

# Next state: 0 in reset; else frame_data[1] when the address is FOLD's,
# else the bit itself. The gated clock ticks only on a FOLD or INSTR write
# and in reset, and an INSTR write holds the bit.
set hold_n [new_net sub_floor_next_n]
set next   [new_net sub_floor_next]
set select_gate [take_spare aoi22 [location $floor_flop] "SUB_FLOOR next state, write or hold"]
wire_spare $select_gate [list A1 $select A2 $data_bit B1 $select_n B2 $floor Y $hold_n]
set reset_gate [take_spare nor2 [location $floor_flop] "SUB_FLOOR next state, core reset"]
wire_spare $reset_gate [list A $hold_n B [inverted_output $reset_flop] Y $next]
attach $floor_flop D $next

# ----------------------------------------------------------------------------
# Read-back of bit 1
# ----------------------------------------------------------------------------

# FOLD's old read data has 0 in bit 1, so the held response bit takes
# sub_floor when a request is taken (ring reset released, new request, not
# yet acknowledged) and FOLD is addressed. The core reset takes no part,
# since the core side answers in reset too.
puts $record "Read-back"
proc capture_vectors {with_ready} {
    global reset_flop ready_flop request_flop ack_flop address_flops
    set vectors {}
    for {set index 0} {$index < 48} {incr index} {
        set word [expr {$index < 16 ? $index : [next_word] & 15}]
        lassign [lmap bit {0 1 2 3} {expr {($word >> $bit) & 1}}] reset ready request ack
        set assignments [list $reset_flop $reset $ready_flop $ready $request_flop $request $ack_flop $ack]
        set assignments [concat $assignments [word_assignments $address_flops [next_word]]]
        if {$with_ready} {
            lappend vectors [list $assignments [expr {$ready && $request && !$ack}]]
        } else {
            lappend vectors [list $assignments [expr {!$ready || ($request && !$ack)}]]
        }
    }
    return $vectors
}
set response_cone [fan_in_nets [list [$response_flop findITerm D]]]
lassign [nets_of_function $response_cone [capture_vectors 1]] capture_true capture_inverted

# Where synthesis folded the ring reset into the load select (load while
# in reset, with the data forced to 0), that select is taken and the ring
# reset is put back after it.
set ready_n "NULL"
if {[llength $capture_true] == 0} {
    lassign [nets_of_function $response_cone [capture_vectors 0]] capture_true capture_inverted
    if {[llength $capture_true] == 0} {
        error "no net of the response capture found"
    }
    set ready_n [inverted_output $ready_flop]
}
set capture [lindex $capture_true 0]
puts $record "  capture [$capture getName][expr {$ready_n eq "NULL" ? "" : ", ring reset [$ready_n getName]"}]"

set response_old [[$response_flop findITerm D] getNet]
set point [location $response_flop]
set pick_n   [new_net sub_floor_read_n]
set pick     [new_net sub_floor_read]
set response [new_net sub_floor_response]
wire_spare [take_spare nand2 $point "read-back, capture and FOLD select"] [list A $capture B $select Y $pick_n]
if {$ready_n ne "NULL"} {
    set pick_ready_n [new_net sub_floor_read_ready_n]
    wire_spare [take_spare or2 $point "read-back, ring reset"] [list A $pick_n B $ready_n Y $pick_ready_n]
    set pick_n $pick_ready_n
}
wire_spare [take_spare nor2 $point "read-back, with sub_floor"] [list A $pick_n B $floor_n Y $pick]
wire_spare [take_spare or2 $point "read-back, into response bit 1"] [list A $response_old B $pick Y $response]
attach $response_flop D $response

# ----------------------------------------------------------------------------
# Lanes
# ----------------------------------------------------------------------------

# In each lane the SUB select (op == 6, one decoder with its buffered and
# inverted copies) is forced off when SUB_FLOOR is set and the old value is
# below the operand, so that the select falls to code 7's zero. Forcing op
# bit 0 itself would send the late compare through the op decoder; the
# select is one level later, where the compare's slack allows it.
set ::forced_nets {}
foreach {lane old operand op} $lanes {
    puts $record "Lane $lane"
    set result [register_bits u_pipe.u_lane_$lane.simple_q 32]
    set sinks  [lmap flop $result {$flop findITerm D}]
    lassign [lane_old_below $old $operand $op $result] below below_polarity
    puts $record "  compare [$below getName], polarity $below_polarity, arrival [format %.1f [driver_arrival $below]] ps"

    set family [lane_sub_select $old $operand $op $sinks]
    set family_nets [dict create]
    foreach {net polarity} $family {
        dict set family_nets [$net getName] $polarity
    }

    # The decoder is the family's only driver that is not a buffer or inverter
    # of another of its nets. Loads that drive no family net are the selects'
    # users, each with the polarity it takes.
    set roots {}
    set users {}
    foreach {net polarity} $family {
        set driver [[net_driver $net] getInst]
        set copy [regexp {^(BUF|INV)} [[$driver getMaster] getName]]
        if {!$copy || ![dict exists $family_nets [[[$driver findITerm A] getNet] getName]]} {
            lappend roots $net $polarity
        }
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} {
                continue
            }
            set output [[output_term [$term getInst]] getNet]
            if {$output ne "NULL" && [dict exists $family_nets [$output getName]]} {
                continue
            }
            lappend users $term $polarity
        }
    }
    if {[llength $roots] != 2 || [lindex $roots 1] != 1} {
        error "lane $lane: the SUB select has roots [lmap {net polarity} $roots {list [$net getName] $polarity}]"
    }
    set root [lindex $roots 0]
    puts $record "  SUB select [$root getName] from [[[[net_driver $root] getInst] getMaster] getName], [expr {[llength $family] / 2}] nets, [expr {[llength $users] / 2}] users"

    # The forced select comes from one gate amid the compare's and the
    # select's pins. Each net of
    # the family then gets a driver of its own beside its users, of the
    # polarity that they take, as the base's buffering had it.
    set gate_point [centre_of [concat [list $below $root] [lsort -unique [lmap {term polarity} $users {$term getNet}]]]]
    if {$below_polarity == 0} {
        # forced_n = ~(root & (~sub_floor | ~below))
        set source [new_net sub_floor_${lane}_select_n]
        set source_polarity 0
        wire_spare [take_spare oai21 $gate_point "lane $lane, SUB select forced, inverted"] \
            [list A1 $floor_n A2 $below B $root Y $source]
    } else {
        # forced = ~(sub_floor & below | ~root)
        set root_n "NULL"
        foreach {net polarity} $family {
            set driver [[net_driver $net] getInst]
            if {$polarity == 0 && [string match INV* [[$driver getMaster] getName]] &&
                [[$driver findITerm A] getNet] eq $root} {
                set root_n $net
            }
        }
        if {$root_n eq "NULL"} {
            set root_n [new_net sub_floor_${lane}_decode_n]
            wire_spare [take_spare inv_small $gate_point "lane $lane, SUB decode inverted"] [list A $root Y $root_n]
        }
        set source [new_net sub_floor_${lane}_select]
        set source_polarity 1
        wire_spare [take_spare aoi22 $gate_point "lane $lane, SUB select forced"] \
            [list A1 $floor A2 $below B1 $root_n B2 $root_n Y $source]
    }

    set groups [dict create]
    foreach {term polarity} $users {
        dict lappend groups [[$term getNet] getName] [list $term $polarity]
    }
    set index 0
    foreach name [lsort [dict keys $groups]] {
        set group_users [dict get $groups $name]
        set polarity [lindex $group_users 0 1]
        set count [llength $group_users]
        set point [centre_of [list [[lindex $group_users 0 0] getNet]]]
        set size [expr {$count > 8 ? "large" : "small"}]
        set kind [expr {$polarity == $source_polarity ? "buf" : "inv"}]
        set driven [new_net sub_floor_${lane}_select_$index]
        wire_spare [take_spare ${kind}_$size $point "lane $lane, $count users of $name"] [list A $source Y $driven]
        foreach item $group_users {
            set term [lindex $item 0]
            attach [$term getInst] [[$term getMTerm] getName] $driven
        }
        lappend ::forced_nets $driven
        incr index
    }
}

# ----------------------------------------------------------------------------
# Scan chain
# ----------------------------------------------------------------------------

# The flop goes into the shortest core chain, at the link nearest to it:
# the link's net now ends at the flop's scan input, and its inverter,
# sub_floor, drives the next flop's scan input, so the chain keeps its
# polarity.
puts $record "Scan"
set chains_file [open $::env(FLOW_CHAINS)]
set chains [json_chains [read $chains_file]]
close $chains_file

set floor_box [location $floor_flop]
set shortest 1000000
foreach {bit chain} $chains {
    if {[dict get $chain clock] eq "core_clk"} {
        set shortest [expr {min($shortest, [dict get $chain length])}]
    }
}
set best {}
set best_distance 1e30
foreach {bit chain} $chains {
    if {[dict get $chain clock] ne "core_clk" || [dict get $chain length] != $shortest} {
        continue
    }
    set flops [dict get $chain flops]
    for {set index 0} {$index < [llength $flops] - 1} {incr index} {
        set before [$block findInst [lindex $flops $index]]
        set after  [$block findInst [lindex $flops [expr {$index + 1}]]]
        lassign [location $before] x0 y0
        lassign [location $after] x1 y1
        lassign $floor_box x y
        set distance [expr {abs(($x0 + $x1) / 2 - $x) + abs(($y0 + $y1) / 2 - $y)}]
        if {$distance < $best_distance} {
            set best [list $bit $index $before $after]
            set best_distance $distance
        }
    }
}
lassign $best chain_bit chain_index link_before link_after
set link [[$link_after findITerm SI] getNet]
attach $floor_flop SI $link
attach $link_after SI $floor
puts $record [format "  chain %s (%d flops), between %s and %s, link %s" $chain_bit $shortest \
    [$link_before getName] [$link_after getName] [$link getName]]

# The chain report that the scan simulations of the revision read
set chain [dict get $chains $chain_bit]
dict set chain flops [linsert [dict get $chain flops] [expr {$chain_index + 1}] [$floor_flop getName]]
dict set chain length [expr {[dict get $chain length] + 1}]
dict set chain link_inverters [expr {[dict exists $chain link_inverters] ? [dict get $chain link_inverters] + 1 : 1}]
dict set chains $chain_bit $chain
write_chains $chains $build/scan/chains.json

# ----------------------------------------------------------------------------
# Check by case analysis
# ----------------------------------------------------------------------------

# Before routing: a floored SUB gives zero in both lanes, an unfloored one
# v - x, and the next state of SUB_FLOOR follows a FOLD write.
set failures 0
foreach {lane old operand op} $lanes {
    set result [register_bits u_pipe.u_lane_$lane.simple_q 32]
    foreach {old_word operand_word floor_bit expected} {
        5 9 1 0
        5 9 0 4294967292
        9 5 1 4
        7 7 1 0
        0 4294967295 1 0
        4294967295 0 1 4294967295
    } {
        set assignments [concat [word_assignments $old $old_word] [word_assignments $operand $operand_word] \
            [word_assignments $op 6] [list $floor_flop $floor_bit]]
        hold_registers $assignments
        set value 0
        foreach flop $result bit [lsearch -all $result *] {
            if {[net_value [[$flop findITerm D] getNet]] eq "1"} {
                set value [expr {$value | (1 << $bit)}]
            }
        }
        release_registers $assignments
        if {$value != $expected} {
            puts $record "  CHECK FAILED lane $lane: v $old_word x $operand_word SUB_FLOOR $floor_bit gives $value, not $expected"
            incr failures
        }
    }
}
if {$failures > 0} {
    close $record
    error "$failures case-analysis checks of the patch failed"
}
puts $record "Case analysis: 12 SUB results of both lanes as specified"

# ----------------------------------------------------------------------------
# Route the changed nets
# ----------------------------------------------------------------------------

# Wires of every net whose pins changed are lifted; the router then routes
# them, and only them unless a neighbour must give way.
puts $record "Nets routed again: [dict size $touched]"
foreach name [lsort [dict keys $touched]] {
    set net [dict get $touched $name]
    puts $record "  $name"
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
close $record
global_route -end_incremental -congestion_report_file $build/reports/eco_congestion.rpt

# The bank pins keep their own M4 tracks, as in the base's routing.
set tech [ord::get_db_tech]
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
detailed_route -output_drc $build/reports/eco_drc.rpt -verbose 1
foreach obstruction $via_keep {
    odb::dbObstruction_destroy $obstruction
}
global_connect

# ----------------------------------------------------------------------------
# Layout and timing
# ----------------------------------------------------------------------------

file mkdir [file dirname $::env(FLOW_OUTPUT)]
write_verilog [file rootname $::env(FLOW_OUTPUT)].v
write_db $::env(FLOW_OUTPUT)
write_def [file rootname $::env(FLOW_OUTPUT)].def

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
report_worst_slack -max > $build/reports/eco_wns.rpt
report_worst_slack -min >> $build/reports/eco_wns.rpt
set forced_pins {}
foreach net $::forced_nets {
    lappend forced_pins [sta::db_to_sta_pin [net_driver $net]]
}
report_checks -through $forced_pins -path_delay max -group_path_count 2 > $build/reports/eco_lanes.rpt
report_checks -to [sta::db_to_sta_pin [$floor_flop findITerm D]] -path_delay max > $build/reports/eco_register.rpt
report_checks -to [sta::db_to_sta_pin [$floor_flop findITerm SI]] -path_delay min >> $build/reports/eco_register.rpt
report_checks -to [sta::db_to_sta_pin [$link_after findITerm SI]] -path_delay min >> $build/reports/eco_register.rpt
