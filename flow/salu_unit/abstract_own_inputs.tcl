# ============================================================================
# abstract_own_inputs.tcl  --  salu_unit timing views, each input on its own
# ============================================================================

# The unit's views as abstract.tcl writes them, but with each input of a
# gate timed on its own, as the top's views are (FLOW_VIEW_TIMING): the speed
# grade's views, and for releases 1.0 to 1.2 a comparison that no stage
# reads. Those releases' own views keep the layout tool's default, since
# their tops read them and must stay byte-equal.
source $::env(FLOW_VIEW_TIMING)
source $::env(FLOW_ROOT)/flow/salu_unit/abstract.tcl
