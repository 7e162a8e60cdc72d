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
