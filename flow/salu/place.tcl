# ============================================================================
# place.tcl  --  salu placement and scan stitching
# ============================================================================

source $::env(FLOW_ROOT)/flow/salu/setup.tcl

# The top's cells fill a small share of the spine. At a density of one half
# they gather by their pins and the units' ports instead of spreading out.
set place_density 0.5

source $::env(FLOW_ROOT)/flow/common/place.tcl
