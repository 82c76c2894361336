# ============================================================================
# abstract_own_inputs.tcl  --  salu_unit timing views, each input on its own
# ============================================================================

# A comparison, not a view that any stage reads: the unit's views as
# abstract.tcl writes them, but with each input of a gate timed on its own,
# as the top's views are (FLOW_VIEW_TIMING). The unit's own views keep the
# layout tool's default, since the top's layout reads them and releases 1.0
# and 1.1 must stay byte-equal.
source $::env(FLOW_VIEW_TIMING)
source $::env(FLOW_ROOT)/flow/salu_unit/abstract.tcl
