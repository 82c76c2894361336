# ============================================================================
# ir_eco_compact.tcl  --  supply straps added to the routed compact top, at
#                         places found by query
# ============================================================================
#
# The compact outline's IR ECO. Release 1.0's ECO (ir_eco.tcl) keeps its
# own straps, chosen on that outline's map; this script chooses its places
# from four queries and two rules, with no strap coordinate of its own:
#
#   1. the hot spots: the points of the pre-ECO sign-off run's drop report
#      (FLOW_ECO_DROP/NET.voltage.csv) that drop more than the net's ECO
#      target, grouped into tiles;
#   2. the bump feed points (FLOW_ECO_SOURCES): the M9 columns of each net;
#   3. the unit instances: the span of the units' column;
#   4. the existing strap tracks: every M8 and M9 shape of both nets.
#
#   Rule A: each free M8 track (a gap between M8 shapes that holds a strap
#   with its spacing) whose centre lies within a hot tile's rows gets a strap
#   of that tile's net, from the nearest column of the net west of the tile
#   to the nearest one east of it.
#   Rule B: each column of the net that such a strap reaches gets two more M9
#   straps, halfway between its existing ones, where they keep their spacing.
#
# FLOW_ECO_TARGET gives the share of each net's worst pre-ECO drop that the
# ECO must remove (0.25), so the hot threshold is the target itself.

set ::clock_tree_built 1
source $::env(FLOW_ROOT)/flow/salu/setup.tcl
source $::env(FLOW_ROOT)/eco/compact_straps.tcl

set drop_folder $::env(FLOW_ECO_DROP)
set cut         $::env(FLOW_ECO_TARGET)
set tile_um     12.0
set supply_v    0.7

# ----------------------------------------------------------------------------
# Query 1: hot spots from the pre-ECO drop report
# ----------------------------------------------------------------------------

# Worst drop of each net, and the tiles whose points drop more than the
# target (the worst drop less the share to remove).
proc hot_tiles {net} {
    global drop_folder tile_um supply_v cut
    set file [open $drop_folder/$net.voltage.csv]
    set header [gets $file]
    if {![string match "Instance,Terminal,Layer,X location,Y location,Voltage*" $header]} {
        error "unexpected header in $drop_folder/$net.voltage.csv: $header"
    }
    set points {}
    set worst 0.0
    while {[gets $file line] >= 0} {
        set fields [split $line ,]
        if {[llength $fields] != 6} {
            error "unparsed line in $net.voltage.csv: $line"
        }
        lassign $fields name terminal layer x y volts
        set drop [expr {$net eq "VDD" ? $supply_v - $volts : $volts}]
        lappend points $x $y $drop
        set worst [expr {max($worst, $drop)}]
    }
    close $file
    if {[llength $points] == 0} {
        error "no points in $net.voltage.csv"
    }
    set target [expr {(1.0 - $cut) * $worst}]
    set tiles {}
    foreach {x y drop} $points {
        if {$drop > $target} {
            set key [list [expr {int(floor($x / $tile_um))}] [expr {int(floor($y / $tile_um))}]]
            if {![dict exists $tiles $key] || [dict get $tiles $key] < $drop} {
                dict set tiles $key $drop
            }
        }
    }
    puts [format "eco: %s worst %.2f mV, target %.2f mV, %d hot tiles of %.0f um" \
        $net [expr {$worst * 1e3}] [expr {$target * 1e3}] [dict size $tiles] $tile_um]
    return [list $worst $target $tiles]
}

# ----------------------------------------------------------------------------
# Query 2: the bump columns of each net, from the feed points
# ----------------------------------------------------------------------------

set file [open $::env(FLOW_ECO_SOURCES)]
set text [read $file]
close $file
set columns {}
foreach net {VDD VSS} {
    if {![regexp "sources\\.$net = \\\[(.*?)\\\]\n" $text -> list]} {
        error "no feed points of $net in $::env(FLOW_ECO_SOURCES)"
    }
    set xs {}
    foreach {all x y} [regexp -all -inline {\["M9", ([0-9.]+), ([0-9.]+)\]} $list] {
        lappend xs $x
    }
    # A column's feed points lie on its straps, a few um apart: the column
    # is the mean of a group of straps closer than half a bump pitch.
    set groups {}
    foreach x [lsort -real -unique $xs] {
        if {[llength $groups] > 0 && $x - [lindex $groups end end] < 24.0} {
            lset groups end [concat [lindex $groups end] $x]
        } else {
            lappend groups [list $x]
        }
    }
    dict set columns $net [lmap group $groups {expr {[tcl::mathop::+ {*}$group] / [llength $group]}}]
    puts "eco: $net columns at x [lmap x [dict get $columns $net] {format %.2f $x}] um"
}

# ----------------------------------------------------------------------------
# Query 3: the units' column
# ----------------------------------------------------------------------------

# Each unit draws its current through all of its M6 supply pins, which its
# M7 straps join over its whole height, so a hot tile over a unit takes
# straps over that unit's height.
set units_x0 1e9
set units_x1 -1e9
set unit_rows {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "salu_unit"} {
        set box [$inst getBBox]
        set units_x0 [expr {min($units_x0, [$box xMin] / double($dbu))}]
        set units_x1 [expr {max($units_x1, [$box xMax] / double($dbu))}]
        lappend unit_rows [list [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
}
if {$units_x1 < $units_x0} {
    error "no salu_unit instance in the layout"
}
set die [$block getDieArea]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]

# ----------------------------------------------------------------------------
# Query 4: free M8 tracks between the existing M8 shapes
# ----------------------------------------------------------------------------

# The centres of the gaps between M8 shapes over an x span that hold a strap
# of 1.44 um at least with 1 um on each side.
proc free_tracks {x0_um x1_um} {
    global m8_shapes dbu min_spacing die_y1
    set edges {}
    foreach shape $m8_shapes {
        lassign $shape net sx0 sy0 sx1 sy1
        if {$sx1 / double($dbu) <= $x0_um - $min_spacing || $sx0 / double($dbu) >= $x1_um + $min_spacing} {
            continue
        }
        lappend edges [list [expr {$sy0 / double($dbu)}] [expr {$sy1 / double($dbu)}]]
    }
    set edges [lsort -real -index 0 $edges]
    set tracks {}
    set top 0.0
    foreach edge $edges {
        lassign $edge y0 y1
        if {$y0 - $top >= $::least_width + 2 * $min_spacing} {
            lappend tracks [expr {round(($top + $y0) / 2 * 1000) / 1000.0}]
        }
        set top [expr {max($top, $y1)}]
    }
    return $tracks
}

# Where the net's straps on a layer reach furthest west or east.
proc strap_end {net layer side} {
    global stripes dbu
    set ends {}
    foreach box [dict get $stripes $net,$layer] {
        lassign $box sx0 sy0 sx1 sy1
        lappend ends [expr {($side eq "west" ? $sx0 : $sx1) / double($dbu)}]
    }
    return [expr {$side eq "west" ? [tcl::mathfunc::min {*}$ends] : [tcl::mathfunc::max {*}$ends]}]
}

# ----------------------------------------------------------------------------
# Rule A: straps across the hot tiles between columns of their net
# ----------------------------------------------------------------------------

set reached {}
set added {}
set all_windows {}
foreach net {VDD VSS} {
    lassign [hot_tiles $net] worst target tiles
    # Windows: each hot tile's row, widened to the height of a unit under
    # it, with a margin of one tile row each way, since the straps also carry
    # the current of the tiles beside a hot one. Tiles over the spine and
    # over the units make windows apart, and windows of one kind that share
    # rows are merged, with the x span of all their tiles.
    set windows {}
    dict for {key drop} $tiles {
        lassign $key column row
        set x0 [expr {$column * $tile_um}]
        set x1 [expr {$x0 + $tile_um}]
        set y0 [expr {$row * $tile_um}]
        set y1 [expr {$y0 + $tile_um}]
        set over_units [expr {$x0 + $tile_um / 2 > $units_x0}]
        if {$over_units} {
            foreach unit $unit_rows {
                lassign $unit unit_y0 unit_y1
                if {$unit_y0 < $y1 && $unit_y1 > $y0} {
                    set y0 [expr {min($y0, $unit_y0)}]
                    set y1 [expr {max($y1, $unit_y1)}]
                }
            }
        }
        lappend windows [list $over_units [expr {max(0.0, $y0 - $tile_um)}] \
            [expr {min($die_y1, $y1 + $tile_um)}] $x0 $x1 [expr {$drop / $target}]]
    }
    set merged {}
    foreach kind {0 1} {
        set last {}
        foreach window [lsort -real -index 1 [lsearch -all -inline -index 0 $windows $kind]] {
            lassign $window kind y0 y1 x0 x1 heat
            if {$last ne {} && $y0 < [lindex $last 1]} {
                lassign $last a b c d e
                set last [list $a [expr {max($b, $y1)}] [expr {min($c, $x0)}] [expr {max($d, $x1)}] [expr {max($e, $heat)}]]
            } else {
                if {$last ne {}} {
                    lappend merged $last
                }
                set last [list $y0 $y1 $x0 $x1 $heat]
            }
        }
        if {$last ne {}} {
            lappend merged $last
        }
    }
    foreach window $merged {
        lassign $window y0 y1 x0 x1 heat
        # The nearest column of the net west and east of the hot span. With
        # no column on a side, the straps reach the outermost M7 strap of the
        # net there, which the grid's M8 straps may not, and Rule C applies.
        set west {}
        set east {}
        foreach x [dict get $columns $net] {
            if {$x <= $x0} {
                set west $x
            } elseif {$x >= $x1 && $east eq {}} {
                set east $x
            }
        }
        set start [expr {$west eq {} ? [strap_end $net M7 west] : $west - 1.0}]
        set end   [expr {$east eq {} ? [strap_end $net M7 east] : $east + 1.0}]
        foreach column [list $west $east] {
            if {$column ne {}} {
                dict set reached $net $column 1
            }
        }
        # Rule C: a window with no column of its net on one side gets an M9
        # strap of the net there, at the end of the grid's M8 straps, which
        # joins the window's straps to the net's straps north and south.
        if {$west eq {}} {
            dict set edge_straps $net [expr {[strap_end $net M8 west] + 1.0}] 1
        }
        if {$east eq {}} {
            dict set edge_straps $net [expr {[strap_end $net M8 east] - 1.0}] 1
        }
        lappend all_windows [list $net $y0 $y1 $start $end $heat]
        dict set centre_straps $net [list $x0 $x1] 1
        puts [format "eco: %s window y %.2f to %.2f, hot x %.2f to %.2f, heat %.3f, straps from x %.2f to %.2f" \
            $net $y0 $y1 $x0 $x1 $heat $start $end]
    }
}

# Windows of both nets share the free tracks: hottest first (worst drop over
# the net's target), each takes every second free track in its rows, and a
# second round gives out what is left in the same order.
set all_windows [lsort -real -decreasing -index 5 $all_windows]
foreach round {1 2} {
    foreach window $all_windows {
        lassign $window net y0 y1 start end
        set index 0
        foreach y [free_tracks $start $end] {
            if {$y < $y0 || $y >= $y1} {
                continue
            }
            if {$round == 1 && [incr index] % 2 == 0} {
                continue
            }
            add_strap $net $y $start $end
            lappend added [list $net $y $start $end]
        }
    }
}

# Rule D: each window gets an M9 strap of its net over the middle of its hot
# span, or at the nearest place within the span that keeps the spacing to
# every M9 strap, which joins the window's straps to those of the rows
# north and south.
proc m9_free {x_um} {
    global stripes dbu min_spacing columns
    # The bump columns keep the room between their straps for Rule B.
    foreach other {VDD VSS} {
        foreach column [dict get $columns $other] {
            if {abs($x_um - $column) < 6.4 + 2.0 + $min_spacing} {
                return 0
            }
        }
    }
    foreach other {VDD VSS} {
        foreach box [dict get $stripes $other,M9] {
            lassign $box sx0 sy0 sx1 sy1
            if {$sx1 / double($dbu) > $x_um - 1.0 - $min_spacing && $sx0 / double($dbu) < $x_um + 1.0 + $min_spacing} {
                return 0
            }
        }
    }
    return 1
}
foreach net [expr {[info exists centre_straps] ? [dict keys $centre_straps] : {}}] {
    foreach span [dict keys [dict get $centre_straps $net]] {
        lassign $span x0 x1
        set middle [expr {($x0 + $x1) / 2}]
        for {set step 0} {$step <= ($x1 - $x0) / 2 / 0.048} {incr step} {
            set found {}
            foreach x [list [expr {$middle + $step * 0.048}] [expr {$middle - $step * 0.048}]] {
                set x [expr {round($x / 0.048) * 0.048}]
                if {$x - 1.0 >= $x0 - 1e-6 && $x + 1.0 <= $x1 + 1e-6 && [m9_free $x]} {
                    set found $x
                    break
                }
            }
            if {$found ne {}} {
                add_column_strap $net $found
                break
            }
        }
    }
}

foreach net [expr {[info exists edge_straps] ? [dict keys $edge_straps] : {}}] {
    foreach x [lsort -real [dict keys [dict get $edge_straps $net]]] {
        add_column_strap $net $x
    }
}

# ----------------------------------------------------------------------------
# Rule B: more M9 straps in the columns that the new straps reach
# ----------------------------------------------------------------------------

# A column's three straps stand 6.4 um apart, so a 2 um strap halfway
# between two of them keeps 1.2 um to each.
foreach net [dict keys $reached] {
    foreach column [lsort -real [dict keys [dict get $reached $net]]] {
        set straps {}
        foreach box [dict get $stripes $net,M9] {
            lassign $box sx0 sy0 sx1 sy1
            set x [expr {($sx0 + $sx1) / 2.0 / $dbu}]
            if {abs($x - $column) < 12.0} {
                lappend straps $x
            }
        }
        set straps [lsort -real -unique $straps]
        foreach left [lrange $straps 0 end-1] right [lrange $straps 1 end] {
            add_column_strap $net [expr {round(($left + $right) / 2 * 1000) / 1000.0}]
        }
    }
}

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

source $::env(FLOW_ROOT)/eco/eco_checks.tcl
eco_checks $added_vias

write_verilog [file rootname $::env(FLOW_OUTPUT)].v
save_stage $::env(FLOW_OUTPUT)
