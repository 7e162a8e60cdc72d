# ----------------------------------------------------------------------
# kmb_slice.toml  Sign-off configuration of the slice partition
# ----------------------------------------------------------------------

include = "signoff/kmb_slice.limits.toml"
design  = "designs/kmb_slice.json"
patience = 2

[files]
synth = "build/kmb_slice/synth.v"
def   = "build/kmb_slice/final.def"
gds   = "build/kmb_slice/final.gds"

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/kmb_slice_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/kmb_slice_shift.sdc"]

# ----------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------

# The top's reset register stands at the slice's clock pin, and the
# slice's reset buffer tree takes the rest of the period.
[[timing.port]]
name      = "rst_core_n"
modes     = ["func"]
input_pct = [0, 20]

# In shift mode the top's scan routing along the north strip takes most
# of the period.
[[timing.port]]
name       = "scan_*"
modes      = ["shift"]
input_pct  = [0, 20]
output_pct = [0, 20]

# Pairs and credit, the slice's share of B0's south window
[[timing.port]]
name      = "pair*"
modes     = ["func"]
input_ns  = [0, 0.5198]
output_ns = [0, 0.5198]

# Feed, events and scan, registered at both ends by the top
[[timing.port]]
name       = "*"
input_pct  = [0, 50]
output_pct = [0, 50]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 4

# ----------------------------------------------------------------------
# Tile buffer banks
# ----------------------------------------------------------------------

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
