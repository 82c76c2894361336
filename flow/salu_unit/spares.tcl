# ============================================================================
# spares.tcl  --  salu_unit spare cells west of the bank row
# ============================================================================

# The groups spread over the logic west of the banks, beside the register
# block, the ring node and both lanes.
source $::env(FLOW_ROOT)/flow/salu_unit/setup.tcl
source $::env(FLOW_ROOT)/flow/common/spares.tcl

save_stage $::env(FLOW_OUTPUT)
