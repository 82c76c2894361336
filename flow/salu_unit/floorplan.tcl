# ============================================================================
# floorplan.tcl  --  salu_unit outline, macro row, taps and pins
# ============================================================================

source $::env(FLOW_ROOT)/flow/salu_unit/setup.tcl

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Areas from the netlist
# ----------------------------------------------------------------------------

# Flops count at the size of their scan twins, which replace them below.
set cell_area  0.0
set macro_area 0.0
set macros     {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFFHQNx([123])_(ASAP7_75t_\w+)$} [$master getName] -> drive suffix]} {
        set master [$db findMaster SDFHx${drive}_$suffix]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros [$inst getName]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set macros [lsort -dictionary $macros]

# Taps, endcaps of the short channel rows, the clock tree and repair add to
# the scan netlist before the final layout.
set growth      1.24
set target_util 0.54
set unit_area   [expr {($cell_area * $growth + $macro_area) / $target_util}]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The top stacks the units in one column east of its spine. The unit height
# is the least whole number of rows from 160 up that leaves the spine its
# width.
set num_units     8
set unit_channel  8.0
set die_margin    6.0
set spine_min     30.0
set row_height    0.27
set width_grid    0.432

proc snap_up {value grid} {
    return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

# The macro master and its size, which the compact outline's height follows.
set macro_master [[[$block findInst [lindex $macros 0]] getMaster] getName]
set macro_width  [expr {double([[$db findMaster $macro_master] getWidth]) / $dbu}]
set macro_height [expr {double([[$db findMaster $macro_master] getHeight]) / $dbu}]
set keepout      1.08

set outline $::env(FLOW_OUTLINE)
if {$outline eq "base"} {
    set rows 160
    set row_step 1
} else {
    # Compact outline: the balance of spine and unit column falls at about
    # the bank's own height, so the unit is as low as its bank row allows.
    # The row stands flush with the north edge, so its pins lie on M4 tracks
    # only when its bottom, rows x 0.27 - 33.6 um, is a whole number of
    # 0.048 um pitches: a row count that is a multiple of 8. The least such
    # count that holds the row, its keep-out and at least one row of cells
    # under it is taken.
    set row_step 8
    set rows [expr {int(ceil(($macro_height + $keepout + $row_height) / $row_height / $row_step)) * $row_step}]
}
while 1 {
    set unit_height [expr {$rows * $row_height}]
    set top_height  [expr {$num_units * $unit_height + $unit_channel * ($num_units - 1) + 2 * $die_margin}]
    set top_width   [expr {$top_height / 1.5}]
    set area_width  [snap_up [expr {$unit_area / $unit_height}] $width_grid]
    set spine       [expr {$top_width - 2 * $die_margin - $area_width}]
    if {$spine >= $spine_min} {
        break
    }
    incr rows $row_step
}

# Macro row: each pair faces its pins into a shared channel. The channel
# carries every signal net of both macros south on M3 and M5, of which the
# router is given half the tracks beside a full pin edge.
set pair_net_names {}
foreach name [lrange $macros 0 1] {
    foreach pin [[$block findInst $name] getITerms] {
        set net [$pin getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            dict set pair_net_names [$net getName] 1
        }
    }
}
set pair_nets    [dict size $pair_net_names]
set track_supply [expr {0.5 * (1 / 0.036 + 1 / 0.048)}]
set channel      [snap_up [expr {$pair_nets / $track_supply}] $width_grid]

set pairs        [expr {[llength $macros] / 2}]
set row_width    [expr {$pairs * (2 * $macro_width + $channel) + $keepout}]
set west_min     $channel
set unit_width   [expr {max($area_width, [snap_up [expr {$row_width + $west_min}] $width_grid])}]
# A derivative that keeps an earlier release's outline names its width.
if {[info exists ::env(FLOW_UNIT_WIDTH)] && $::env(FLOW_UNIT_WIDTH) ne ""} {
    if {$::env(FLOW_UNIT_WIDTH) < [snap_up [expr {$row_width + $west_min}] $width_grid]} {
        error "unit width $::env(FLOW_UNIT_WIDTH) um under the macro row's"
    }
    puts [format "unit: width fixed at %s um (%.3f um at the target utilization)" \
        $::env(FLOW_UNIT_WIDTH) $unit_width]
    set unit_width $::env(FLOW_UNIT_WIDTH)
}
set spine        [expr {$top_width - 2 * $die_margin - $unit_width}]

puts [format "unit: cells %.1f um2 (scan), macros %.1f um2, area at %.0f%% %.1f um2" \
    $cell_area $macro_area [expr {100 * $target_util}] $unit_area]
puts [format "unit: %d rows, %.3f x %.3f um; top %.1f x %.1f um, spine %.1f um" \
    $rows $unit_width $unit_height $top_width $top_height $spine]
puts [format "unit: %d signal nets a macro pair, channel %.3f um, macro row %.3f um" \
    $pair_nets $channel $row_width]
if {$spine < $spine_min} {
    error "spine of [format %.1f $spine] um under $spine_min um"
}
if {$outline ne "base" && $unit_width * $unit_height > 6140.0} {
    error "unit of [format %.1f [expr {$unit_width * $unit_height}]] um2 over the 6,140 um2 goal"
}

initialize_floorplan -die_area [list 0 0 $unit_width $unit_height] \
    -core_area [list 0 0 $unit_width $unit_height] -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
set_layout_rc $top_layer

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# One row against the north edge, banks in order from west to east, flush
# with the east edge less the keep-out. The west macro of each pair is
# mirrored so that its pins face east into the channel.
#
# The compact outline's other arrangement, tried to global route beside it
# (FLOW_UNIT_BANKS=rotated): the banks turned a quarter, in two rows of four
# at the east end, the north row's pins facing south and the south row's
# north into a shared channel.
set banks [expr {[info exists ::env(FLOW_UNIT_BANKS)] ? $::env(FLOW_UNIT_BANKS) : "row"}]
set macro_x {}
if {$banks eq "row"} {
    set macro_y [expr {$unit_height - $macro_height}]
    set x       [expr {$unit_width - $keepout - $pairs * (2 * $macro_width + $channel)}]
    foreach {west east} $macros {
        place_macro -macro_name $west -location [list $x $macro_y] -orientation MY -exact
        lappend macro_x $west $x MY
        set x [expr {$x + $macro_width + $channel}]
        place_macro -macro_name $east -location [list $x $macro_y] -orientation R0 -exact
        lappend macro_x $east $x R0
        set x [expr {$x + $macro_width}]
    }
} elseif {$banks eq "rotated" && $outline ne "base"} {
    set per_row [expr {[llength $macros] / 2}]
    set gap     [expr {2 * $keepout}]
    set x0      [expr {floor(($unit_width - $keepout - $per_row * $macro_height - ($per_row - 1) * $gap) / $width_grid) * $width_grid}]
    set north_y [expr {floor(($unit_height - $macro_width) / 0.048) * 0.048}]
    set south_y [expr {floor(($north_y - $channel - $macro_width) / 0.048) * 0.048}]
    set macro_y $south_y
    foreach name $macros index [lsearch -all $macros *] {
        set column [expr {$index % $per_row}]
        set x [expr {$x0 + $column * ($macro_height + $gap)}]
        if {$index < $per_row} {
            set y $north_y
            set orient R90
        } else {
            set y $south_y
            set orient R270
        }
        place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
        lappend macro_x $name $x $orient
    }
} else {
    error "unknown bank arrangement $banks for the $outline outline"
}
foreach name $macros {
    [$block findInst $name] setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Taps and channel density
# ----------------------------------------------------------------------------

# Taps and endcaps stand at the ends of the channel rows, and the blockage
# keeps clear of them.
set tap_master TAPCELL_ASAP7_75t_L
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $keepout -halo_width_y $keepout

# The channels take the macro pins' port and hold buffers, a few per input.
set channel_density 30
set tap_width  [expr {double([[$db findMaster $tap_master] getWidth]) / $dbu}]
if {$banks eq "row"} {
    set channel_y0 [expr {$macro_y - $keepout}]
    foreach {name x orient} $macro_x {
        if {$orient eq "MY"} {
            set x0 [expr {$x + $macro_width + $keepout + 2 * $tap_width}]
            set x1 [expr {$x + $macro_width + $channel - $keepout - 2 * $tap_width}]
            create_blockage -region [list $x0 $channel_y0 $x1 $unit_height] -max_density $channel_density
        }
    }
} else {
    # The channel runs the row's length, so its rows hold taps: the
    # blockage is cut into pieces between the taps' columns.
    set y0 [expr {$south_y + $macro_width + $keepout}]
    set y1 [expr {$north_y - $keepout}]
    set cuts [list $x0]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $tap_master} {
            continue
        }
        lassign [$inst getLocation] tap_x tap_y
        set tap_y [expr {double($tap_y) / $dbu}]
        if {$tap_y >= $y0 - 0.3 && $tap_y <= $y1} {
            lappend cuts [expr {double($tap_x) / $dbu}]
        }
    }
    lappend cuts [expr {$unit_width - $keepout}]
    set cuts [lsort -real -unique $cuts]
    foreach left [lrange $cuts 0 end-1] right [lrange $cuts 1 end] {
        set left  [expr {$left + 2 * $tap_width}]
        set right [expr {$right - $tap_width}]
        if {$right - $left > 1.0} {
            create_blockage -region [list $left $y0 $right $y1] -max_density $channel_density
        }
    }
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# All ports on the west edge on M4, north to south: ring and control, the
# index and hazard ports, clocks and test, then operands and results beside
# the datapath under the macros.
set pin_groups {
    ring_address* ring_in_data* ring_in_valid ring_out_data* ring_out_valid ring_rst_n ctl_idle ctl_bist_busy
    hz_index* hz_match* cm_valid cm_commit xb_valid xb_instr_sel* xb_index*
    ring_clk core_clk core_rst_n scan_en test_mode scan_in* scan_out*
    xb_opa* xb_opb* res_valid res_data*
}
set pin_order {}
foreach pattern $pin_groups {
    foreach port [lsort -dictionary -decreasing [lmap port [get_ports $pattern] {get_full_name $port}]] {
        if {[lsearch -exact $pin_order $port] < 0} {
            lappend pin_order $port
        }
    }
}
if {[llength $pin_order] != [llength [all_inputs]] + [llength [all_outputs]]} {
    error "pin order holds [llength $pin_order] ports of [expr {[llength [all_inputs]] + [llength [all_outputs]]}]"
}

set m4_pitch  0.048
set m4_offset 0.012
set pin_pitch [expr {floor(($unit_height - 1.0) / [llength $pin_order] / $m4_pitch) * $m4_pitch}]
set y [expr {$m4_offset + $m4_pitch * round(($unit_height + ([llength $pin_order] - 2) * $pin_pitch) / 2 / $m4_pitch)}]
foreach port $pin_order {
    place_pin -pin_name $port -layer M4 -location [list 0 $y] -force_to_die_boundary
    set y [expr {$y - $pin_pitch}]
}

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

source $::env(FLOW_ROOT)/flow/scan/swap.tcl

# ----------------------------------------------------------------------------
# Settings for the checks and the top
# ----------------------------------------------------------------------------

set settings [open $build/floorplan.json w]
puts $settings "{"
puts $settings "  \"design\": \"$design\","
puts $settings "  \"outline\": \"$outline\","
puts $settings "  \"banks\": \"$banks\","
puts $settings "  \"rows\": $rows,"
puts $settings "  \"unit_width_um\": $unit_width,"
puts $settings "  \"unit_height_um\": $unit_height,"
puts $settings "  \"cell_area_um2\": $cell_area,"
puts $settings "  \"macro_area_um2\": $macro_area,"
puts $settings "  \"growth\": $growth,"
puts $settings "  \"target_utilization\": $target_util,"
puts $settings "  \"num_units\": $num_units,"
puts $settings "  \"unit_channel_um\": $unit_channel,"
puts $settings "  \"die_margin_um\": $die_margin,"
puts $settings "  \"top_width_um\": $top_width,"
puts $settings "  \"top_height_um\": $top_height,"
puts $settings "  \"spine_um\": $spine,"
puts $settings "  \"spine_min_um\": $spine_min,"
puts $settings "  \"pin_channel_um\": $channel,"
puts $settings "  \"keepout_um\": $keepout,"
puts $settings "  \"macro_master\": \"$macro_master\","
puts $settings "  \"macros\": \[[join [lmap {name x orient} $macro_x {format {{"name": "%s", "x": %.3f, "orient": "%s"}} [string map {\\ \\\\} $name] $x $orient}] {, }]\],"
puts $settings "  \"pin_side\": \"west\","
puts $settings "  \"pin_layer\": \"M4\","
puts $settings "  \"pin_order\": \[[join [lmap port $pin_order {format {"%s"} $port}] {, }]\],"
puts $settings "  \"routing_layers\": \[\"M1\", \"M2\", \"M3\", \"M4\", \"M5\", \"M6\"\],"
puts $settings "  \"scan_chains\": {[join [lmap {clock bits} $scan_chains {format {"%s": [%s]} $clock [join $bits {, }]}] {, }]}"
puts $settings "}"
close $settings

save_stage $::env(FLOW_OUTPUT)
