# ============================================================================
# setup.tcl  --  libraries, layers and shared procedures
# ============================================================================

set_thread_count $::env(FLOW_THREADS)

set platform $::env(FLOW_HOME)/platforms/asap7
set design   $::env(FLOW_DESIGN)
set build    $::env(FLOW_BUILD)
file mkdir $build/reports

# technology and cells
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeregfile_128x64.lef

# the run's corner, LVT first, the macro's zero-power copy last. Stages that
# repair hold get the fast corner beside the slow one.
if {[info exists ::env(FLOW_FAST_LIBS)]} {
    define_corners slow fast
    foreach lib $::env(FLOW_CELL_LIBS) {
        read_liberty -corner slow $lib
    }
    read_liberty -corner slow $::env(FLOW_MACRO_LIB)
    foreach lib $::env(FLOW_FAST_LIBS) {
        read_liberty -corner fast $lib
    }
    read_liberty -corner fast $::env(FLOW_MACRO_LIB)
} else {
    foreach lib $::env(FLOW_CELL_LIBS) {
        read_liberty $lib
    }
    read_liberty $::env(FLOW_MACRO_LIB)
}

# ----------------------------------------------------------------------------
# Shared procedures
# ----------------------------------------------------------------------------

# Reads the stage's input: a netlist at the first stage, else a database.
proc load_stage {} {
    global design
    set input $::env(FLOW_INPUT)
    if {[file extension $input] eq ".v"} {
        read_verilog $input
        link_design $design
    } else {
        read_db $input
    }
}

# Reads the constraints and notes each object query that found nothing, so
# that a constraint matching no object can fail a check.
proc read_constraints {sdc} {
    global build
    set ::unmatched_queries {}
    foreach command {get_ports get_pins get_cells get_nets get_clocks} {
        rename ::sta::$command ::sta::unwatched_$command
        proc ::sta::$command {args} [format {
            set found [::sta::unwatched_%1$s {*}$args]
            if {[llength $found] == 0 && [lsearch -exact $args -quiet] < 0} {
                lappend ::unmatched_queries "%1$s $args"
            }
            return $found
        } $command]
        catch {rename ::$command {}}
        interp alias {} ::$command {} ::sta::$command
    }
    read_sdc $sdc
    foreach command {get_ports get_pins get_cells get_nets get_clocks} {
        rename ::$command {}
        rename ::sta::$command {}
        rename ::sta::unwatched_$command ::sta::$command
        interp alias {} ::$command {} ::sta::$command
    }
    set report [open $build/reports/sdc_unmatched.txt w]
    foreach query $::unmatched_queries {
        puts $report $query
    }
    close $report
}

# The functional constraints hold the test controls at 0. Layout frees them,
# so that the scan shift paths are timed and get their hold repair too. The
# controls change only between shift and capture, under the 10 ns shift
# clock, so their paths get ten core cycles. Like every port, they count
# from the registers' mean clock arrival once the tree stands, or hold
# repair would pad the whole enable tree by the clock's latency.
proc free_test_controls {} {
    set controls [get_ports {scan_en test_mode}]
    unset_case_analysis $controls
    set budget [expr {0.4 * [get_property [get_clocks core_clk] period]}]
    set outside [at_mean_arrival core_clk]
    set_input_delay {*}$outside -max $budget $controls
    set_input_delay {*}$outside -min 0 $controls
    set_multicycle_path -setup 10 -from $controls
    set_multicycle_path -hold 9 -from $controls
}

# Writes the database and a DEF copy of it.
proc save_stage {output} {
    write_db $output
    write_def [file rootname $output].def
}

# Wire values, and the layers that routing may use once tracks exist.
proc set_layout_rc {top_layer} {
    global platform
    source $platform/setRC.tcl
    if {[llength [[ord::get_db_block] getTrackGrids]] > 0} {
        set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
    }
}
