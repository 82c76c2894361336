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
# cells. Half is given to the rails between M5 straps, 30% to the M5 straps
# between M6 straps, and the rest is left to the vias.
set drop_budget [expr {0.006 * $supply}]
set row_height  0.27

# M1 and M2 rails in parallel, ohm per um
set rail_ohm [expr {1.0 / (1.0 / 70.4 + 1.0 / 46.2)}]
set m5_width 0.12
set m5_ohm   [expr {19.3 * 0.024 / $m5_width}]
set m6_width 0.288

set m5_pitch [expr {sqrt(8 * 0.5 * $drop_budget / ($density * $row_height * $rail_ohm))}]
set m5_pitch [expr {floor($m5_pitch / 0.432) * 0.432}]
set m6_pitch [expr {sqrt(8 * 0.3 * $drop_budget / ($density * $m5_pitch * $m5_ohm))}]
set m6_pitch [expr {floor($m6_pitch / 0.27) * 0.27}]

# Over the macros each net gets two straps a macro, so every M4 stripe of the
# macro is fed from both halves.
set macro_width [expr {double([[[$block findInst [lindex $macros 0]] getMaster] getWidth]) / $dbu}]
set macro_pitch [expr {floor($macro_width / 2 / 0.048) * 0.048}]

puts [format "power: logic %.2f mW, %.3g A/um2 over %.0f um2; budget %.2f mV a net" \
    [expr {$logic_power * 1e3}] $density [expr {$core_area - $macro_area}] [expr {$drop_budget * 1e3}]]
puts [format "power: M5 pitch %.3f um, M6 pitch %.3f um, M5 over macros %.3f um" \
    $m5_pitch $m6_pitch $macro_pitch]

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
    -pitch $m5_pitch -offset [expr {$m5_pitch / 4}]
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing [expr {$m6_pitch / 2 - $m6_width}] \
    -pitch $m6_pitch -offset [expr {$m6_pitch / 4}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

define_pdn_grid -name macros -macro -cells [dict keys $macro_masters] -halo {0 0 0 0}
add_pdn_stripe -grid macros -layer M5 -width $m5_width -spacing [expr {$macro_pitch / 2 - $m5_width}] \
    -pitch $macro_pitch -offset [expr {$macro_pitch / 4}]
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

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
