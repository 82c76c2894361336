# ============================================================================
# flat_timing.tcl  --  one mode and corner of flat timing
# ============================================================================

# sta -exit scripts/flat_timing.tcl, with the inputs in FLAT_* variables set
# by scripts/flat_timing.py. Results go to FLAT_RESULT as tab-separated rows.

proc need {name} {
    if {![info exists ::env($name)]} { error "FLAT: $name is not set" }
    return $::env($name)
}

proc need_file {path} {
    if {![file readable $path]} { error "FLAT: missing file $path" }
    return $path
}

set mode         [need FLAT_MODE]
set corner       [need FLAT_CORNER]
set root         [need FLAT_ROOT]
set top          [need FLAT_TOP]
set block        [need FLAT_BLOCK]
set block_count  [need FLAT_BLOCK_COUNT]
set top_spef     [need FLAT_TOP_SPEF]
set block_spef   [need_file [need FLAT_BLOCK_SPEF]]
set sdc          [need_file [need FLAT_SDC]]
set macro        [need FLAT_MACRO]
set reports      [need FLAT_REPORTS]
set result       [open [need FLAT_RESULT] w]

proc emit {args} { puts $::result [join $args \t] }

set start [clock seconds]
proc step {name} { puts "FLAT step $name at [expr {[clock seconds] - $::start}] s" }

# ----------------------------------------------------------------------------
# Libraries and netlists
# ----------------------------------------------------------------------------

foreach library [need FLAT_LIBS] { read_liberty [need_file $library] }
foreach netlist [need FLAT_NETLISTS] { read_verilog [need_file $netlist] }
if {![link_design $top]} { error "FLAT: $top does not link" }

set blocks [get_cells -hierarchical -filter "ref_name == $block"]
if {[llength $blocks] != $block_count} {
    error "FLAT: [llength $blocks] instances of $block, $block_count expected"
}
set block_names [lsort [lmap instance $blocks { get_full_name $instance }]]

# Taps, fill and decap have no timing view and are the only cells allowed
# without one.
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
if {$unbound} { error "FLAT: $unbound cells have no timing view" }
emit blocks {*}$block_names
step linked

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

proc read_parasitics {} {
    if {$::top_spef ne ""} { read_spef [need_file $::top_spef] }
    foreach name $::block_names { read_spef -path $name $::block_spef }
}

read_parasitics
step parasitics

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The port budgets count from the mean arrival of the built trees.
set ::clock_tree_built 1
set SIGNOFF_MODE   $mode
set SIGNOFF_CORNER $corner
cd $root
source $sdc

# The top's constraints see a unit as a block, so two of the unit's own
# constraints are applied here. The register file keeps its 10% derate for
# a typical-only view, and in bist each unit's BIST sequencer is held active
# as in the unit's bist mode.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$macro]
if {$mode eq "bist"} {
    foreach name $block_names {
        set held [get_pins -quiet "$name/u_bist.active\$*/QN"]
        if {[llength $held] != 1} { error "FLAT: no BIST active register in $name" }
        set_case_analysis 0 $held
    }
}

foreach clock [all_clocks] { set_propagated_clock $clock }
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
step constraints

# A load set by the constraints is timed only once the parasitics are read
# again.
read_parasitics
step {parasitics again}

# ----------------------------------------------------------------------------
# Annotation
# ----------------------------------------------------------------------------

# A driver without parasitics counts against the run only where its net has
# a load. The adders' unused carry outputs have none.
proc loaded {name} {
    set net ""
    set found 0
    foreach pattern [list $name [string map {[ \\[ ] \\]} $name]] {
        if {[set pin [get_pins -quiet $pattern]] ne ""} {
            set net [get_nets -quiet -of_objects $pin]
        } elseif {[get_ports -quiet $pattern] ne ""} {
            set net [get_nets -quiet $pattern]
        } else {
            continue
        }
        set found 1
        break
    }
    if {!$found} { error "FLAT: unread annotation line: $name" }
    if {$net eq ""} { return 0 }
    expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1}
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> count]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "FLAT: unread annotation report"
}
# Without the top's parasitics every top net is listed, so the list is not
# searched.
set listed $count
set with_load 0
if {$top_spef ne ""} { set listed 0 }
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq ""} continue
    if {[string match "Found *" $name]} {
        if {[string match "*partially*" $name]} break
        continue
    }
    if {$top_spef eq ""} break
    incr listed
    incr with_load [loaded $name]
}
if {$listed != $count} { error "FLAT: $listed unannotated drivers listed, $count counted" }
emit annotation unannotated $count
if {$top_spef ne ""} { emit annotation unannotated_loaded $with_load }
emit annotation partially_unannotated $partial

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

set_cmd_units -time ns
emit setup_worst [sta::format_time [sta::worst_slack_cmd max] 6]
emit setup_tns   [sta::format_time [sta::total_negative_slack_cmd max] 6]
emit hold_worst  [sta::format_time [sta::worst_slack_cmd min] 6]
emit hold_tns    [sta::format_time [sta::total_negative_slack_cmd min] 6]

foreach {side word} {max setup min hold} {
    set path [lindex [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1] 0]
    if {$path eq ""} { error "FLAT: no $word path" }
    emit ${word}_endpoint [get_full_name [$path pin]] [get_full_name [get_property $path startpoint]]
    report_checks -path_delay $side -group_path_count 5 -format full_clock_expanded -digits 4 \
        > $reports/$word.rpt
}
step slack

# Worst slack at the registers and register files inside the units, to set
# beside each unit's own sign-off.
set macros [get_cells -hierarchical -filter "ref_name == $macro"]
set ends [all_registers -data_pins]
foreach instance $macros {
    foreach pin [get_pins -of_objects $instance -filter "direction == input"] {
        if {![get_property $pin is_clock]} { lappend ends $pin }
    }
}
foreach {side property} {setup slack_max hold slack_min} {
    set worst ""
    foreach pin $ends {
        set name [get_full_name $pin]
        if {[lsearch -exact $block_names [lindex [split $name /] 0]] < 0} continue
        set slack [get_property $pin $property]
        if {![string is double -strict $slack]} continue
        if {$worst eq "" || $slack < [lindex $worst 0]} { set worst [list $slack $name] }
    }
    if {$worst eq ""} { error "FLAT: no $side slack inside the units" }
    emit unit_${side} {*}$worst
}
step {unit slack}

# ----------------------------------------------------------------------------
# Clock arrival
# ----------------------------------------------------------------------------

# Every register clock pin and every clock pin of the register files, with
# the early and late arrival of the rising edge.
set sinks [all_registers -clock_pins -edge_triggered]
foreach instance [get_cells -hierarchical -filter "ref_name == $macro"] {
    foreach pin [get_pins -of_objects $instance] {
        if {[get_property $pin is_clock]} { lappend sinks $pin }
    }
}
foreach pin $sinks {
    set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
    emit arrival [join $clocks ,] [get_full_name $pin] \
        [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]
}

step arrivals
emit done
close $result
