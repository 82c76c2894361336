# ==============================================================================
# salu_ir_eco_base.toml  --  release 1.0's IR ECO targets (outline base)
# ==============================================================================

# ------------------------------------------------------------------------------
# ECO targets
# ------------------------------------------------------------------------------
# The worst drop of each net a quarter below its figure before the ECO (VDD
# 9.83 mV, VSS 8.68 mV). The run's figure is the worse of the two nets, so
# this bound holds VDD. The VSS bound and the places of the worst drops are
# held by scripts/eco_targets.py.
[[goal]]
figure = "ir_drop_mv"
max    = 7.37
