# ============================================================================
# clock.tcl  --  salu_unit clock trees and timing repair
# ============================================================================

source $::env(FLOW_ROOT)/flow/salu_unit/setup.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Macro clock pins off the tree
# ----------------------------------------------------------------------------

# The tree builder would give the banks a tree of their own, balanced apart
# from the registers that feed them. Their clock pins are taken off here and
# joined to the register tree once it stands.
set macro_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach name {rclk wclk} {
        set pin [$inst findITerm $name]
        lappend macro_clock_pins $pin [[$pin getNet] getName]
        $pin disconnect
    }
}

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# Every port that switches gets a buffer of its own, so that the top drives
# and loads one known cell.
buffer_ports
detailed_placement

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# Clock wires go on M5 and above, with far less resistance than the
# platform's estimate.
set_wire_rc -clock -layer M5

# LVT buffers only, and a bound on skew so that the tree does not spend it
# on timing.
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -root_buf BUFx12_ASAP7_75t_L -max_skew 30

# ----------------------------------------------------------------------------
# Macro clock pins on the register tree
# ----------------------------------------------------------------------------

# Most registers sit behind clock gates, so a bank cannot share their leaf
# nets. Each bank gets a buffer of its own in the channel beside its clock
# pins, fed from the net of the tree's root buffer. The bank is then clocked
# a little ahead of the registers (20 ps at the slow corner), which eases
# its 50 ps hold and costs no setup that its paths need.
set settings_file [open $build/floorplan.json]
regexp {"keepout_um": ([0-9.]+)} [read $settings_file] -> keepout
close $settings_file

# The channels' density limits served the global placement. They come off
# now, so that these buffers and the hold cells of the bank pins can stand
# in the channels beside the pins.
foreach blockage [$block getBlockages] {
    odb::dbBlockage_destroy $blockage
}

set macro_buffer [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set row_step     [expr {round(0.27 * $dbu)}]
set hung {}
foreach {pin root} $macro_clock_pins {
    set inst [$pin getInst]
    set name [$inst getName]
    if {![dict exists $hung $name]} {
        set root_buffer [[lindex [[$block findNet $root] getITerms] 0] getInst]
        set feed   [[$root_buffer findITerm Y] getNet]
        set index  [dict size $hung]
        set buffer [odb::dbInst_create $block $macro_buffer clkbuf_macro_$index]
        set net    [odb::dbNet_create $block clknet_macro_$index]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $feed
        [$buffer findITerm Y] connect $net

        # in the channel, just outside the keep-out, level with the pins
        lassign [$pin getAvgXY] found pin_x pin_y
        set box [$inst getBBox]
        if {$pin_x < ([$box xMin] + [$box xMax]) / 2} {
            set x [expr {[$box xMin] - round($keepout * $dbu) - [$macro_buffer getWidth]}]
        } else {
            set x [expr {[$box xMax] + round($keepout * $dbu)}]
        }
        $buffer setLocation $x [expr {$pin_y - $pin_y % $row_step}]
        $buffer setPlacementStatus PLACED
        dict set hung $name $net
        puts "clock: $name on clkbuf_macro_$index from [$feed getName]"
    }
    $pin connect [dict get $hung $name]
}
set_propagated_clock [all_clocks]
global_connect

# Repair moves cells towards their drivers, which would pull these buffers
# away from the banks, so they are fixed once legal.
detailed_placement
for {set index 0} {$index < [dict size $hung]} {incr index} {
    [$block findInst clkbuf_macro_$index] setPlacementStatus FIRM
}
set_dont_touch [get_cells clkbuf_macro_*]

# ----------------------------------------------------------------------------
# Constraints on the built tree
# ----------------------------------------------------------------------------

# Port budgets count from the registers' mean clock arrival once the tree
# stands, so the constraints are read again.
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
free_test_controls

set macros       [macro_hold_margin]
set macro_inputs [get_pins -of_objects $macros -filter "direction == input"]

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# Setup is repaired at the slow corner and hold at the fast one, both loaded.
estimate_parasitics -placement
repair_design
repair_timing -setup_margin 10 -hold_margin 10
global_connect
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_clock_skew > $build/reports/clock_skew.rpt
report_clock_latency > $build/reports/clock_latency.rpt
report_checks -path_delay max -corner slow -group_path_count 5 > $build/reports/clock_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 > $build/reports/clock_hold.rpt
report_checks -path_delay min -corner fast -to $macro_inputs -group_path_count 3 \
    > $build/reports/clock_macro_hold.rpt
report_worst_slack -max > $build/reports/clock_wns.rpt
report_tns >> $build/reports/clock_wns.rpt
report_worst_slack -min >> $build/reports/clock_wns.rpt
report_design_area >> $build/reports/clock_wns.rpt
report_net scan_en > $build/reports/clock_scan_en.rpt

write_verilog [file rootname $::env(FLOW_OUTPUT)].v
save_stage $::env(FLOW_OUTPUT)
