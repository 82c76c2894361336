# ==============================================================================
# salu_ir_eco_spare.toml  --  the 1.2 base's IR ECO targets
# ==============================================================================

# ------------------------------------------------------------------------------
# ECO targets
# ------------------------------------------------------------------------------
# The worst drop of each net a quarter below its figure before the ECO, as
# the specification's section 10.4 sets them. For the 1.2.1 base (run ra-t:
# VDD 10.63 mV, VSS 11.70 mV) they are VDD 7.97 mV and VSS 8.77 mV; release
# 1.2's base gave 7.87 and 8.50 mV. The run's figure is the worse of the two
# nets, VDD after the ECO, and stays bounded by release 1.2's 7.87 mV. The
# per-net targets and the hot-spot rule are held by scripts/eco_targets.py.
[[goal]]
figure = "ir_drop_mv"
max    = 7.87
