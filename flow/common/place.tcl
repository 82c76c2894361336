# ============================================================================
# place.tcl  --  placement, scan stitching and repair
# ============================================================================

set stage_base [file rootname $::env(FLOW_OUTPUT)]

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

global_placement -timing_driven -density $place_density

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

source $::env(FLOW_ROOT)/flow/scan/stitch.tcl
global_connect
global_placement -incremental -density $place_density
write_verilog ${stage_base}_global.v
save_stage ${stage_base}_global.odb

# ----------------------------------------------------------------------------
# Repair and legal placement
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_design
global_connect
detailed_placement
improve_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 > $build/reports/place_setup.rpt
report_checks -path_delay min -group_path_count 5 > $build/reports/place_hold.rpt
report_worst_slack -max > $build/reports/place_wns.rpt
report_tns >> $build/reports/place_wns.rpt
report_worst_slack -min >> $build/reports/place_wns.rpt
report_design_area >> $build/reports/place_wns.rpt

write_verilog ${stage_base}.v
save_stage $::env(FLOW_OUTPUT)
