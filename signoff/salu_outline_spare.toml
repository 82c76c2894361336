# ==============================================================================
# salu_outline_spare.toml  --  the 1.2 base's die target
# ==============================================================================
# The 1.2 base keeps the compact outline, so it keeps that outline's target
# (specification, section 9.1): a die at most 91,700 um2 after the flow's
# rounding.
[[goal]]
figure = "die_area_um2"
max    = 91700
