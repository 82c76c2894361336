# ============================================================================
# checks.tcl  --  constraint, macro and supply checks of a placed unit
# ============================================================================

source $::env(FLOW_ROOT)/flow/salu_unit/setup.tcl

set block [ord::get_db_block]
set failures {}

# constraints that match nothing
foreach query $::unmatched_queries {
    lappend failures "constraint matches nothing: $query"
}

# unconstrained endpoints
estimate_parasitics -placement
check_setup -verbose -unconstrained_endpoints > $build/reports/unconstrained.rpt
set report [open $build/reports/unconstrained.rpt]
set unconstrained [string trim [read $report]]
close $report
if {$unconstrained ne ""} {
    lappend failures "unconstrained endpoints: [lindex [split $unconstrained \n] 0]"
}

# macros: placed, fixed, inside the core, on the grid, apart
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "macro $name is [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name leaves the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        lappend failures "macro $name is off the manufacturing grid"
    }
    foreach {other ox0 oy0 ox1 oy1} $boxes {
        if {[$box xMin] < $ox1 && $ox0 < [$box xMax] && [$box yMin] < $oy1 && $oy0 < [$box yMax]} {
            lappend failures "macro $name overlaps $other"
        }
    }
    lappend boxes $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
if {[llength $boxes] == 0} {
    lappend failures "no macro found"
}

# supplies: every supply pin on a net of its kind, and each grid whole
set open_supply 0
foreach inst [$block getInsts] {
    foreach pin [$inst getITerms] {
        set kind [[$pin getMTerm] getSigType]
        if {$kind ni {POWER GROUND}} {
            continue
        }
        set net [$pin getNet]
        if {$net eq "NULL" || [$net getSigType] ne $kind} {
            incr open_supply
        }
    }
}
if {$open_supply > 0} {
    lappend failures "$open_supply supply pins not on a supply net of their kind"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        lappend failures "grid of $net: $message"
    }
}

set report [open $::env(FLOW_OUTPUT) w]
foreach failure $failures {
    puts $report "FAIL $failure"
    puts "FAIL $failure"
}
puts $report "[llength $failures] failures"
close $report
if {[llength $failures] > 0} {
    error "[llength $failures] checks failed"
}
