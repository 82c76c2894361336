# ==============================================================================
# salu_func_goals.toml  --  targets of the top with the revised unit
# ==============================================================================
# The specification's section 10.3 keeps the top's layout whole. The
# frozen check refuses a start equal to the final layout, so its figures
# (cells added, removed, moved, resized, nets routed again) are not
# measured here; make func-top-unchanged compares the layouts instead
# (signoff/pending).

# Static drop no higher than the base top's after its IR ECO plus 1% of it,
# since the spares that the patch uses now switch: the 1.2.1 base's 7.538 mV
# (run ra-e, VSS), release 1.2's 7.458 mV (run se-1).
[[goal]]
figure = "ir_drop_mv"
max    = 7.62
