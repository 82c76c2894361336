# ==============================================================================
# salu_ir_eco_fast_targets.toml  --  the speed grade's IR ECO targets
# ==============================================================================

# ------------------------------------------------------------------------------
# ECO targets
# ------------------------------------------------------------------------------
# The worst drop of each net a quarter below its figure before the ECO (the
# grade's top, run gt-2: VDD 11.94 mV, VSS 12.26 mV), as the specification's
# section 11.7 sets them: VDD 8.95 mV, VSS 9.19 mV. The run's figure is the
# worse of the two nets, so the lower bound holds both. The hot-spot rule is
# held by scripts/eco_targets.py. The top was rebuilt on its final unit
# views after these were set (run gt-5: VDD 11.95 mV, VSS 13.01 mV); the ECO
# ran on that run's report, a quarter off each net (VDD 8.96, VSS 9.76 mV),
# and this bound, 0.01 mV below gt-5's VDD target, was kept.
[[goal]]
figure = "ir_drop_mv"
max    = 8.95
