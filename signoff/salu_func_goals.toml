# ==============================================================================
# salu_func_goals.toml  --  targets of the top with the revised unit
# ==============================================================================
# The specification's section 10.3: the top's layout is kept whole.
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 0

# Static drop no higher than the 1.2 base's after its IR ECO (run se-1: VDD
# 7.458 mV) plus 1% of it, since the spares that the patch uses now switch.
[[goal]]
figure = "ir_drop_mv"
max    = 7.53
