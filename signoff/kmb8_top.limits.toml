# ----------------------------------------------------------------------
# kmb8_top.limits.toml  Top-level limits of the depth-8 derivative
# ----------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 64000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

[[timing.clock]]
name           = "clk_core"
modes          = ["func"]
period_ns      = 0.7407
uncertainty_ns = [0.008, 0.0223]

[[timing.clock]]
name           = "clk_fe"
modes          = ["func"]
period_ns      = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 5.0
uncertainty_ns = [0.008, 0.150]

# ----------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------

# ingress, north
[[timing.port]]
name       = "s_axis_*"
modes      = ["func"]
input_pct  = [0, 40]
output_pct = [0, 40]

# tile-done and error events, north
[[timing.port]]
name       = "evt_*"
modes      = ["func"]
output_pct = [0, 45]

# pair ports and credit returns, south
[[timing.port]]
name       = "pair*"
modes      = ["func"]
input_pct  = [0, 65]
output_pct = [0, 65]

# ----------------------------------------------------------------------
# Throughput
# ----------------------------------------------------------------------

[[goal]]
figure = "bench_sites_per_cycle"
min    = 0.98

# ----------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------

# eight slices at 58% utilization, channels of 12 um at most, and the strips
[[goal]]
figure = "die_area_um2"
max    = 620000

# about 6:1, long edges north and south
[[goal]]
figure = "aspect_ratio"
value  = "die_width_um / die_height_um"
min    = 5.5
max    = 6.5
