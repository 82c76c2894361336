# ============================================================================
# stitch.tcl  --  scan chains by clock domain and location
# ============================================================================

# Needs $scan_chains (clock port, then its chains' scan_in/scan_out bits),
# $scan_port_edge and placed cells. Writes $build/scan/chains.json.

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# Port that clocks a pin, through clock gates, buffers and inverters.
proc clock_root {pin} {
    set net [$pin getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach port [$net getBTerms] {
            if {[$port getIoType] eq "INPUT"} {
                return [$port getName]
            }
        }
        set driver "NULL"
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver $term
            }
        }
        if {$driver eq "NULL"} {
            return ""
        }
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# The flop that drives a net, through buffers and inverters, or NULL.
proc driving_flop {net} {
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
        set driver "NULL"
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver [$term getInst]
            }
        }
        if {$driver eq "NULL"} {
            return "NULL"
        }
        set master [[$driver getMaster] getName]
        if {[regexp {^(SDF|DFF)} $master]} {
            return $driver
        }
        if {![regexp {^(BUF|INV)} $master]} {
            return "NULL"
        }
        set net [[$driver findITerm A] getNet]
    }
    return "NULL"
}

# ----------------------------------------------------------------------------
# Scan flops by domain
# ----------------------------------------------------------------------------

# Spare flops (spare_*) have their clock pins tied and stay out of every
# chain; they are counted apart.
set domain [dict create]
set spare_flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [string match spare_* [$inst getName]]} {
        incr spare_flops
        continue
    }
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set root [clock_root [$inst findITerm CLK]]
        dict lappend domain $root $inst
        set flop_domain($inst) $root
    }
}
foreach {clock bits} $scan_chains {
    if {![dict exists $domain $clock]} {
        error "no scan flops on $clock"
    }
}
foreach root [dict keys $domain] {
    if {![dict exists $scan_chains $root]} {
        error "[llength [dict get $domain $root]] scan flops on '$root', which has no chain"
    }
}

# A synchronizer's first stage takes its data straight from another domain.
proc first_stage {inst} {
    global flop_domain
    set source [driving_flop [[$inst findITerm D] getNet]]
    if {$source eq "NULL"} {
        return 0
    }
    if {![info exists flop_domain($source)]} {
        return 1
    }
    return [expr {$flop_domain($source) ne $flop_domain($inst)}]
}

# ----------------------------------------------------------------------------
# Order by location
# ----------------------------------------------------------------------------

# A domain's flops are cut into bands of equal count along the edge that
# holds the scan ports ($scan_port_edge, west or south), one band a chain.
# Each band runs away from that edge along one half and back along the
# other, in columns taken alternately one way and the other, so that a chain
# starts and ends near its ports.
proc coordinates {inst} {
    global scan_port_edge
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$scan_port_edge eq "west"} {
        return [list $x [expr {-$y}]]
    }
    return [list $y $x]
}

proc snake {insts column direction} {
    set keyed {}
    foreach inst $insts {
        lassign [coordinates $inst] along across
        set index [expr {$along / $column}]
        set key_across [expr {($index % 2 == 0) ? $across : -$across}]
        lappend keyed [list [expr {$direction * $index}] $key_across $inst]
    }
    return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

set column [expr {int(5.0 * $dbu)}]
set chains {}
foreach {clock bits} $scan_chains {
    set flops [lmap item [lsort -integer -index 1 \
        [lmap inst [dict get $domain $clock] {list $inst [lindex [coordinates $inst] 1]}]] {lindex $item 0}]
    set count [llength $flops]
    set parts [llength $bits]
    for {set part 0} {$part < $parts} {incr part} {
        set band [lrange $flops [expr {$part * $count / $parts}] [expr {($part + 1) * $count / $parts - 1}]]
        set half [expr {[llength $band] / 2}]
        set order [concat [snake [lrange $band 0 [expr {$half - 1}]] $column 1] \
                          [snake [lrange $band $half end] $column -1]]

        # No chain may end on a synchronizer's first stage.
        for {set last [expr {[llength $order] - 1}]} {$last >= 0} {incr last -1} {
            if {![first_stage [lindex $order $last]]} {
                break
            }
        }
        if {$last < 0} {
            error "chain on $clock holds only synchronizer first stages"
        }
        set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]
        lappend chains $clock [lindex $bits $part] $order
    }
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

# SDFH has only QN, so each flop inverts the chain. A chain of odd length ends
# in an inverter at its scan_out, so that every chain shifts its input bit
# through unchanged.
proc find_port {name} {
    set block [ord::get_db_block]
    set port [$block findBTerm $name]
    if {$port eq "NULL"} {
        error "no port $name"
    }
    return $port
}

proc own_net {port} {
    set block [ord::get_db_block]
    set net [$port getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 1} {
        return $net
    }
    $port disconnect
    set net [odb::dbNet_create $block "[$port getName]_scan"]
    $port connect $net
    return $net
}

# Removes a cell, and those before it, that no longer drives anything.
proc sweep {net} {
    if {$net eq "NULL"} {
        return
    }
    if {[llength [$net getBTerms]] > 0} {
        return
    }
    set loads 0
    set driver "NULL"
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            set driver [$term getInst]
        } else {
            incr loads
        }
    }
    if {$loads > 0 || $driver eq "NULL"} {
        return
    }
    set inputs {}
    foreach term [$driver getITerms] {
        if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
            lappend inputs [$term getNet]
        }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    foreach input $inputs {
        sweep $input
    }
}

set inverter [$db findMaster INVx2_ASAP7_75t_L]
set buffer   [$db findMaster BUFx2_ASAP7_75t_L]
file mkdir $build/scan
set report [open $build/scan/chains.json w]
puts $report "{"
set first_chain 1
foreach {clock bit order} $chains {
    set in_port  [find_port "scan_in\[$bit\]"]
    set out_port [find_port "scan_out\[$bit\]"]

    set previous [own_net $in_port]
    foreach inst $order {
        set scan_in [$inst findITerm SI]
        $scan_in disconnect
        $scan_in connect $previous
        set output [[$inst findITerm QN] getNet]
        if {$output eq "NULL"} {
            set output [odb::dbNet_create $block "[$inst getName]_qn"]
            [$inst findITerm QN] connect $output
        }
        set previous $output
    }

    set old_net [$out_port getNet]
    set length  [llength $order]
    set driver  [expr {$length % 2 ? $inverter : $buffer}]
    set cell    [odb::dbInst_create $block $driver "scan_out_${bit}_driver"]
    set out_net [own_net $out_port]
    [$cell findITerm A] connect $previous
    [$cell findITerm Y] connect $out_net
    set box [[lindex $order end] getBBox]
    $cell setLocation [$box xMin] [$box yMin]
    $cell setPlacementStatus PLACED
    if {$old_net ne $out_net} {
        sweep $old_net
    }

    puts "scan chain $bit on $clock: $length flops, [expr {$length % 2 ? {inverter} : {buffer}}] at scan_out"
    if {!$first_chain} {
        puts $report ","
    }
    set first_chain 0
    puts -nonewline $report "  \"$bit\": {\"clock\": \"$clock\", \"length\": $length, \"inverting_end\": [expr {$length % 2}], \"last_is_first_stage\": [first_stage [lindex $order end]], \"flops\": \["
    puts -nonewline $report [join [lmap inst $order {format {"%s"} [string map {\\ \\\\ \" \\\"} [$inst getName]]}] ", "]
    puts -nonewline $report "\]}"
}
puts $report "\n}"
close $report

set open_scan 0
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        continue
    }
    if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
        incr open_scan
    }
}
puts "scan: $spare_flops spare flops outside the chains"
if {$open_scan > 0} {
    error "$open_scan scan flops left outside every chain"
}
