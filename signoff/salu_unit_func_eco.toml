# ==============================================================================
# salu_unit_func_eco.toml  --  sign-off of the unit after revision SUB_FLOOR
# ==============================================================================

include = ["signoff/salu_unit.limits.toml", "signoff/salu_unit_func_goals.toml"]
name    = "salu_unit-func"
design  = "designs/salu_unit_func.json"

# The revision is a metal-only ECO on the 1.2 base's routed unit. Its sources
# are the patched copy that make func-sources writes, and the equivalence
# check compares with that copy's synthesis.
[vars]
variant = "spare"

[files]
synth = "build/func/salu_unit/synth/salu_unit.v"
def   = "build/$variant/salu_unit_func/final/salu_unit.def"
gds   = "build/$variant/salu_unit_func/final/salu_unit.gds"

# ------------------------------------------------------------------------------
# Frozen design
# ------------------------------------------------------------------------------
# Spare cells take the new logic, so every cell keeps its master and place
# and only metal changes. The netlist and logic change by design.
[frozen]
start  = "build/$variant/salu_unit/final/salu_unit.def"
keep   = ["ports", "placement", "base_layers", "pins", "pin_order", "outline"]
reason = "metal-only functional ECO on the routed 1.2 base: spare cells joined by new wires"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/salu_unit_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/salu_unit_shift.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/salu_unit_bist.sdc"]

# ------------------------------------------------------------------------------
# Benches
# ------------------------------------------------------------------------------
# The unit's own ports, where hz_match is seen in cycles whose pipe slots are
# empty. The top filters those bits before its decision.
[[extra_bench]]
top      = "salu_unit_tb"
files    = ["build/func/src/tb/salu_unit_tb.sv"]
plusargs = ["+seed=1"]

# The core reset sweep at the unit's ring node and the result port's
# directed reset run, apart from the main runs, which a bench holds twelve
# of at most.
[[extra_bench]]
top      = "salu_tb"
files    = ["build/func/src/tb/salu_ref_model.sv", "build/func/src/tb/salu_tb.sv", "build/func/src/tb/salu_ring_access_check.sv"]
plusargs = ["+test=ring_core_reset", "+test=result_reset", "+test=ring_reset_access"]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------
# Every port is registered at the unit's edge. The share outside the unit is
# derived in the timing budgets document, section 2.
[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name       = ["hz_match*"]
modes      = ["func", "bist"]
output_pct = [0, 80]

[[timing.port]]
name       = ["hz_index*"]
modes      = ["func", "bist"]
output_pct = [0, 75]

[[timing.port]]
name       = ["ctl_bist_busy"]
modes      = ["func", "bist"]
output_pct = [0, 60]

[[timing.port]]
name      = ["core_rst_n"]
modes     = ["func", "bist"]
input_pct = [0, 60]

[[timing.port]]
name      = ["xb_*", "cm_*", "ctl_idle", "ring_in_*", "ring_rst_n", "ring_address*", "scan_in*"]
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
lib   = "build/$variant/macros/fakeregfile_128x64.lib"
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
