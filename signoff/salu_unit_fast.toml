# ==============================================================================
# salu_unit_fast.toml  --  sign-off of the unit of the speed grade (release 1.3)
# ==============================================================================

include = ["signoff/salu_unit.limits.toml", "signoff/salu_fast_goals.toml"]
name    = "salu_unit-fast"
design  = "designs/salu_unit_fast.json"

# The grade (make OUTLINE=fast) is built from revision SUB_FLOOR's patched
# sources, a copy in the grade's build folder, at a core period of 833 ps.
# The equivalence check compares the layout with that copy's synthesis.
[files]
synth = "build/fast/salu_unit/synth/salu_unit.v"
def   = "build/fast/salu_unit/final/salu_unit.def"
gds   = "build/fast/salu_unit/final/salu_unit.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/fast/salu_unit_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/fast/salu_unit_shift.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/fast/salu_unit_bist.sdc"]

# ------------------------------------------------------------------------------
# Benches
# ------------------------------------------------------------------------------
# The unit's own ports, where hz_match is seen in cycles whose pipe slots are
# empty. The top filters those bits before its decision.
[[extra_bench]]
top      = "salu_unit_tb"
files    = ["build/fast/src/tb/salu_unit_tb.sv"]
plusargs = ["+seed=1 +period_ns=0.833"]

# The core reset sweep at the unit's ring node and the result port's
# directed reset run, apart from the main runs, which a bench holds twelve
# of at most.
[[extra_bench]]
top      = "salu_tb"
files    = ["build/fast/src/tb/salu_ref_model.sv", "build/fast/src/tb/salu_tb.sv", "build/fast/src/tb/salu_ring_access_check.sv"]
plusargs = ["+test=ring_core_reset +period_ns=0.833", "+test=result_reset +period_ns=0.833", "+test=ring_reset_access +period_ns=0.833"]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------
# Every port is registered at the unit's edge. The shares of the core
# clock's ports are the grade's, split again at 833 ps in the timing budgets
# document, section 5.
[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name       = ["hz_match*"]
modes      = ["func", "bist"]
output_pct = [0, 82]

[[timing.port]]
name       = ["hz_index*"]
modes      = ["func", "bist"]
output_pct = [0, 78]

[[timing.port]]
name       = ["ctl_bist_busy"]
modes      = ["func", "bist"]
output_pct = [0, 65]

[[timing.port]]
name      = ["core_rst_n"]
modes     = ["func", "bist"]
input_pct = [0, 70]

[[timing.port]]
name      = ["xb_*", "cm_*", "ctl_idle"]
modes     = ["func", "bist"]
input_pct = [0, 45]

[[timing.port]]
name      = ["ring_in_*", "ring_rst_n", "ring_address*", "scan_in*"]
modes     = ["func", "bist"]
input_pct = [0, 40]

[[timing.port]]
name       = ["res_*", "ring_out_*", "scan_out*"]
modes      = ["func", "bist"]
output_pct = [0, 40]

[[timing.port]]
name   = ["core_clk", "ring_clk"]
driver = "BUFx8_ASAP7_75t_L"

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
# The flow reads a run-time copy of the kit's Liberty with the macro's power
# set to zero. Its power is the specification's macro_mw.
[[macro]]
name  = "fakeregfile_128x64"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib   = "build/fast/macros/fakeregfile_128x64.lib"
model = ["macros/fakeregfile_128x64.v"]

# ------------------------------------------------------------------------------
# Clock-domain crossings
# ------------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.request", "ring_reset_n"]
reason = "ring-side request of the handshake and the ring reset, each through salu_sync into core_clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.acknowledge"]
reason = "core-side acknowledge of the handshake, through salu_sync into ring_clk"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.frame_write", "u_ring_node.frame_address", "u_ring_node.frame_data"]
reason = "frame fields held by the ring side from request until acknowledge and cleared by the ring reset one ring edge after the node's ring_rst_n falls; read by core_clk only while the synchronized request is high and the synchronized ring reset is not, which falls within two core edges of ring_rst_n, before the fields change"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.response_refuse", "u_ring_node.response_data"]
reason = "response held by the core side from acknowledge until the request falls, read by ring_clk only when the synchronized acknowledge is seen. A core reset leaves it as it is, and only the ring reset clears it, with the ring side in reset too"

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "the unit's clock gates take scan_en as their test enable, so test_mode is a port of the fixed interface that no unit logic reads"

# ------------------------------------------------------------------------------
# Logic inserted by the flow
# ------------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are inserted after placement, and scan_en is low in function; the ECO splices SUB_FLOOR's flop into a chain"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------
# Power and drop are taken over the workload's steady state, not over its
# bring-up, BIST and drain, which would dilute the power-virus activity.
[power]
from_ns = "workload_start_ns"
to_ns   = "workload_end_ns"
