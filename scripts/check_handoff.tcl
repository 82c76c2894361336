# ============================================================================
# check_handoff.tcl  --  timer runs of the hand-off checks
# ============================================================================

# sta -exit scripts/check_handoff.tcl, with the inputs in HANDOFF_* variables
# set by scripts/check_handoff.py. Results go to HANDOFF_RESULT as
# tab-separated rows.

proc need {name} {
    if {![info exists ::env($name)]} { error "HANDOFF: $name is not set" }
    return $::env($name)
}

proc need_file {path} {
    if {![file readable $path]} { error "HANDOFF: missing file $path" }
    return $path
}

set job    [need HANDOFF_JOB]
set top    [need HANDOFF_TOP]
set sdc    [need_file [need HANDOFF_SDC]]
set result [open [need HANDOFF_RESULT] w]

proc emit {args} { puts $::result [join $args \t] }

# ----------------------------------------------------------------------------
# Libraries and netlists
# ----------------------------------------------------------------------------

foreach library [need HANDOFF_LIBS] { read_liberty [need_file $library] }
foreach netlist [need HANDOFF_NETLISTS] { read_verilog [need_file $netlist] }
if {![link_design $top]} { error "HANDOFF: $top does not link" }

set unbound 0
foreach instance [get_cells -hierarchical *] {
    if {![get_property $instance is_hierarchical] && [get_property $instance liberty_cell] in {"" NULL}} {
        set master [get_property $instance ref_name]
        if {![regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
            incr unbound
            puts "no timing view: [get_full_name $instance] ($master)"
        }
    }
}
if {$unbound} { error "HANDOFF: $unbound cells have no timing view" }

# ----------------------------------------------------------------------------
# Constraints check
# ----------------------------------------------------------------------------

# Every port must be timed: an input by an input delay, by a delay bound
# from it or by case analysis, and an output by an output delay. The timer
# lists an endpoint that only a delay bound reaches as unconstrained, so
# such an endpoint is given with its slack to the bound instead.
if {$job eq "constraints"} {
    source $sdc
    emit ports [llength [all_inputs]] [llength [all_outputs]] [llength [all_clocks]]

    sta::redirect_string_begin
    check_setup -verbose -no_input_delay -no_output_delay -unconstrained_endpoints -no_clock \
        -multiple_clock -loops -generated_clocks
    set report [sta::redirect_string_end]

    set kind ""
    foreach line [split $report \n] {
        if {[string trim $line] eq ""} continue
        if {[regexp {^Warning: There (?:is|are) (\d+) (.*)\.$} $line -> count kind]} {
            emit finding $kind $count
        } elseif {$kind ne "" && [regexp {^\s+(\S+)$} $line -> name]} {
            set bound ""
            set path ""
            if {$kind eq "input ports missing set_input_delay"} {
                set path [lindex [find_timing_paths -from [get_ports $name] -path_delay max] 0]
            } elseif {$kind eq "unconstrained endpoints"} {
                set pin [get_pins -quiet $name]
                if {$pin eq ""} { set pin [get_ports -quiet $name] }
                if {$pin ne ""} { set path [lindex [find_timing_paths -to $pin -path_delay max] 0] }
            }
            if {$path ne "" && [$path is_path_delay]} { set bound [sta::time_sta_ui [$path slack]] }
            emit item $kind $name $bound
        } else {
            error "HANDOFF: unread line of check_setup: $line"
        }
    }
    emit done
    close $result
    exit
}

if {$job ne "ports"} { error "HANDOFF: unknown job $job" }

set block [need HANDOFF_BLOCK]
set blocks [get_cells -hierarchical -filter "ref_name == $block"]
if {[llength $blocks] != [need HANDOFF_BLOCK_COUNT]} {
    error "HANDOFF: [llength $blocks] instances of $block, [need HANDOFF_BLOCK_COUNT] expected"
}

# ----------------------------------------------------------------------------
# Conditions of the timing view
# ----------------------------------------------------------------------------

# The view is written with the mode's clocks, case analysis and false paths,
# and without port delays, drivers, loads or uncertainty. Those commands are
# skipped while the constraints are read. The view times the reset pins'
# recovery against the clock instead of their delay bound, so the bounds are
# skipped too. The derates are kept aside for the input checks.
set skipped {set_input_delay set_output_delay set_driving_cell set_load set_clock_uncertainty
             set_input_transition set_max_delay set_timing_derate}
set derates {}
foreach command $skipped {
    rename $command handoff_$command
    proc $command {args} {}
}
proc set_timing_derate {args} { lappend ::derates $args }
source $sdc
foreach command $skipped {
    rename $command ""
    rename handoff_$command $command
}

# A block's views are written with its test controls free, so that one view
# serves every mode at the top; they are freed here as well.
foreach name [need HANDOFF_FREE] { unset_case_analysis [get_ports $name] }

# Output arrivals are read as they stand, so every launch edge must be at 0.
foreach clock [all_clocks] {
    if {[lindex [$clock waveform] 0] != 0} { error "HANDOFF: [get_name $clock] does not rise at 0" }
    set_propagated_clock $clock
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1

set_input_transition [need HANDOFF_SLEW] [all_inputs]
set_load [need HANDOFF_LOAD] [all_outputs]

# Each port is timed against the clock that its view arcs name, with no
# budget, so the arrivals count from that clock's edge at its port.
set inputs  {}
set outputs {}
set channel [open [need_file [need HANDOFF_PORTS]]]
foreach line [split [read $channel] \n] {
    if {$line eq ""} continue
    set direction [lindex $line 0]
    set name [lindex $line 1]
    set add {}
    foreach clock [lrange $line 2 end] {
        if {$direction eq "input"} {
            set_input_delay 0 -clock $clock {*}$add [get_ports $name]
            lappend inputs [list $name $clock]
        } else {
            set_output_delay 0 -clock $clock {*}$add [get_ports $name]
            lappend outputs [list $name $clock]
        }
        set add -add_delay
    }
    if {[llength [lrange $line 2 end]] > 1} { set several($name) 1 }
}
close $channel

# A port without arcs in the view must have no timed path either, so it is
# given a delay too and its paths are counted.
set listed [lmap entry [concat $inputs $outputs] { lindex $entry 0 }]
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend listed [get_full_name $source] }
}
set unlisted {}
set first_clock [get_name [lindex [all_clocks] 0]]
foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {$name in $listed} continue
    if {[get_property $port direction] eq "input"} {
        set_input_delay 0 -clock $first_clock $port
    } else {
        set_output_delay 0 -clock $first_clock $port
    }
    lappend unlisted $name
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# Loads are timed only if they are set before the parasitics are read.
# Without parasitics of its own a unit is timed by its view.
read_spef [need_file [need HANDOFF_TOP_SPEF]]
set block_spef [need HANDOFF_BLOCK_SPEF]
if {$block_spef ne ""} {
    foreach instance $blocks { read_spef -path [get_full_name $instance] [need_file $block_spef] }
}

foreach name $unlisted {
    set port [get_ports $name]
    if {[get_property $port direction] eq "input"} {
        set ends [find_timing_paths -from $port -path_delay min_max]
    } else {
        set ends [find_timing_paths -to $port -path_delay min_max]
    }
    emit unlisted $name [llength $ends]
}

# ----------------------------------------------------------------------------
# Clock to output
# ----------------------------------------------------------------------------

# The view's output arcs carry no derate.
foreach entry $outputs {
    lassign $entry name clock
    foreach edge {rise fall} {
        foreach {side kind} {max late min early} {
            set end [lindex [find_timing_paths -${edge}_to [get_ports $name] -path_delay $side] 0]
            set value ""
            if {$end ne "" && [$end is_output_delay]} {
                set start [get_property $end startpoint]
                if {[get_property $start is_port]} { error "HANDOFF: $name is reached from port [get_full_name $start]" }
                set value [sta::time_sta_ui [$end data_arrival_time]]
            }
            emit arc $name $clock $kind $edge $value
        }
    }
}

# ----------------------------------------------------------------------------
# Input setup and hold
# ----------------------------------------------------------------------------

# The view's input checks carry the mode's derates. The setup figure is the
# latest data arrival less the capture clock's latency plus the register's
# setup time, over every register that the port reaches, and the hold figure
# is the latency less the earliest arrival plus the hold time.
foreach derate $derates { set_timing_derate {*}$derate }

proc margin {end side} {
    set data    [$end data_arrival_time]
    set latency [$end target_clk_delay]
    set check   [$end margin]
    if {$side eq "max"} {
        return [expr {$data - $latency + $check}]
    }
    return [expr {$latency - $data + $check}]
}

foreach entry $inputs {
    lassign $entry name clock
    # A port of several clocks is timed against one of them at a time.
    if {[info exists several($name)]} {
        unset_input_delay [get_ports $name]
        set_input_delay 0 -clock $clock [get_ports $name]
    }
    foreach edge {rise fall} {
        foreach {side kind} {max setup min hold} {
            set ends [find_timing_paths -${edge}_from [get_ports $name] -path_delay $side \
                          -group_path_count 100000 -endpoint_path_count 1]
            set worst ""
            foreach end $ends {
                if {![$end is_check] || [get_name [$end target_clk]] ne $clock} continue
                set value [margin $end $side]
                if {$worst eq "" || $value > $worst} { set worst $value }
            }
            if {$worst ne ""} { set worst [sta::time_sta_ui $worst] }
            emit arc $name $clock $kind $edge $worst
        }
    }
}
emit done
close $result
