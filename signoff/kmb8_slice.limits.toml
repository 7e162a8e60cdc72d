# ----------------------------------------------------------------------
# kmb8_slice.limits.toml  Limits of the depth-8 slice
# ----------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 72000

[limits]
ir_drop_pct = 0.5

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

[[timing.clock]]
name           = "clk_core"
modes          = ["func"]
period_ns      = 0.7407
uncertainty_ns = [0.008, 0.0223]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 5.0
uncertainty_ns = [0.008, 0.150]

# ----------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------

# 58% utilization of 18 fakeram_256x128 banks (25,281 um2) and about
# 10,500 um2 of placed cells, with the core ring
[[goal]]
figure = "die_area_um2"
max    = 65000
