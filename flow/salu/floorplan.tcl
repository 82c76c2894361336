# ============================================================================
# floorplan.tcl  --  salu outline, unit column, taps and pins
# ============================================================================

source $::env(FLOW_ROOT)/flow/salu/setup.tcl

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Outline from the unit
# ----------------------------------------------------------------------------

set settings_file [open $::env(FLOW_UNIT_BUILD)/floorplan.json]
set unit_plan     [read $settings_file]
close $settings_file

proc plan_value {plan key} {
    if {![regexp "\"$key\": (\[-0-9.e\]+)" $plan -> value]} {
        error "the unit's floorplan settings lack $key"
    }
    return $value
}

set units {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "salu_unit"} {
        lappend units [$inst getName]
    }
}
set units [lsort -dictionary $units]

set num_units    [llength $units]
set unit_width   [expr {double([[$db findMaster salu_unit] getWidth]) / $dbu}]
set unit_height  [expr {double([[$db findMaster salu_unit] getHeight]) / $dbu}]
set unit_channel [plan_value $unit_plan unit_channel_um]
set die_margin   [plan_value $unit_plan die_margin_um]
set spine_min    [plan_value $unit_plan spine_min_um]

# The west edge is exactly 1.5 times the north edge: the width is a whole
# number of 2.16 um steps (sites and M5 tracks), so that the height is a
# whole number of rows. What the rounding adds goes to the margins.
set die_height [expr {$num_units * $unit_height + $unit_channel * ($num_units - 1) + 2 * $die_margin}]
set die_width  [expr {ceil($die_height / 1.5 / 2.16 - 1e-9) * 2.16}]
set die_height [expr {1.5 * $die_width}]
set unit_x     [expr {$die_width - $die_margin - $unit_width}]
set spine      [expr {$unit_x - $die_margin}]

puts [format "top: %d units of %.3f x %.3f um, die %.3f x %.3f um, spine %.3f um" \
    $num_units $unit_width $unit_height $die_width $die_height $spine]
if {$num_units != [plan_value $unit_plan num_units] || $spine < $spine_min} {
    error "the outline leaves a spine of [format %.1f $spine] um for $num_units units"
}

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $die_margin $die_margin [expr {$die_width - $die_margin}] [expr {$die_height - $die_margin}]] \
    -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
set_layout_rc $top_layer

# ----------------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------------

# One column against the east margin, unit 0 at the north, pins facing west.
# The x position stays on the unit's M5 and M6 track steps. The y position
# stays on the M4 track step (0.048 um), so that the unit's M4 pins lie on
# the top's tracks. Rows and tracks meet only every 2.16 um, which would
# not leave the channels their width, so the units are not held to rows.
set unit_x [expr {floor($unit_x / 0.432) * 0.432}]
set y_top  [expr {double([[$block getCoreArea] yMax]) / $dbu}]
set unit_rows {}
foreach name $units {
    set y [expr {$y_top - $unit_height}]
    set y [expr {floor($y / 0.048 + 1e-9) * 0.048}]
    place_macro -macro_name $name -location [list $unit_x $y] -orientation R0 -exact
    [$block findInst $name] setPlacementStatus FIRM
    lappend unit_rows $name $y
    set y_top [expr {$y - $unit_channel}]
}
set spine [expr {$unit_x - $die_margin}]

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

set keepout    1.08
set tap_master TAPCELL_ASAP7_75t_L
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $keepout -halo_width_y $keepout

# ----------------------------------------------------------------------------
# West pins
# ----------------------------------------------------------------------------

# Each band of the pin order is centred beside what it serves: a unit's
# result lane beside that unit, the center band at mid-height. Bands keep
# their order and are pushed apart where they would overlap. Pins alternate
# between M4 and M6.
set order_file [open $::env(FLOW_ROOT)/flow/salu/pin_order.txt]
set bands {}
foreach line [split [read $order_file] \n] {
    if {[regexp {^\s*(#|$)} $line]} {
        continue
    }
    lassign $line pin band
    dict lappend bands $band $pin
}
close $order_file

set band_pitch 0.144
set unit_pitch 0.384
set spans {}
foreach band [dict keys $bands] {
    set pins [dict get $bands $band]
    if {[regexp {^unit(\d+)$} $band -> index]} {
        set name   [lindex $units $index]
        set center [expr {[dict get $unit_rows $name] + $unit_height / 2}]
        set pitch  $unit_pitch
    } else {
        set center [expr {$die_height / 2}]
        set pitch  $band_pitch
    }
    set length [expr {[llength $pins] * $pitch}]
    lappend spans $band [expr {$center + $length / 2}] $pitch
}

# North to south each band is pushed below the one before it, then south to
# north above the one after it and the margin.
set tops {}
set floor_y [expr {$die_height - $die_margin}]
foreach {band top pitch} $spans {
    set top [expr {min($top, $floor_y)}]
    lappend tops $top
    set floor_y [expr {$top - [llength [dict get $bands $band]] * $pitch}]
}
set ceiling $die_margin
for {set index [expr {[llength $tops] - 1}]} {$index >= 0} {incr index -1} {
    lassign [lrange $spans [expr {3 * $index}] [expr {3 * $index + 2}]] band top pitch
    set length [expr {[llength [dict get $bands $band]] * $pitch}]
    set top [expr {max([lindex $tops $index], $ceiling + $length)}]
    lset tops $index $top
    set ceiling $top
}

set placed_pins 0
set floor_y [expr {$die_height - $die_margin}]
foreach {band preferred pitch} $spans top $tops {
    set y [expr {floor($top / 0.192) * 0.192 + 0.016}]
    set layer_index 0
    foreach pin [dict get $bands $band] {
        set layer [lindex {M4 M6} [expr {$layer_index % 2}]]
        place_pin -pin_name $pin -layer $layer -location [list 0 $y] -force_to_die_boundary
        set y [expr {$y - $pitch}]
        incr layer_index
        incr placed_pins
    }
    set floor_y $y
}
if {$floor_y < $die_margin} {
    error "west pins run below the margin, to [format %.2f $floor_y] um"
}

# ----------------------------------------------------------------------------
# South pins
# ----------------------------------------------------------------------------

# Clocks and resets in the middle of the spine's south edge, the ring and test
# ports beside them, on M5.
set south_pins {}
foreach pattern {scan_in* ring_in_* ring_rst_n core_rst_n ring_clk core_clk scan_en test_mode ring_out_* scan_out*} {
    foreach port [lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]] {
        if {[lsearch -exact $south_pins $port] < 0} {
            lappend south_pins $port
        }
    }
}
set south_pitch 0.384
set x [expr {$die_margin + $spine / 2 - [llength $south_pins] * $south_pitch / 2}]
set x [expr {floor($x / 0.048) * 0.048 + 0.012}]
foreach port $south_pins {
    place_pin -pin_name $port -layer M5 -location [list $x 0] -force_to_die_boundary
    set x [expr {$x + $south_pitch}]
}

set ports [expr {[llength [all_inputs]] + [llength [all_outputs]]}]
if {$placed_pins + [llength $south_pins] != $ports} {
    error "[expr {$placed_pins + [llength $south_pins]}] pins placed of $ports ports"
}

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

source $::env(FLOW_ROOT)/flow/scan/swap.tcl

set settings [open $build/floorplan.json w]
puts $settings [format {{"design": "salu", "die_width_um": %.3f, "die_height_um": %.3f, "unit_x_um": %.3f, "spine_um": %.3f, "unit_channel_um": %.3f, "keepout_um": %.3f, "units": [%s]}} \
    $die_width $die_height $unit_x $spine $unit_channel $keepout \
    [join [lmap {name y} $unit_rows {format {{"name": "%s", "y": %.3f}} [string map {\\ \\\\} $name] $y}] {, }]]
close $settings

save_stage $::env(FLOW_OUTPUT)
