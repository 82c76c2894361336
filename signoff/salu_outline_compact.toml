# ==============================================================================
# salu_outline_compact.toml  --  the compact outline's die target (release 1.1)
# ==============================================================================
# The specification's target for the compact outline (section 9.1): a die at
# most 20% below release 1.0's 114,662 um2, after the flow's rounding.
[[goal]]
figure = "die_area_um2"
max    = 91700
