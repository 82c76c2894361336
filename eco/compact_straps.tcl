# ============================================================================
# compact_straps.tcl  --  M8 and M9 supply straps for the compact outline's
#                         IR ECO
# ============================================================================
#
# Release 1.0's ECO keeps its own procedures (straps.tcl), which expect the
# via masters of that outline's grid. These take the masters that the
# compact grid has: a strap gets the widest width for which the grid holds an
# M7-M8 via master of that height, and its M8-M9 vias the tallest M8-M9
# master that fits inside it.

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
    global dbu
    return [expr {round($value * $dbu)}]
}

# Long M8 and M9 edges need 1 um between them.
set min_spacing 1.0

# Stripes of each net by layer, the via masters by their cut layers and
# height, and every M8 shape of either net.
set stripes {}
set m7_m8_masters {}
set m8_m9_masters {}
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia]} {
                set via [$shape getBlockVia]
                if {$via eq "NULL"} {
                    continue
                }
                switch -glob [$via getName] {
                    via7_8_* {dict set m7_m8_masters [lindex [split [$via getName] _] 3] $via}
                    via8_9_* {dict set m8_m9_masters [lindex [split [$via getName] _] 3] $via}
                }
                continue
            }
            dict lappend stripes $net,[[$shape getTechLayer] getName] \
                [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
}
set m8_shapes {}
foreach net {VDD VSS} {
    foreach box [expr {[dict exists $stripes $net,M8] ? [dict get $stripes $net,M8] : {}}] {
        lappend m8_shapes [list $net {*}$box]
    }
}
if {[dict size $m7_m8_masters] == 0 || [dict size $m8_m9_masters] == 0} {
    error "the grid holds no M7-M8 or M8-M9 via master to copy"
}
set added_vias {}

# The widest strap in a room (dbu), at least 1.3 um, and its two via
# masters. The grid's narrower masters serve short straps of the units.
set least_width 1.3
proc strap_vias {room} {
    global m7_m8_masters m8_m9_masters least_width
    set width 0
    foreach height [dict keys $m7_m8_masters] {
        if {$height <= $room && $height > $width && $height >= [um $least_width]} {
            set width $height
        }
    }
    set upper 0
    foreach height [dict keys $m8_m9_masters] {
        if {$height <= $width && $height > $upper} {
            set upper $height
        }
    }
    if {$width == 0 || $upper == 0} {
        return {}
    }
    return [list $width [dict get $m7_m8_masters $width] [dict get $m8_m9_masters $upper]]
}

# An M8 strap of a net centred at y from x0 to x1, as wide as the room
# between its M8 neighbours allows, with vias onto every M7 and M9 strap of
# its net that it crosses whole.
proc add_strap {net y_um x0_um x1_um} {
    global block tech stripes m8_shapes min_spacing added_vias
    set x0 [um $x0_um]
    set x1 [um $x1_um]
    set centre [um $y_um]
    set below -1e9
    set above 1e9
    foreach shape $m8_shapes {
        lassign $shape other sx0 sy0 sx1 sy1
        if {$sx1 <= $x0 - [um $min_spacing] || $sx0 >= $x1 + [um $min_spacing]} {
            continue
        }
        if {$sy0 < $centre && $sy1 > $centre} {
            error "strap $net at y $y_um lies on an M8 shape of $other"
        }
        if {$sy1 <= $centre} {
            set below [expr {max($below, $sy1)}]
        } else {
            set above [expr {min($above, $sy0)}]
        }
    }
    set room [expr {2 * min($centre - $below, $above - $centre) - 2 * [um $min_spacing]}]
    set vias [strap_vias $room]
    if {$vias eq {}} {
        error "strap $net at y $y_um has [expr {$room / 1000.0}] um of room"
    }
    lassign $vias width via_m7_m8 via_m8_m9
    set y0 [expr {$centre - $width / 2}]
    set y1 [expr {$y0 + $width}]

    set swire [odb::dbSWire_create [$block findNet $net] ROUTED]
    odb::dbSBox_create $swire [$tech findLayer M8] $x0 $y0 $x1 $y1 STRIPE
    lappend m8_shapes [list $net $x0 $y0 $x1 $y1]
    dict lappend stripes $net,M8 [list $x0 $y0 $x1 $y1]

    set count 0
    foreach {layer master} [list M7 $via_m7_m8 M9 $via_m8_m9] {
        foreach box [dict get $stripes $net,$layer] {
            lassign $box sx0 sy0 sx1 sy1
            if {$sx0 < $x0 || $sx1 > $x1 || $sy0 > $y0 || $sy1 < $y1} {
                continue
            }
            odb::dbSBox_create $swire $master [expr {($sx0 + $sx1) / 2}] [expr {($y0 + $y1) / 2}] STRIPE
            incr count
        }
    }
    lappend added_vias [list M8 $net $y_um [expr {$width / 1000.0}] $count]
    puts [format "eco: %s strap on M8 at y %.3f, %.3f um wide, from x %.3f to %.3f with %d vias" \
        $net $y_um [expr {$width / 1000.0}] $x0_um $x1_um $count]
}

# An M9 strap of a net, 2 um wide, over the whole die height, with vias onto
# every M8 strap of its net that crosses it.
proc add_column_strap {net x_um} {
    global block tech stripes m8_shapes min_spacing added_vias m8_m9_masters
    set die [$block getDieArea]
    set x0 [um [expr {$x_um - 1.0}]]
    set x1 [um [expr {$x_um + 1.0}]]
    foreach other {VDD VSS} {
        foreach box [dict get $stripes $other,M9] {
            lassign $box sx0 sy0 sx1 sy1
            if {$sx1 > $x0 - [um $min_spacing] && $sx0 < $x1 + [um $min_spacing]} {
                error "M9 strap $net at x $x_um comes within $min_spacing um of an M9 strap of $other"
            }
        }
    }
    set swire [odb::dbSWire_create [$block findNet $net] ROUTED]
    odb::dbSBox_create $swire [$tech findLayer M9] $x0 [$die yMin] $x1 [$die yMax] STRIPE
    dict lappend stripes $net,M9 [list $x0 [$die yMin] $x1 [$die yMax]]

    set count 0
    foreach shape $m8_shapes {
        lassign $shape other sx0 sy0 sx1 sy1
        if {$other ne $net || $sx0 > $x0 || $sx1 < $x1} {
            continue
        }
        set vias [strap_vias [expr {$sy1 - $sy0}]]
        if {$vias eq {}} {
            continue
        }
        odb::dbSBox_create $swire [lindex $vias 2] [um $x_um] [expr {($sy0 + $sy1) / 2}] STRIPE
        incr count
    }
    lappend added_vias [list M9 $net $x_um 2.0 $count]
    puts [format "eco: %s strap on M9 at x %.3f with %d vias" $net $x_um $count]
}
