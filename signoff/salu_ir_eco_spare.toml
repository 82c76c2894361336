# ==============================================================================
# salu_ir_eco_spare.toml  --  the 1.2 base's IR ECO targets
# ==============================================================================

# ------------------------------------------------------------------------------
# ECO targets
# ------------------------------------------------------------------------------
# The worst drop of each net a quarter below its figure before the ECO (run
# st-2: VDD 10.49 mV, VSS 11.33 mV), as the specification's section 10.4
# sets them: VDD 7.87 mV, VSS 8.50 mV. The run's figure is the worse of the
# two nets, so the lower bound holds both. The hot-spot rule is held by
# scripts/eco_targets.py.
[[goal]]
figure = "ir_drop_mv"
max    = 7.87
