# ----------------------------------------------------------------------
# kmb8_top.toml  Sign-off configuration of the depth-8 top level
# ----------------------------------------------------------------------

include = ["signoff/kmb8_top.limits.toml", "signoff/kmb8_top_bumps.toml"]
design  = "designs/kmb8_top.json"
patience = 3

[files]
synth = "build/kmb8_top/synth.v"
def   = "build/kmb8_top/final.def"
gds   = "build/kmb8_top/final.gds"

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/kmb8_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/kmb8_top_shift.sdc"]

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
name  = "kmb8_slice"
lef   = "build/kmb8_slice/views/kmb8_slice.lef"
gds   = "build/kmb8_slice/final.gds"
lib   = { slow = "build/kmb8_slice/views/kmb8_slice_SS.lib", typical = "build/kmb8_slice/views/kmb8_slice_TT.lib", fast = "build/kmb8_slice/views/kmb8_slice_FF.lib" }

[[macro]]
name  = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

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
