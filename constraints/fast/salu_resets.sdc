# ============================================================================
# fast/salu_resets.sdc  --  speed grade: bound on the asynchronous reset pins
# ============================================================================

# The shared port constraints bound the reset pins at 900 ps, below release
# 1.2's period. The grade bounds them as its clock crossings, below its own
# period; this later bound on the same pins takes the earlier one's place.
set_max_delay 700 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
