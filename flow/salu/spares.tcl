# ============================================================================
# spares.tcl  --  salu spare cells along the spine
# ============================================================================

# The groups spread along the spine west of the unit column, where the
# crossbar, deferred-key table, decision logic and ring node lie.
source $::env(FLOW_ROOT)/flow/salu/setup.tcl
source $::env(FLOW_ROOT)/flow/common/spares.tcl

save_stage $::env(FLOW_OUTPUT)
