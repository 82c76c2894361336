# ==============================================================================
# salu_func_goals.toml  --  targets of the top with the revised unit
# ==============================================================================
# The specification's section 10.3 keeps the top's layout whole. The
# frozen check refuses a start equal to the final layout, so its figures
# (cells added, removed, moved, resized, nets routed again) are not
# measured here; make func-top-unchanged compares the layouts instead
# (signoff/pending).

# Static drop no higher than the 1.2 base's after its IR ECO (run se-1: VDD
# 7.458 mV) plus 1% of it, since the spares that the patch uses now switch.
[[goal]]
figure = "ir_drop_mv"
max    = 7.53
