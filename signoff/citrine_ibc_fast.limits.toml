# Citrine-IBC sign-off limits of the fast grade (release 1.2), from the
# specification, section 12: every bar of citrine_ibc.limits.toml, with the
# clk period at 833 ps (1.2 GHz), the functional port budgets as shares of
# it, each SRAM counted at 3.6 mW (3 mW at 1.0 GHz, scaled with the clock)
# and the outline of release 1.1 as the die area goal.
kind  = "block"
kit   = "asap7"
cells = 100000                 # ceiling: twice the 50,000-instance estimate

[limits]
ir_drop_pct = 3.0              # per rail, static

[routing]
top_layer        = "M7"        # signals on M1 to M7
top_supply_layer = "M9"        # power straps on M8 and M9

[power]
macro_mw = { fakeram_256x64 = 3.6 }

# Corners: SS for setup and hold, FF for hold, TT for power and clock slew.
# The project's configuration gives each the restricted Liberty views.
[[corner]]
name = "SS"
role = "slow"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"
role = "fast"

# Clocks
[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 0.833
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = ["ring_clk"]
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

# Port budgets, functional mode, as shares of the period of each delay's
# clock
[[timing.port]]
name       = ["ref_*"]
modes      = ["func"]
input_pct  = [0, 35]
output_pct = [0, 35]

[[timing.port]]
name       = ["org_*", "cmd_*"]
modes      = ["func"]
input_pct  = [0, 45]
output_pct = [0, 45]

[[timing.port]]
name       = ["res_*"]
modes      = ["func"]
input_pct  = [0, 55]
output_pct = [0, 55]

[[timing.port]]
name      = ["ring_*"]
modes     = ["func", "shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name       = ["*"]
modes      = ["func"]
input_pct  = [0, 45]
output_pct = [0, 55]

# Port budgets, scan shift mode
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Drivers and loads, every mode
[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Throughput: 8x8 candidates rated per 1,000 cycles in the workload run
[[goal]]
figure = "bench_candidates_per_kcycle"
min    = 950

# Outline of release 1.1, so that the grade drops into the same slot: an L
# in a 203.04 x 126.9 um bounding rectangle. The figure counts the bounding
# rectangle.
[[goal]]
figure = "die_area_um2"
max    = 25766
