# ============================================================================
# synth.tcl  --  gatesyn synthesis of one level
# ============================================================================

# Settings come from the Makefile through the environment.
set top     $::env(SYNTH_TOP)
set out_dir $::env(SYNTH_OUT_DIR)

set_thread_count $::env(FLOW_THREADS)

# libraries: LVT first, the macro's zero-power copy last
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)

# registers as written, never as their complement
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# sources
foreach module $::env(SYNTH_BLACKBOX) {
    read_rtl -blackbox $module
}
read_rtl -top $top {*}$::env(SYNTH_RTL)
link_design $top

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Instantiated clock gates stay, also those whose enable synthesis could prove constant.
set clock_gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"]
if {[llength $clock_gates] > 0} {
    set_dont_touch $clock_gates
}

synthesize -stages $out_dir/stages

write_netlist $out_dir/$top.v
report_cell_usage > $out_dir/cell_usage.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 5 > $out_dir/timing.rpt
report_wns > $out_dir/wns.rpt
report_tns >> $out_dir/wns.rpt
