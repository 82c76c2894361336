# ==============================================================================
# salu_fast_goals.toml  --  goals of the speed grade (release 1.3)
# ==============================================================================
# The grade's period, the specification's section 11: at most 0.833 ns on
# core_clk, with setup met in func and bist at every corner. The locked
# limits keep their own, longer bound.
[[goal]]
figure = "period_core_clk_ns"
max    = 0.833

[[goal]]
figure = "setup_slack_func_SS_ns"
min    = 0.0

[[goal]]
figure = "setup_slack_bist_SS_ns"
min    = 0.0
