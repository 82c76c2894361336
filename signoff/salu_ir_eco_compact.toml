# ==============================================================================
# salu_ir_eco_compact.toml  --  the compact outline's IR ECO targets
# ==============================================================================

# ------------------------------------------------------------------------------
# ECO targets
# ------------------------------------------------------------------------------
# The worst drop of each net a quarter below its figure before the ECO (run
# ct-1: VDD 10.53 mV, VSS 11.25 mV), as the specification's section 9.2 sets
# them: VDD 7.90 mV, VSS 8.44 mV. The run's figure is the worse of the two
# nets, so the lower bound holds both. The hot-spot rule is held by
# scripts/eco_targets.py.
[[goal]]
figure = "ir_drop_mv"
max    = 7.90
