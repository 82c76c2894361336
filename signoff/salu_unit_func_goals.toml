# ==============================================================================
# salu_unit_func_goals.toml  --  targets of the unit's functional ECO
# ==============================================================================
# The specification's section 10.3, set before the ECO ran: no cell added,
# removed, moved or resized, and at most 100 nets routed again.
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
max    = 100

# Static drop no higher than the base's plus 1% of it, since the spares
# that the patch uses now switch: the 1.2.1 base's 0.2114% (run ra-u),
# release 1.2's base 0.2614% (run su-1).
[[goal]]
figure = "ir_drop_pct"
max    = 0.214
