# ============================================================================
# ir_probe.tcl  --  static drop of a candidate top layout, for choosing an
#                   IR ECO's changes
# ============================================================================
#
# Reads a top layout (DEF) with the units' abstract, gives every instance the
# power that a sign-off run of the top computed for it (power/instances.tsv),
# feeds each supply net at the committed bump feed points, and solves the
# static drop with OpenROAD's grid analysis. It judges nothing: its figures
# rank candidates, and only the sign-off run's figures count.
#
# Settings from the environment:
#   PROBE_DEF      the layout
#   PROBE_LEFS     LEF files beside the platform's (the unit's abstract)
#   PROBE_POWER    instances.tsv of a top sign-off run
#   PROBE_UNIT     the unit's sign-off report.json, whose power_mw each unit
#                  instance draws
#   PROBE_SOURCES  the bump feed points (signoff/salu_bumps_OUTLINE.toml)
#   PROBE_ZERO     optional: instance name patterns whose power is set to zero
#   PROBE_OUT      folder for NET.voltage.csv and summary.txt
#
# The platform's technology LEF gives no resistances, so the sheet (ohm a
# square) and cut (ohm a cut) resistances that the sign-off runs' drop
# reports state are set here.
set sheet_ohms {
    M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.38 M7 0.401 M8 0.401 M9 0.401
    V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3
}

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeregfile_128x64.lef
foreach lef $::env(PROBE_LEFS) {
    read_lef $lef
}
read_def $::env(PROBE_DEF)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set out   $::env(PROBE_OUT)
file mkdir $out

dict for {layer ohms} $sheet_ohms {
    [$tech findLayer $layer] setResistance $ohms
}

# Instance powers, zero for the listed patterns
set zero [expr {[info exists ::env(PROBE_ZERO)] ? $::env(PROBE_ZERO) : {}}]
set watts {}
set file [open $::env(PROBE_POWER)]
gets $file header
if {[lindex [split $header \t] 0] ne "instance" || [lindex [split $header \t] end] ne "total_w"} {
    error "unexpected header in $::env(PROBE_POWER): $header"
}
while {[gets $file line] >= 0} {
    set fields [split $line \t]
    dict set watts [lindex $fields 0] [lindex $fields end]
}
close $file

set file [open $::env(PROBE_UNIT)]
set report [read $file]
close $file
if {![regexp {"power_mw": ([0-9.eE+-]+)} $report -> unit_mw]} {
    error "no power_mw in $::env(PROBE_UNIT)"
}

set zeroed_w 0.0
set total_w  0.0
set found    0
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {![dict exists $watts $name]} {
        continue
    }
    incr found
    set power [dict get $watts $name]
    if {[[$inst getMaster] getName] eq "salu_unit"} {
        set power [expr {$unit_mw * 1e-3}]
    }
    foreach pattern $zero {
        if {[string match $pattern $name]} {
            set zeroed_w [expr {$zeroed_w + $power}]
            set power 0.0
            break
        }
    }
    set total_w [expr {$total_w + $power}]
    psm::set_inst_power $inst [sta::cmd_scene] $power
}
if {$found < [dict size $watts] * 0.99} {
    error "only $found of [dict size $watts] instances of the power list are in the layout"
}

# Feed points: each a 2 um square on its M9 strap
set file [open $::env(PROBE_SOURCES)]
set text [read $file]
close $file
set sources {}
foreach net {VDD VSS} {
    if {![regexp "sources\\.$net = \\\[(.*?)\\\]\n" $text -> list]} {
        error "no sources for $net in $::env(PROBE_SOURCES)"
    }
    dict set sources $net [regexp -all -inline {\["M9", ([0-9.]+), ([0-9.]+)\]} $list]
}

set summary [open $out/summary.txt w]
puts $summary [format "power %.3f mW in %d instances, %.3f mW set to zero" \
    [expr {$total_w * 1e3}] $found [expr {$zeroed_w * 1e3}]]
foreach net {VDD VSS} {
    set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? 0.7 : 0.0}]
}
foreach net {VDD VSS} {
    set supply [$block findNet $net]
    foreach port [$supply getBTerms] {
        foreach pin [$port getBPins] {
            odb::dbBPin_destroy $pin
        }
    }
    set port [lindex [$supply getBTerms] 0]
    if {$port eq ""} {
        set port [odb::dbBTerm_create $supply ${net}_bumps]
    }
    set pin [odb::dbBPin_create $port]
    foreach {all x y} [dict get $sources $net] {
        odb::dbBox_create $pin [$tech findLayer M9] [expr {round(($x - 1.0) * $dbu)}] [expr {round($y * $dbu)}] \
            [expr {round(($x + 1.0) * $dbu)}] [expr {round(($y + 2.0) * $dbu)}]
    }
    $pin setPlacementStatus FIRM
    analyze_power_grid -net $net -voltage_file $out/$net.voltage.csv

    # Worst drop and its place
    set file [open $out/$net.voltage.csv]
    gets $file
    set worst 0.0
    set place {}
    while {[gets $file line] >= 0} {
        lassign [split $line ,] name terminal layer x y volts
        set drop [expr {$net eq "VDD" ? 0.7 - $volts : $volts}]
        if {$drop > $worst} {
            set worst $drop
            set place [list $name $x $y]
        }
    }
    close $file
    puts $summary [format "%s worst %.2f mV at %s (%s, %s)" $net [expr {$worst * 1e3}] {*}$place]
}
close $summary
puts [read [open $out/summary.txt]]
