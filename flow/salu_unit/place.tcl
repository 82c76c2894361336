# ============================================================================
# place.tcl  --  salu_unit placement and scan stitching
# ============================================================================

source $::env(FLOW_ROOT)/flow/salu_unit/setup.tcl

# The cells fill about a quarter of the area beside the macros. A density of
# one half keeps them together and leaves room for the tree and repair.
set place_density 0.5

source $::env(FLOW_ROOT)/flow/common/place.tcl
