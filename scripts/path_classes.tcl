# ============================================================================
# path_classes.tcl  --  worst path of each endpoint below a slack margin
# ============================================================================

# sta -exit scripts/path_classes.tcl, with the inputs in CLASS_* variables set
# by scripts/path_classes.py. For every endpoint whose worst setup (or hold)
# slack lies below the margin, one tab-separated row gives its worst path and
# what that path is made of: logic cells, repeaters, wire, and the clock
# arrival at both ends. The rows go to CLASS_RESULT, which ends with "done".

proc need {name} {
    if {![info exists ::env($name)]} { error "CLASS: $name is not set" }
    return $::env($name)
}

proc need_file {path} {
    if {![file readable $path]} { error "CLASS: missing file $path" }
    return $path
}

set top       [need CLASS_TOP]
set mode      [need CLASS_MODE]
set corner    [need CLASS_CORNER]
set sdc       [need_file [need CLASS_SDC]]
set macro     [need CLASS_MACRO]
set side      [need CLASS_SIDE]
set margin    [need CLASS_MARGIN_NS]
set limit     [need CLASS_LIMIT]
set result    [open [need CLASS_RESULT] w]

proc emit {args} { puts $::result [join $args \t] }

foreach library [need CLASS_LIBS] { read_liberty [need_file $library] }
foreach netlist [need CLASS_NETLISTS] { read_verilog [need_file $netlist] }
if {![link_design $top]} { error "CLASS: $top does not link" }

# CLASS_SPEFS: pairs of instance path (- for the top itself) and SPEF file.
proc read_parasitics {} {
    foreach {path spef} [need CLASS_SPEFS] {
        if {$path eq "-"} {
            read_spef [need_file $spef]
        } else {
            read_spef -path $path [need_file $spef]
        }
    }
}
read_parasitics

set ::clock_tree_built 1
set SIGNOFF_MODE   $mode
set SIGNOFF_CORNER $corner
cd [need CLASS_ROOT]
source $sdc

# A flat top sees each unit as cells, so the unit's own register-file derate
# and, in bist, its held BIST sequencer are applied here, as flat timing does.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$macro]
if {$mode eq "bist" && [need CLASS_HOLD_BIST] eq "1"} {
    set held [get_pins -quiet -hierarchical "u_bist.active\$*/QN"]
    if {[llength $held] == 0} { error "CLASS: no BIST active register" }
    set_case_analysis 0 $held
}
foreach clock [all_clocks] { set_propagated_clock $clock }
sta::set_analysis_type_cmd on_chip_variation
read_parasitics

set_cmd_units -time ns
set delay [expr {$side eq "setup" ? "max" : "min"}]

# The worst path through the pins of CLASS_THROUGH, if given, in full.
if {[info exists ::env(CLASS_THROUGH)] && $::env(CLASS_THROUGH) ne ""} {
    set through [get_pins -quiet $::env(CLASS_THROUGH)]
    if {[llength $through] == 0} { error "CLASS: no pin matches $::env(CLASS_THROUGH)" }
    report_checks -path_delay $delay -through $through -format full_clock_expanded -digits 4 \
        > [need CLASS_THROUGH_REPORT]
}

emit worst [sta::format_time [sta::worst_slack_cmd $delay] 6]
emit tns   [sta::format_time [sta::total_negative_slack_cmd $delay] 6]

# The clock arrival at a path's register or register file: at its launching
# instance late for setup and early for hold, at its capturing instance the
# other way round. A port has none.
proc clock_arrival {pin property} {
    if {[is_port $pin]} { return "" }
    set instance [get_cells -of_objects $pin]
    foreach candidate [get_pins -of_objects $instance] {
        if {[get_property $candidate is_clock]} {
            return [get_property $candidate $property]
        }
    }
    return ""
}
# A port's name holds no hierarchy separator, a pin's always does.
proc is_port {object} { expr {[string first / [get_full_name $object]] < 0} }

# The clock (or clocks) at the same clock pin, or - for a port.
proc clock_name {pin} {
    if {[is_port $pin]} { return "-" }
    set instance [get_cells -of_objects $pin]
    foreach candidate [get_pins -of_objects $instance] {
        if {[get_property $candidate is_clock]} {
            return [join [lsort [lmap clock [get_property $candidate clocks] { get_name $clock }]] ,]
        }
    }
    return "-"
}
set launch_property  [expr {$side eq "setup" ? "arrival_max_rise" : "arrival_min_rise"}]
set capture_property [expr {$side eq "setup" ? "arrival_min_rise" : "arrival_max_rise"}]

set ends [find_timing_paths -path_delay $delay -slack_max $margin -group_path_count $limit \
              -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack]
emit count [llength $ends]

# A query of a pin's arrival can free the listed paths, so every path is read
# first and the clock pins are asked afterwards.
set rows {}
foreach end $ends {
    set endpoint [get_full_name [get_property $end endpoint]]
    set slack [get_property $end slack]
    set steps {}
    foreach point [get_property $end points] {
        lappend steps [list [get_full_name [get_property $point pin]] [get_property $point arrival]]
    }
    lappend rows [list $endpoint $slack $steps]
}

proc pin_object {name} {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} { set pin [get_ports -quiet $name] }
    if {$pin eq ""} { error "CLASS: no pin or port $name" }
    return $pin
}

foreach row $rows {
    lassign $row endpoint_name slack steps
    set endpoint [pin_object $endpoint_name]
    lassign [lindex $steps 0] start_name start_arrival
    set start_pin [pin_object $start_name]
    set end_arrival [lindex $steps end 1]
    set logic 0.0
    set repeat 0.0
    set wire 0.0
    set cells 0
    set repeaters 0
    set slvt 0
    set previous ""
    set previous_arrival $start_arrival
    foreach step_row [lrange $steps 1 end] {
        lassign $step_row name arrival
        set pin [pin_object $name]
        set step [expr {$arrival - $previous_arrival}]
        set instance [expr {[is_port $pin] ? "" : [get_full_name [get_cells -of_objects $pin]]}]
        if {$instance ne "" && $instance eq $previous && [get_property $pin direction] eq "output"} {
            set master [get_property [get_cells $instance] ref_name]
            if {[regexp {^(BUF|INV|HB)} $master]} {
                set repeat [expr {$repeat + $step}]
                incr repeaters
            } else {
                set logic [expr {$logic + $step}]
                incr cells
            }
            if {[string match *_SL $master]} { incr slvt }
        } else {
            set wire [expr {$wire + $step}]
        }
        set previous $instance
        set previous_arrival $arrival
    }
    emit path $endpoint_name $start_name $slack [clock_name $start_pin] [clock_name $endpoint] \
        [clock_arrival $start_pin $launch_property] $start_arrival $end_arrival \
        [clock_arrival $endpoint $capture_property] \
        [format %.6f $logic] [format %.6f $repeat] [format %.6f $wire] $cells $repeaters $slvt
}
emit done
close $result
