# ==============================================================================
# salu_func_eco.toml  --  sign-off of the top with the unit after SUB_FLOOR
# ==============================================================================

include = ["signoff/salu.limits.toml", "signoff/salu_bumps_$variant.toml",
           "signoff/salu_outline_$variant.toml", "signoff/salu_func_goals.toml"]
name    = "salu-func"
design  = "designs/salu_func.json"

# The top's own layout is the 1.2 base's after its IR ECO, untouched. Only
# the unit inside it changes: its views and GDS are those of the unit's
# functional ECO, whose own whole run this one reads.
[vars]
variant    = "spare"
unit_views = "build/$variant/salu_unit_func/views"
unit_run   = "build/signoff/salu_unit-func"

[files]
synth = "build/$variant/salu/synth/salu.v"
def   = "build/$variant/salu_eco/final/salu.def"
gds   = "build/$variant/salu_func/final/salu.gds"

# ------------------------------------------------------------------------------
# Frozen design
# ------------------------------------------------------------------------------
# Nothing of the top's own layout changes: every cell, net, wire and via of
# the 1.2 base after its IR ECO stays.
[frozen]
start  = "build/$variant/salu_eco/final/salu.def"
keep   = ["ports", "netlist", "clock_tree", "logic", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "V0", "V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8"]
reason = "functional ECO inside the unit only: the top's layout is the base's after its IR ECO"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/salu_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/salu_shift.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/salu_bist.sdc"]

# ------------------------------------------------------------------------------
# Directed runs
# ------------------------------------------------------------------------------
# The error counters' saturation takes 316,000 cycles, more than the twelve
# main runs together, so it and the instruction-word rewrite run as a second
# bench of the same testbench. The revision's directed run joins them, since
# a bench holds twelve runs at most. Mutants and coverage count them, and
# every run must pass there with no mutant in. The core reset sweep and the result
# port's directed reset run join them for the same reason.
[[extra_bench]]
top      = "salu_tb"
files    = ["build/func/src/tb/salu_ref_model.sv", "build/func/src/tb/salu_tb.sv", "build/func/src/tb/salu_ring_access_check.sv"]
plusargs = ["+test=saturate", "+test=rewrite +seed=8", "+test=sub_floor +seed=9", "+test=ring_core_reset", "+test=result_reset", "+test=ring_reset_access"]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------
# Scan ports keep the shift mode's share of the period in function too, where
# the chains' last flops still drive scan_out.
[[timing.port]]
name       = ["scan_in*", "scan_out*"]
modes      = ["func", "bist"]
input_pct  = [0, 40]
output_pct = [0, 40]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
# The unit partition, hardened once and placed eight times. Its views are
# written one corner a session. An early run can take views of a placed unit
# with -D unit_views=FOLDER.
[[macro]]
name = "salu_unit"
lef  = "$unit_views/salu_unit.lef"
gds  = "$unit_views/salu_unit.gds"
lib  = { slow = "$unit_views/salu_unit_slow.lib", typical = "$unit_views/salu_unit_typical.lib", fast = "$unit_views/salu_unit_fast.lib" }
# The unit's own whole run, which must say PASS on this GDS and RTL, and
# whose power each copy counts with.
report = "$unit_run/report.json"

# The units' register files, with the zero-power copy of the kit's Liberty.
[[macro]]
name  = "fakeregfile_128x64"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib   = "build/$variant/macros/fakeregfile_128x64.lib"
model = ["macros/fakeregfile_128x64.v"]

# ------------------------------------------------------------------------------
# Clock-domain crossings
# ------------------------------------------------------------------------------
# The shift mode only shifts the chains and is not searched, so it needs no
# entry of its own.
[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "ring_rst_n"]
modes  = ["func", "bist"]
reason = "reset pins, asynchronous at the pins, each into its two-stage salu_reset_sync"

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
# Logic inserted by the flow
# ------------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are inserted after placement, and scan_en is low in function"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------
# Power and drop are taken over the workload's steady state, not over its
# bring-up, BIST and drain, which would dilute the power-virus activity. The
# bump feed points (power.sources on the M9 straps) stand in
# signoff/salu_bumps_$variant.toml, generated by scripts/bump_sources.py from the top's
# power stage and copied there by 'make bumps'. The copy must equal the build's.
[power]
from_ns = "workload_start_ns"
to_ns   = "workload_end_ns"

[[rebuilt]]
committed = "signoff/salu_bumps_$variant.toml"
built     = "build/$variant/salu/bumps.toml"
