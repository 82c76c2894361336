# ============================================================================
# abstract.tcl  --  salu_unit LEF and timing view for the top
# ============================================================================

# One corner a session: FLOW_VIEW_CORNER names it, and FLOW_CELL_LIBS holds
# that corner's libraries.
source $::env(FLOW_ROOT)/flow/salu_unit/setup.tcl

set corner $::env(FLOW_VIEW_CORNER)
set views  [file dirname $::env(FLOW_OUTPUT)]

# The timing view leaves out the ports' driving cells, which would count
# into every arc. The top's own drivers stand for them there.
set_input_transition 0 [all_inputs]

# The views are of the placed unit with ideal clocks, until the routed unit
# replaces them.
estimate_parasitics -placement
write_timing_model -library_name salu_unit_$corner -cell_name salu_unit $views/salu_unit_$corner.lib

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(FLOW_OUTPUT)
}
