# ============================================================================
# sub_floor_trace.tcl  --  registers and nets of the revision by query
# ============================================================================

# The unit's netlist is flat and its gates and nets are anonymous, so every
# net that the revision joins is found from named registers: by walking the
# fan-in of a register's D pin, and by the value that a net takes when the
# registers feeding it are held at chosen values by case analysis.

# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------

# The flop of an RTL register bit: u_pipe.stage5_old[3] is the instance
# u_pipe.stage5_old[3]$_DFF_P_ (or another $_ suffix that synthesis gives).
proc register_flop {name} {
    set block [ord::get_db_block]
    set found {}
    foreach inst [$block getInsts] {
        set inst_name [$inst getName]
        set base [string map {\\ {}} [lindex [split $inst_name \$] 0]]
        if {$base eq $name && [string match SDFH* [[$inst getMaster] getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "register $name: [llength $found] flops found"
    }
    return [lindex $found 0]
}

proc register_bits {name width} {
    set flops {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend flops [register_flop "$name\[$bit\]"]
    }
    return $flops
}

# The net on a flop's only output, QN, which carries the register inverted.
proc inverted_output {flop} {
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
        error "[$flop getName] drives nothing"
    }
    return $net
}

# ----------------------------------------------------------------------------
# Fan-in
# ----------------------------------------------------------------------------

proc net_driver {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return $term
        }
    }
    return "NULL"
}

proc is_flop {inst} {
    return [regexp {^(SDF|DFF|ICG)} [[$inst getMaster] getName]]
}

# Nets in the combinational fan-in of the given input pins, up to flops,
# macros and ports.
proc fan_in_nets {pins} {
    set seen [dict create]
    set queue {}
    foreach pin $pins {
        lappend queue [$pin getNet]
    }
    while {[llength $queue] > 0} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {$net eq "NULL" || [dict exists $seen [$net getId]]} {
            continue
        }
        dict set seen [$net getId] $net
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            continue
        }
        set inst [$driver getInst]
        if {[is_flop $inst] || [[$inst getMaster] isBlock]} {
            continue
        }
        foreach term [$inst getITerms] {
            if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
                lappend queue [$term getNet]
            }
        }
    }
    return [dict values $seen]
}

# ----------------------------------------------------------------------------
# Values by case analysis
# ----------------------------------------------------------------------------

# Holds each flop output at a value: a list of {iterm value}. QN pins take
# the inverse of the register value that the caller gives.
proc hold_registers {assignments} {
    foreach {flop value} $assignments {
        set pin [sta::db_to_sta_pin [$flop findITerm QN]]
        set_case_analysis [expr {1 - $value}] $pin
    }
}

proc release_registers {assignments} {
    foreach {flop value} $assignments {
        unset_case_analysis [sta::db_to_sta_pin [$flop findITerm QN]]
    }
}

proc net_value {net} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
        return X
    }
    return [sta::pin_sim_logic_value [sta::db_to_sta_pin $driver]]
}

# Nets of the candidates that equal (polarity 1) or invert (polarity 0) the
# expected value under every vector. A vector is {assignments expected}.
proc nets_of_function {candidates vectors} {
    set true_nets $candidates
    set inverted_nets $candidates
    foreach vector $vectors {
        lassign $vector assignments expected
        hold_registers $assignments
        set keep_true {}
        set keep_inverted {}
        foreach net $true_nets {
            if {[net_value $net] eq $expected} {
                lappend keep_true $net
            }
        }
        foreach net $inverted_nets {
            set value [net_value $net]
            if {$value ne "X" && $value ne $expected} {
                lappend keep_inverted $net
            }
        }
        release_registers $assignments
        set true_nets $keep_true
        set inverted_nets $keep_inverted
    }
    return [list $true_nets $inverted_nets]
}

# A repeatable stream of words for the vectors.
proc next_word {} {
    set ::trace_seed [expr {($::trace_seed * 1103515245 + 12345) % 2147483648}]
    set high [expr {$::trace_seed >> 8}]
    set ::trace_seed [expr {($::trace_seed * 1103515245 + 12345) % 2147483648}]
    return [expr {(($high << 16) ^ ($::trace_seed >> 4)) & 0xffffffff}]
}
set ::trace_seed 20261221

proc word_assignments {flops word} {
    set assignments {}
    foreach flop $flops bit [lsearch -all $flops *] {
        lappend assignments $flop [expr {($word >> $bit) & 1}]
    }
    return $assignments
}

# The latest arrival at a net's driver, at the corner loaded, in ps.
proc driver_arrival {net} {
    set pin [sta::db_to_sta_pin [net_driver $net]]
    set arrival 0.0
    foreach edge {rise fall} {
        set arrival [expr {max($arrival, [sta::Pin_arrival $pin $edge max])}]
    }
    return [expr {$arrival * 1e12}]
}

# ----------------------------------------------------------------------------
# The lane's compare
# ----------------------------------------------------------------------------

# old_below of a lane (old value below the operand), as the net that equals
# it, or else the one that inverts it, with the earliest arrival at the slow
# corner. Returns {net polarity}.
proc lane_old_below {old_flops operand_flops op_flops result_flops} {
    set sinks [lmap flop $result_flops {$flop findITerm D}]
    set candidates [fan_in_nets $sinks]

    # Random words, with equal, neighbouring and extreme pairs
    set vectors {}
    set pairs {{0 0} {0 1} {1 0} {4294967295 4294967295} {4294967295 0} {0 4294967295}}
    for {set index 0} {$index < 24} {incr index} {
        set old [next_word]
        set operand [next_word]
        if {$index % 3 == 1} {
            set operand [expr {($old + 1) & 0xffffffff}]
        } elseif {$index % 3 == 2} {
            set operand $old
        }
        lappend pairs [list $old $operand]
    }
    foreach pair $pairs {
        lassign $pair old operand
        set op [expr {[next_word] & 7}]
        lappend vectors [list $old $operand $op]
    }
    # Pairs that differ in one bit, every bit, so that a compare of part of
    # the word fails; and pairs under every op code, so that a net of the
    # compare gated by the op fails.
    for {set bit 0} {$bit < 32} {incr bit} {
        set old [next_word]
        lappend vectors [list $old [expr {$old ^ (1 << $bit)}] [expr {$bit & 7}]]
    }
    for {set index 0} {$index < 8} {incr index} {
        set old [next_word]
        set operand [next_word]
        for {set op 0} {$op < 8} {incr op} {
            lappend vectors [list $old $operand $op]
        }
    }
    set vectors [lmap vector $vectors {
        lassign $vector old operand op
        list [concat [word_assignments $old_flops $old] [word_assignments $operand_flops $operand] \
            [word_assignments $op_flops $op]] [expr {$old < $operand ? 1 : 0}]
    }]
    lassign [nets_of_function $candidates $vectors] true_nets inverted_nets

    set found {}
    foreach net $true_nets {
        lappend found [list $net 1]
    }
    foreach net $inverted_nets {
        lappend found [list $net 0]
    }
    if {[llength $found] == 0} {
        error "no net of the lane's compare found among [llength $candidates] nets"
    }
    set best {}
    set best_arrival 1e30
    foreach item $found {
        set arrival [driver_arrival [lindex $item 0]]
        if {$arrival < $best_arrival} {
            set best $item
            set best_arrival $arrival
        }
    }
    puts [format "old_below: %d of %d nets equal it, %d invert it; %s (polarity %d) taken, arrival %.1f ps" \
        [llength $true_nets] [llength $candidates] [llength $inverted_nets] \
        [[lindex $best 0] getName] [lindex $best 1] $best_arrival]
    return $best
}

# The SUB select of a lane: the nets in the fan-in of its simple_q pins
# whose value follows the op alone and is 1 (polarity 1) or 0 (polarity 0)
# for code 6 only. Returns {net polarity ...}.
proc lane_sub_select {old_flops operand_flops op_flops sinks} {
    set candidates [fan_in_nets $sinks]
    set tables [dict create]
    foreach word {{0x12345678 0x9abcdef0} {0xfedcba98 0x01234567} {0 0}} {
        lassign $word old_word operand_word
        for {set code 0} {$code < 8} {incr code} {
            set assignments [concat [word_assignments $old_flops $old_word] \
                [word_assignments $operand_flops $operand_word] [word_assignments $op_flops $code]]
            hold_registers $assignments
            foreach net $candidates {
                dict lappend tables [$net getId] [net_value $net]
            }
            release_registers $assignments
        }
    }
    set family {}
    foreach net $candidates {
        set values [dict get $tables [$net getId]]
        set first [lrange $values 0 7]
        if {$first ne [lrange $values 8 15] || $first ne [lrange $values 16 23]} {
            continue
        }
        if {[join $first {}] eq "00000010"} {
            lappend family $net 1
        } elseif {[join $first {}] eq "11111101"} {
            lappend family $net 0
        }
    }
    return $family
}

proc output_term {inst} {
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal]} {
            return $term
        }
    }
    return "NULL"
}

# ----------------------------------------------------------------------------
# Chain reports
# ----------------------------------------------------------------------------

# The stitcher's chains.json as a dict: bit -> {clock length inverting_end
# last_is_first_stage [link_inverters] flops}. Flop names hold escaped
# brackets. link_inverters counts inverters that an ECO put between flops.
proc json_chains {text} {
    set chains [dict create]
    set header {"(\d+)": \{"clock": "(\w+)", "length": (\d+), "inverting_end": (\d), "last_is_first_stage": (\d), (?:"link_inverters": (\d+), )?"flops": \[}
    foreach {match bit clock length inverting last links} [regexp -all -inline -indices $header $text] {
        set list_start [expr {[lindex $match 1] + 1}]
        set list_end [string first "\"\]\}" $text $list_start]
        set flops [string range $text $list_start $list_end]
        set names {}
        foreach item [regexp -all -inline {"((?:[^"\\]|\\.)*)"} $flops] {
            if {[string index $item 0] ne "\""} {
                lappend names [string map {\\\\ \\ \\\" \"} $item]
            }
        }
        set bit [string range $text {*}$bit]
        set length [string range $text {*}$length]
        if {[llength $names] != $length} {
            error "chain $bit lists [llength $names] flops for a length of $length"
        }
        set chain [dict create clock [string range $text {*}$clock] length $length \
            inverting_end [string range $text {*}$inverting] last_is_first_stage [string range $text {*}$last]]
        if {[lindex $links 0] >= 0} {
            dict set chain link_inverters [string range $text {*}$links]
        }
        dict set chain flops $names
        dict set chains $bit $chain
    }
    if {[dict size $chains] == 0} {
        error "no chain read"
    }
    return $chains
}

proc write_chains {chains path} {
    file mkdir [file dirname $path]
    set out [open $path w]
    puts $out "{"
    set lines {}
    foreach {bit chain} $chains {
        set flops [lmap name [dict get $chain flops] {format {"%s"} [string map {\\ \\\\ \" \\\"} $name]}]
        set links ""
        if {[dict exists $chain link_inverters]} {
            set links [format {"link_inverters": %d, } [dict get $chain link_inverters]]
        }
        lappend lines [format {  "%s": {"clock": "%s", "length": %d, "inverting_end": %d, "last_is_first_stage": %d, %s"flops": [%s]}} \
            $bit [dict get $chain clock] [dict get $chain length] [dict get $chain inverting_end] \
            [dict get $chain last_is_first_stage] $links [join $flops {, }]]
    }
    puts $out [join $lines ",\n"]
    puts $out "}"
    close $out
}
