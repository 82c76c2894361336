# ============================================================================
# power.tcl  --  salu_unit supply grid
# ============================================================================

source $::env(FLOW_ROOT)/flow/salu_unit/setup.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Current density of the logic
# ----------------------------------------------------------------------------

# Power of the logic with every input toggling each cycle, as in the power
# workload, taken from the slow library to the typical supply by V squared.
set_power_activity -input -activity 1.0
set logic_power [expr {[lindex [sta::design_power [sta::cmd_corner]] 3] * pow(0.70 / 0.63, 2)}]
set supply      0.70

set macro_area 0.0
set macros     {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set macro_area [expr {$macro_area + double([$box getDX]) * [$box getDY] / $dbu / $dbu}]
        lappend macros [$inst getName]
        dict set macro_masters [[$inst getMaster] getName] 1
    }
}
set core       [$block getCoreArea]
set core_area  [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set density    [expr {$logic_power / $supply / ($core_area - $macro_area)}]

# ----------------------------------------------------------------------------
# Strap pitches from the unit's share of the drop
# ----------------------------------------------------------------------------

# The unit may drop 0.6% of the supply on each net, from its M6 pins to the
# cells. The drop is largest where the logic is densest: the top rows of the
# datapath, right under the macro row, hold the banks' read and write
# registers. At placement one rail there carries 16 times the mean current of
# a rail, and a window of one M5 by one M6 pitch 4.5 times the mean density.
set drop_budget [expr {0.006 * $supply}]
set row_height  0.27
set rail_peak   16.0
set window_peak 4.5
set rail_amps   [expr {$rail_peak * $density * $row_height}]
set window_amps [expr {$window_peak * $density}]

# Sign-off's resistances: M1 and M2 rails in parallel and the M5 strap per
# um, the M2 to M5 stack under a 0.12 um strap (3, 2 and 2 cuts), and the M5
# to M6 via (2 cuts).
set rail_ohm  [expr {1.0 / (1.0 / 70.4 + 1.0 / 46.2)}]
set m5_width  0.12
set m5_ohm    [expr {0.463 / $m5_width}]
set stack_ohm [expr {17.2 / 3 + 17.2 / 2 + 11.8 / 2}]
set via5_ohm  [expr {11.8 / 2}]
set m6_width  0.288

# The M6 pitch stays at 18 rows. The via and strap terms grow with both
# pitches, but only a finer M5 pitch also shortens the rails and unloads the
# stacks, so the M5 pitch is the one solved for, in steps of 0.432 um.
set m6_pitch [expr {18 * $row_height}]

proc grid_drop {pitch} {
    global rail_amps window_amps rail_ohm m5_ohm stack_ohm via5_ohm m6_pitch
    set rails  [expr {$rail_amps * $rail_ohm * $pitch * $pitch / 8}]
    set stacks [expr {$rail_amps * $pitch * $stack_ohm}]
    set straps [expr {$window_amps * $pitch * $m5_ohm * $m6_pitch * $m6_pitch / 8}]
    set vias   [expr {$window_amps * $pitch * $m6_pitch * $via5_ohm}]
    return [list $rails $stacks $straps $vias]
}

set m5_pitch 0.0
for {set step 1} {$step <= 48} {incr step} {
    set pitch [expr {$step * 0.432}]
    if {[tcl::mathop::+ {*}[grid_drop $pitch]] > $drop_budget} {
        break
    }
    set m5_pitch $pitch
}
if {$m5_pitch == 0.0} {
    error "no M5 pitch meets the drop budget of [expr {$drop_budget * 1e3}] mV"
}
lassign [grid_drop $m5_pitch] rail_drop stack_drop strap_drop via_drop

# Over the macros each net gets two straps a macro, so every M4 stripe of the
# macro is fed from both halves.
set macro_width [expr {double([[[$block findInst [lindex $macros 0]] getMaster] getWidth]) / $dbu}]
set macro_pitch [expr {floor($macro_width / 2 / 0.048) * 0.048}]

puts [format "power: logic %.2f mW, %.3g A/um2 over %.0f um2; budget %.2f mV a net" \
    [expr {$logic_power * 1e3}] $density [expr {$core_area - $macro_area}] [expr {$drop_budget * 1e3}]]
puts [format "power: M5 pitch %.3f um, M6 pitch %.3f um, M5 over macros %.3f um" \
    $m5_pitch $m6_pitch $macro_pitch]
puts [format "power: peak drop %.2f mV (rails %.2f, stacks %.2f, M5 %.2f, M5 to M6 vias %.2f)" \
    [expr {($rail_drop + $stack_drop + $strap_drop + $via_drop) * 1e3}] \
    [expr {$rail_drop * 1e3}] [expr {$stack_drop * 1e3}] [expr {$strap_drop * 1e3}] [expr {$via_drop * 1e3}]]

# ----------------------------------------------------------------------------
# Grid
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

define_pdn_grid -name core -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing [expr {$m5_pitch / 2 - $m5_width}] \
    -pitch $m5_pitch -offset [expr {$m5_pitch / 4}] -starts_with GROUND

# Rows stop at the die edges and at the macros' keep-outs, wherever the
# pattern leaves its straps. A rail end is fed from one side only, and the
# ends beside the macros hold the drivers of the bank pins, the densest logic
# of the unit. Where the nearest strap of a net lies more than a quarter
# pitch inside a row end, an extra strap of that net is added near the end.
set regular {}
for {set x [expr {$m5_pitch / 4}]} {$x < [$core dx] / double($dbu)} {set x [expr {$x + $m5_pitch / 2}]} {
    lappend regular $x [expr {[llength $regular] % 4 == 0 ? "VSS" : "VDD"}]
}
set row_ends {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend row_ends [list [expr {[$box xMin] / double($dbu)}] 1] [list [expr {[$box xMax] / double($dbu)}] -1]
}

# The grid drops a strap that comes closer than about 0.35 um to one of the
# other net, so extra straps keep that distance.
proc strap_near {straps spot} {
    foreach {x net} $straps {
        if {abs($x - $spot) < 0.35 - 1e-6} {
            return 1
        }
    }
    return 0
}

proc nearest_strap {straps net edge inward} {
    set nearest inf
    foreach {x strap_net} $straps {
        set depth [expr {($x - $edge) * $inward}]
        if {$strap_net eq $net && $depth >= 0.1 && $depth < $nearest} {
            set nearest $depth
        }
    }
    return $nearest
}

# The net whose strap lies deeper gets the place nearer the end.
set edge_straps {}
foreach end [lsort -unique $row_ends] {
    lassign $end edge inward
    set depths [lmap net {VSS VDD} {list $net [nearest_strap $regular $net $edge $inward]}]
    foreach pair [lsort -real -decreasing -index 1 $depths] {
        lassign $pair net nearest
        if {$nearest <= $m5_pitch / 4} {
            continue
        }
        set spot [expr {$edge + 0.4 * $inward}]
        while {[strap_near [concat $regular $edge_straps] $spot]} {
            set spot [expr {$spot + 0.05 * $inward}]
        }
        if {($spot - $edge) * $inward < $nearest} {
            lappend edge_straps [format %.3f $spot] $net
        }
    }
}
foreach {x net} $edge_straps {
    add_pdn_stripe -grid core -layer M5 -width $m5_width -pitch $m5_pitch -offset $x -number_of_straps 1 -nets $net
}
puts "power: [expr {[llength $edge_straps] / 2}] extra M5 straps at row ends: $edge_straps"

add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing [expr {$m6_pitch / 2 - $m6_width}] \
    -pitch $m6_pitch -offset [expr {$m6_pitch / 4}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

define_pdn_grid -name macros -macro -cells [dict keys $macro_masters] -halo {0 0 0 0}
if {![info exists ::env(FLOW_UNIT_BANKS)] || $::env(FLOW_UNIT_BANKS) eq "row"} {
    add_pdn_stripe -grid macros -layer M5 -width $m5_width -spacing [expr {$macro_pitch / 2 - $m5_width}] \
        -pitch $macro_pitch -offset [expr {$macro_pitch / 4}]
    add_pdn_connect -grid macros -layers {M4 M5}
    add_pdn_connect -grid macros -layers {M5 M6}
} else {
    # Turned banks have their M4 supply stripes upright, beside the M5
    # straps, so the core's M6 straps that cross them take them directly.
    add_pdn_connect -grid macros -layers {M4 M6}
}

pdngen

# The macro straps meet the north edge, where the grid makes M5 pin shapes
# of them too. Only the M6 straps are the unit's supply pins, so each supply
# pin is drawn again with its M6 shapes alone.
foreach net {VDD VSS} {
    foreach port [[$block findNet $net] getBTerms] {
        set shapes {}
        foreach pin [$port getBPins] {
            foreach box [$pin getBoxes] {
                if {[[$box getTechLayer] getName] eq "M6"} {
                    lappend shapes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
            odb::dbBPin_destroy $pin
        }
        set pin [odb::dbBPin_create $port]
        foreach shape $shapes {
            odb::dbBox_create $pin {*}$shape
        }
        $pin setPlacementStatus FIRM
    }
}

# ----------------------------------------------------------------------------
# Supply checks
# ----------------------------------------------------------------------------

set open_supply 0
foreach inst [$block getInsts] {
    foreach pin [$inst getITerms] {
        set kind [[$pin getMTerm] getSigType]
        if {($kind eq "POWER" || $kind eq "GROUND") && [$pin getNet] eq "NULL"} {
            incr open_supply
        }
    }
}
if {$open_supply > 0} {
    error "$open_supply supply pins without a net"
}
check_power_grid -net VDD
check_power_grid -net VSS

set settings [open $build/power.json w]
puts $settings [format {{"logic_power_w": %.5g, "density_a_um2": %.5g, "drop_budget_v": %.5g, "m5_pitch_um": %.3f, "m6_pitch_um": %.3f, "macro_m5_pitch_um": %.3f}} \
    $logic_power $density $drop_budget $m5_pitch $m6_pitch $macro_pitch]
close $settings

save_stage $::env(FLOW_OUTPUT)
