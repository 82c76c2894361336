# ============================================================================
# spares.tcl  --  spare cell groups on a regular pitch
# ============================================================================

# Writes $build/spares.json.

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Logic area
# ----------------------------------------------------------------------------

# At both levels the macros (banks, units) stand at the east end and the
# logic fills the core west of them, over its full height.
set core    [$block getCoreArea]
set macro_x [$core xMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set macro_x [expr {min($macro_x, [[$inst getBBox] xMin])}]
    }
}
set keepout 1.08
set spare_region [list [expr {double([$core xMin]) / $dbu}] [expr {double([$core yMin]) / $dbu}] \
    [expr {double($macro_x) / $dbu - $keepout}] [expr {double([$core yMax]) / $dbu}]]

# ----------------------------------------------------------------------------
# Group contents
# ----------------------------------------------------------------------------

# Gates in the first row of a group, the flops and the tie cell in the row
# below. Logic spares are SLVT, so that a patch on a setup path costs least;
# the flops are the design's own scan flop.
set spare_gates {
    inv_small  INVx1_ASAP7_75t_SL
    inv_large  INVx3_ASAP7_75t_SL
    buf_small  BUFx2_ASAP7_75t_SL
    buf_large  BUFx4_ASAP7_75t_SL
    nand2      NAND2x1_ASAP7_75t_SL
    nor2       NOR2x1_ASAP7_75t_SL
    and2       AND2x2_ASAP7_75t_SL
    or2        OR2x2_ASAP7_75t_SL
    aoi22      AOI22x1_ASAP7_75t_SL
    oai21      OAI21x1_ASAP7_75t_SL
    xor2       XOR2x1_ASAP7_75t_SL
}
set spare_flops {
    flop_a     SDFHx1_ASAP7_75t_L
    flop_b     SDFHx1_ASAP7_75t_L
}
set spare_tie TIELOx1_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Count and pitch
# ----------------------------------------------------------------------------

# About 1.5% of the logic cells that the final netlist will hold: the
# netlist's cells now, grown by the tree and repair as the floorplan allows.
set logic_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![string match TAPCELL* [$master getName]]} {
        incr logic_cells
    }
}
set spare_share  0.015
set cell_growth  1.24
set group_size   [expr {([llength $spare_gates] + [llength $spare_flops]) / 2}]
set spare_groups [expr {max(1, int(round($spare_share * $logic_cells * $cell_growth / $group_size)))}]

# Columns and rows of groups in the proportion of the region, so that the
# pitch is about the same both ways; the column count divides the groups
# where it can.
lassign $spare_region region_x0 region_y0 region_x1 region_y1
set region_width  [expr {$region_x1 - $region_x0}]
set region_height [expr {$region_y1 - $region_y0}]
set columns [expr {max(1, int(round(sqrt($spare_groups * $region_width / $region_height))))}]
foreach step {0 -1 1} {
    set trial [expr {$columns + $step}]
    if {$trial >= 1 && $spare_groups % $trial == 0} {
        set columns $trial
        break
    }
}
set rows    [expr {int(ceil(double($spare_groups) / $columns))}]
set pitch_x [expr {$region_width / $columns}]
set pitch_y [expr {$region_height / $rows}]
puts [format "spares: %d logic cells, %d groups of %d cells, %d x %d at %.2f x %.2f um" \
    $logic_cells $spare_groups [expr {[llength $spare_gates] / 2 + [llength $spare_flops] / 2}] \
    $columns $rows $pitch_x $pitch_y]

# ----------------------------------------------------------------------------
# Free sites
# ----------------------------------------------------------------------------

# Placed cells (taps, endcaps) and macros with their halo stay clear.
set taken {}
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlaps {x0 y0 x1 y1} {
    global taken
    foreach box $taken {
        lassign $box bx0 by0 bx1 by1
        if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
            return 1
        }
    }
    return 0
}

# The row whose bottom lies nearest to y, within the region.
proc row_near {y} {
    global block
    set best "NULL"
    set best_distance 1e30
    foreach row [$block getRows] {
        set row_y [[$row getBBox] yMin]
        set distance [expr {abs($row_y - $y)}]
        if {$distance < $best_distance} {
            set best $row
            set best_distance $distance
        }
    }
    return $best
}

proc row_below {row} {
    global block
    set y [[$row getBBox] yMin]
    set best "NULL"
    foreach other [$block getRows] {
        if {[[$other getBBox] yMax] == $y} {
            set best $other
        }
    }
    return $best
}

# Places cells side by side in a row from x on, each on a free site.
proc place_in_row {row x cells} {
    global taken
    set site  [[$row getSite] getWidth]
    set box   [$row getBBox]
    set x     [expr {[$box xMin] + (($x - [$box xMin]) / $site) * $site}]
    set y     [$box yMin]
    foreach inst $cells {
        set width [[$inst getMaster] getWidth]
        set height [[$inst getMaster] getHeight]
        while {[overlaps $x $y [expr {$x + $width}] [expr {$y + $height}]]} {
            incr x $site
        }
        if {$x + $width > [$box xMax]} {
            error "no free sites for spare [$inst getName] in row [$row getName]"
        }
        $inst setOrient [$row getOrient]
        $inst setLocation $x $y
        $inst setPlacementStatus LOCKED
        lappend taken [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
        set x [expr {$x + $width}]
    }
}

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

# Every input is tied low by the group's own tie cell and every output is
# open. The gates and ties are kept from repair; the flops stay free, since
# the tree builder stops on a kept flop, and no clock reaches them.
proc tie_inputs {inst net} {
    foreach term [$inst getITerms] {
        set type [[$term getMTerm] getSigType]
        if {[$term isInputSignal] && ($type eq "SIGNAL" || $type eq "CLOCK")} {
            $term connect $net
        }
    }
}

set group_width 0
foreach {function master} $spare_gates {
    incr group_width [[$db findMaster $master] getWidth]
}

set spare_list {}
set group 0
for {set row_index 0} {$row_index < $rows} {incr row_index} {
    for {set column 0} {$column < $columns && $group < $spare_groups} {incr column} {
        set name [format spare_g%02d $group]
        set center_x [expr {$region_x0 + ($column + 0.5) * $pitch_x}]
        set center_y [expr {$region_y1 - ($row_index + 0.5) * $pitch_y}]

        set tie_net [odb::dbNet_create $block ${name}_tie_lo]
        set tie [odb::dbInst_create $block [$db findMaster $spare_tie] ${name}_tie]
        [$tie findITerm L] connect $tie_net
        $tie setDoNotTouch 1

        set gates {}
        foreach {function master} $spare_gates {
            set inst [odb::dbInst_create $block [$db findMaster $master] ${name}_$function]
            tie_inputs $inst $tie_net
            $inst setDoNotTouch 1
            lappend gates $inst
            lappend spare_list [list [$inst getName] $function $master]
        }
        set flops {}
        foreach {function master} $spare_flops {
            set inst [odb::dbInst_create $block [$db findMaster $master] ${name}_$function]
            tie_inputs $inst $tie_net
            lappend flops $inst
            lappend spare_list [list [$inst getName] $function $master]
        }
        $tie_net setDoNotTouch 1

        set row [row_near [expr {int($center_y * $dbu)}]]
        set below [row_below $row]
        if {$below eq "NULL"} {
            error "no row below [$row getName] for $name"
        }
        set x [expr {int($center_x * $dbu) - $group_width / 2}]
        place_in_row $row $x $gates
        place_in_row $below $x [concat $flops [list $tie]]
        incr group
    }
}
global_connect

set spare_count [llength $spare_list]
puts [format "spares: %d cells and %d tie cells in %d groups" $spare_count $spare_groups $spare_groups]

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set report [open $build/spares.json w]
puts $report "{"
puts $report "  \"design\": \"$design\","
puts $report "  \"logic_cells\": $logic_cells,"
puts $report "  \"groups\": $spare_groups,"
puts $report "  \"columns\": $columns,"
puts $report "  \"rows\": $rows,"
puts $report [format {  "pitch_um": [%.3f, %.3f],} $pitch_x $pitch_y]
puts $report [format {  "region_um": [%.3f, %.3f, %.3f, %.3f],} {*}$spare_region]
puts $report "  \"tie\": \"$spare_tie\","
puts $report "  \"cells\": \["
set lines {}
foreach item $spare_list {
    lassign $item name function master
    set box [[$block findInst $name] getBBox]
    lappend lines [format {    {"name": "%s", "function": "%s", "master": "%s", "x": %.3f, "y": %.3f}} \
        $name $function $master [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}
puts $report [join $lines ",\n"]
puts $report "  \]"
puts $report "}"
close $report
