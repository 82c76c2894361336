# ============================================================================
# eco_checks.tcl  --  checks that an IR ECO touched supplies alone
# ============================================================================
#
# Used by the compact outline's ECO. Release 1.0's ECO script holds the same
# checks inline and stays as it was signed off.

# Fails when any signal net has wire on M8 or M9, where the ECO adds straps,
# and checks both supply grids; prints the straps and via arrays added.
proc eco_checks {added_vias} {
    set tech [ord::get_db_tech]
    set signal_shapes 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
            continue
        }
        set decoder [odb::dbWireDecoder]
        $decoder begin [$net getWire]
        while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
            set layer [$decoder getLayer]
            if {$layer ne "NULL" && [$layer getName] in {M8 M9}} {
                incr signal_shapes
            }
        }
    }
    if {$signal_shapes > 0} {
        error "$signal_shapes signal wire pieces on M8 or M9"
    }
    set vias 0
    foreach entry $added_vias {
        incr vias [lindex $entry end]
    }
    puts "eco: [llength $added_vias] straps with $vias via arrays, no signal net touched"
    foreach net {VDD VSS} {
        check_power_grid -net $net -dont_require_terminals
    }
}
