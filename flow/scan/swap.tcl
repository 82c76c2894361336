# ============================================================================
# swap.tcl  --  replace plain flops by their scan twins
# ============================================================================

# Each DFFHQN becomes the SDFH of the same drive and flavour, with its scan
# enable on scan_en. Scan inputs stay open until the chains are stitched.
# Flops without a twin (the reset synchronizers' DFFASRHQN) stay plain.

set block [ord::get_db_block]
set db    [ord::get_db]

set enable_port [$block findBTerm scan_en]
set enable_net  [$enable_port getNet]
if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block scan_en]
    $enable_port connect $enable_net
}

set swapped 0
set plain   {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL|R)$} $master -> drive flavour]} {
        set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
        set name [$inst getName]
        set pins {}
        foreach pin {D CLK QN} {
            lappend pins $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set inst [odb::dbInst_create $block $twin $name]
        foreach {pin net} $pins {
            if {$net ne "NULL"} {
                [$inst findITerm $pin] connect $net
            }
        }
        [$inst findITerm SE] connect $enable_net
        incr swapped
    } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $master]} {
        lappend plain "[$inst getName] $master"
    }
}

puts "scan swap: $swapped flops to scan twins, [llength $plain] left plain"
foreach line $plain {
    puts "  plain flop: $line"
}
