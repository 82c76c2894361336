# ============================================================================
# power.tcl  --  salu supply grid from the bumps to the units
# ============================================================================

source $::env(FLOW_ROOT)/flow/salu/setup.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set die_width  [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
set core_x     [expr {double([$core xMin]) / $dbu}]
set core_y     [expr {double([$core yMin]) / $dbu}]

# ----------------------------------------------------------------------------
# Bump grid
# ----------------------------------------------------------------------------

# Bumps on a 48 um grid, centred on the die, at least half a pad from its
# edge. Each column holds one net, VDD and VSS columns alternating from the
# west, so every M9 strap under a column carries its bumps' net.
set bump_pitch 48.0
set pad_size   16.0
set columns    [expr {int(floor(($die_width - $pad_size) / $bump_pitch)) + 1}]
set bump_rows  [expr {int(floor(($die_height - $pad_size) / $bump_pitch)) + 1}]
set bump_x0    [expr {($die_width - ($columns - 1) * $bump_pitch) / 2}]

# The net of the first column from the west, and where the columns stand.
# Release 1.0's die holds six columns, three of each net, centred. The
# compact die holds five, so one net has three; the choice and the columns'
# shift east of centre come from the compact outline's first drop map.
set first_net  VDD
set bump_shift 0.0
if {$::env(FLOW_OUTLINE) eq "compact"} {
    set first_net  VDD
    set bump_shift 0.0
}
# A study of other choices may set both from the environment.
if {[info exists ::env(FLOW_BUMP_FIRST)]} {
    set first_net $::env(FLOW_BUMP_FIRST)
}
if {[info exists ::env(FLOW_BUMP_SHIFT)]} {
    set bump_shift $::env(FLOW_BUMP_SHIFT)
}
if {$bump_shift != 0.0} {
    set bump_x0 [expr {$bump_x0 + $bump_shift}]
}
if {$bump_x0 < $pad_size / 2 || $bump_x0 + ($columns - 1) * $bump_pitch > $die_width - $pad_size / 2} {
    error "bump columns run within half a pad of the die's edge"
}
set first_kind [expr {$first_net eq "VDD" ? "POWER" : "GROUND"}]
set bump_y0    [expr {($die_height - ($bump_rows - 1) * $bump_pitch) / 2}]

# ----------------------------------------------------------------------------
# Strap sizes
# ----------------------------------------------------------------------------

# The spine's logic is as dense as the unit's, so its M5 and M6 straps take
# the unit's pitches.
set unit_power_file [open $::env(FLOW_UNIT_BUILD)/power.json]
set unit_power [read $unit_power_file]
close $unit_power_file
regexp {"m5_pitch_um": ([0-9.]+)} $unit_power -> m5_pitch
regexp {"m6_pitch_um": ([0-9.]+)} $unit_power -> m6_pitch

set m5_width 0.12
set m6_width 0.288
set m7_width 0.544
set m7_pitch 10.8
set unit_m7_pitch 5.4
set m8_width 2.0
set m8_pitch 24.0
set m9_width 2.0

# Vias above M5 get the deck's cut spacing: V6 and V7 cuts of 32 nm need
# 45 nm between them, and V8 cuts take the pitch that the GDS check passed.
set v6_cut_pitch {0.078 0.078}
set v7_cut_pitch {0.078 0.078}
set v8_cut_pitch {0.114 0.114}

# ----------------------------------------------------------------------------
# Grid
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

define_pdn_grid -name top
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width $m5_width -spacing [expr {$m5_pitch / 2 - $m5_width}] \
    -pitch $m5_pitch -offset [expr {$m5_pitch / 4}]
add_pdn_stripe -grid top -layer M6 -width $m6_width -spacing [expr {$m6_pitch / 2 - $m6_width}] \
    -pitch $m6_pitch -offset [expr {$m6_pitch / 4}]
add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing [expr {$m7_pitch / 2 - $m7_width}] \
    -pitch $m7_pitch -offset [expr {$m7_pitch / 4}]

# M8 and M9 bring the current of whole units to the bumps, at 0.4 ohm a
# square, and 2 um is the widest strap that the rules allow. Each M8 place
# therefore holds two straps and each bump column three, all under its pads.
# The grid generator drops a strap that comes within about 2 um of another
# of its net on these layers, hence the wide steps.
foreach shift {-3.2 3.2} {
    add_pdn_stripe -grid top -layer M8 -width $m8_width -spacing [expr {$m8_pitch / 2 - $m8_width}] \
        -pitch $m8_pitch -offset [expr {$bump_y0 - $core_y + $shift}] -starts_with $first_kind
}
foreach shift {-6.4 0.0 6.4} {
    add_pdn_stripe -grid top -layer M9 -width $m9_width -spacing [expr {$bump_pitch - $m9_width}] \
        -pitch [expr {2 * $bump_pitch}] -offset [expr {$bump_x0 - $core_x + $shift}] -starts_with $first_kind \
        -extend_to_boundary
}
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch $v6_cut_pitch
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch $v7_cut_pitch
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch $v8_cut_pitch

# Over each unit the M7 straps land on the unit's M6 supply pins. No signal
# crosses the units, so the straps there stand twice as dense as over the
# spine and tap every M6 pin each 5.4 um.
define_pdn_grid -name units -macro -cells salu_unit -halo {0 0 0 0}
add_pdn_stripe -grid units -layer M7 -width $m7_width -spacing [expr {$unit_m7_pitch / 2 - $m7_width}] \
    -pitch $unit_m7_pitch -offset [expr {$unit_m7_pitch / 4}]
add_pdn_connect -grid units -layers {M6 M7} -cut_pitch $v6_cut_pitch
add_pdn_connect -grid units -layers {M7 M8} -cut_pitch $v7_cut_pitch

pdngen

# The M9 straps reach the die edge, where the grid would take them for block
# pins. The top is fed only at its bumps, so these pins go.
foreach net {VDD VSS} {
    foreach port [[$block findNet $net] getBTerms] {
        foreach pin [$port getBPins] {
            odb::dbBPin_destroy $pin
        }
        odb::dbBTerm_destroy $port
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

# Each M6 supply pin of every unit must take V6 cuts from an M7 strap of
# its net.
set v6_centres {}
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach shape [$swire getWires] {
            if {![$shape isVia]} {
                continue
            }
            set via [$shape getBlockVia]
            if {$via eq "NULL"} {
                set via [$shape getTechVia]
            }
            if {[[$via getBottomLayer] getName] eq "M6"} {
                dict lappend v6_centres $net [list [expr {([$shape xMin] + [$shape xMax]) / 2}] \
                    [expr {([$shape yMin] + [$shape yMax]) / 2}]]
            }
        }
    }
}
set unit_pins 0
set bare_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "salu_unit"} {
        continue
    }
    lassign [$inst getLocation] origin_x origin_y
    foreach net {VDD VSS} {
        foreach pin [[[$inst getMaster] findMTerm $net] getMPins] {
            foreach box [$pin getGeometry] {
                if {[[$box getTechLayer] getName] ne "M6" || [$box getDX] < [$box getDY]} {
                    continue
                }
                incr unit_pins
                set x0 [expr {$origin_x + [$box xMin]}]
                set x1 [expr {$origin_x + [$box xMax]}]
                set y0 [expr {$origin_y + [$box yMin]}]
                set y1 [expr {$origin_y + [$box yMax]}]
                set landed 0
                foreach centre [dict get $v6_centres $net] {
                    lassign $centre x y
                    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
                        incr landed
                    }
                }
                if {$landed == 0} {
                    lappend bare_pins "[$inst getName] $net at y [expr {double($y0) / $dbu}]"
                }
            }
        }
    }
}
if {$unit_pins == 0 || [llength $bare_pins] > 0} {
    error "[llength $bare_pins] of $unit_pins unit supply pins on M6 take no V6 cut: [lrange $bare_pins 0 4]"
}
puts "power: all $unit_pins M6 supply pins of the units take V6 cuts from M7"

# The grid is judged from the bumps, which are no pins of the block.
foreach net {VDD VSS} {
    check_power_grid -net $net -dont_require_terminals
}

set settings [open $build/power.json w]
puts $settings [format {{"bump_pitch_um": %.3f, "pad_um": %.3f, "bump_x0_um": %.3f, "bump_y0_um": %.3f, "columns": %d, "rows": %d, "first_column": "%s", "m9_width_um": %.3f}} \
    $bump_pitch $pad_size $bump_x0 $bump_y0 $columns $bump_rows $first_net $m9_width]
close $settings

save_stage $::env(FLOW_OUTPUT)
