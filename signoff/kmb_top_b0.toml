# ----------------------------------------------------------------------
# kmb_top_b0.toml  Sign-off configuration of the B0 top level
# ----------------------------------------------------------------------

include = ["signoff/kmb_top.limits.toml", "signoff/kmb_top_bumps.toml"]
design  = "design.json"
patience = 3

[files]
synth = "build/kmb_top_b0/synth.v"
def   = "build/kmb_top_b0/final.def"
gds   = "build/kmb_top_b0/final.gds"

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

# B0 runs clk_core at 714.3 ps. Its target uncertainty is 21.4 ps, but
# the locked limits ask at least 22.3 ps of every clk_core configuration,
# so B0 keeps A0's 22.3 ps, the stricter of the two.
[[mode]]
name = "func"
sdc  = ["constraints/kmb_top_func.sdc"]
vars = { CORE_PERIOD_PS = "714.3", CORE_UNCERTAINTY_PS = "22.3" }

[[mode]]
name = "shift"
sdc  = ["constraints/kmb_top_shift.sdc"]

# ----------------------------------------------------------------------
# Port drivers, loads and shift-mode budgets
# ----------------------------------------------------------------------

# In shift mode the tester's budgets are a share of the 5-ns period, the
# scan ports' the smallest at 30%.
[[timing.port]]
name       = "*"
modes      = ["shift"]
input_pct  = [0, 30]
output_pct = [0, 30]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 4

[[timing.port]]
name    = "*"
modes   = ["func"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 4

# ----------------------------------------------------------------------
# Hardened slice and its banks
# ----------------------------------------------------------------------

[[macro]]
name  = "kmb_slice"
lef   = "build/kmb_slice_b0/views/kmb_slice.lef"
gds   = "build/kmb_slice_b0/final.gds"
lib   = { slow = "build/kmb_slice_b0/views/kmb_slice_SS.lib", typical = "build/kmb_slice_b0/views/kmb_slice_TT.lib", fast = "build/kmb_slice_b0/views/kmb_slice_FF.lib" }

[[macro]]
name  = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement"

# ----------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_fe_n"]
modes  = ["func"]
reason = "resets are asserted asynchronously at the pins and released through two-stage synchronizers"

[[crossing]]
scheme = "reset"
from   = ["u_core_reset.stage_2"]
reason = "the synchronized core reset is seen again in clk_fe through a two-stage synchronizer, so s_axis_tready falls on a clk_fe edge"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ingress.clear_done", "u_ingress.clear_needed", "u_ingress.read_gray", "u_ingress.read_state", "u_ingress.write_gray"]
reason = "Gray pointers and the flags of the ingress reset handshake, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_ingress.fifo_entry[*].word"]
to     = ["u_ingress.head_word"]
reason = "a FIFO word is read only after the write pointer that covers it has crossed through the synchronizer"

[[crossing]]
scheme = "static"
from   = ["scan_in"]
to     = ["u_slice_*.scan_in"]
modes  = ["func"]
reason = "the slices' scan inputs are held by the tester in functional mode and shift only in shift mode"

# ----------------------------------------------------------------------
# ECO on the routed A0 top
# ----------------------------------------------------------------------

# The start is the copy of the routed A0 layout that the rounds began
# from, kept in the B0 folder.
[frozen]
start = "build/kmb_top_b0/a0_start.def"
keep  = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]

# The locked clk_core entry binds the period at 0.7407 ns at most, so
# B0's own period is held here.
[[goal]]
figure = "period_ns"
max    = 0.7143

# A cell both resized and moved counts twice in this sum, so the share
# is an upper bound. scripts/eco_check.py counts each touched instance
# once, against A0's count.
[[goal]]
figure = "touched_share"
value  = "(cells_added + cells_removed + cells_resized + cells_moved) / placed_cells"
max    = 0.04

# ----------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------

# The workload runs clk_core at B0's period.
[power]
workload = "test=workload +period_ns=0.7143"
