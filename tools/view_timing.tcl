# ============================================================================
# view_timing.tcl  --  timer setting of the top's view sessions
# ============================================================================

# laypnr times two inputs of one gate that sit on one net as switching
# together, by default. OpenSTA, which sign-off, flat timing and the
# hand-off check use, times each input on its own. With the default, the
# top's slow view gave ring_in_data[1..4] a hold requirement 10.3 to 10.6
# ps above flat timing (through an AO332x1 whose A2 and A3 share the port's
# net) and every ring_in_data bit 5.3 ps more setup. The top's views are
# written as OpenSTA times the block.
set_joint_inputs 0
