# ----------------------------------------------------------------------
# kmb8_slice.toml  Sign-off configuration of the depth-8 slice
# ----------------------------------------------------------------------

include = "signoff/kmb8_slice.limits.toml"
design  = "designs/kmb8_slice.json"
patience = 2

[files]
synth = "build/kmb8_slice/synth.v"
def   = "build/kmb8_slice/final.def"
gds   = "build/kmb8_slice/final.gds"

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/kmb8_slice_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/kmb8_slice_shift.sdc"]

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

# Pairs and credit: the slice owns 165 ps of the south window, 10 ps
# under the released slice's to pay for the longer clock trunk, and its
# pair outputs hold 20 ps past the clock edge. The outside keeps
# 740.7 - 22.3 - 165 = 553.4 ps.
[[timing.port]]
name      = "pair*"
modes     = ["func"]
input_ns  = [0, 0.5534]
output_ns = [-0.020, 0.5534]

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
name  = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

# ----------------------------------------------------------------------
# Unread inputs
# ----------------------------------------------------------------------

# The reserved bits of the voxel lanes that the header does not use, and
# the test mode, which the slice has no use for because its reset comes
# already synchronized from the top.
[[allow]]
what   = "unread_input"
names  = [
    "feed_data[44]",
    "feed_data[45]",
    "feed_data[46]",
    "feed_data[47]",
    "feed_data[60]",
    "feed_data[61]",
    "feed_data[62]",
    "feed_data[112]",
    "feed_data[113]",
    "feed_data[114]",
    "feed_data[115]",
    "feed_data[116]",
    "feed_data[117]",
    "feed_data[118]",
    "feed_data[119]",
    "feed_data[120]",
    "feed_data[121]",
    "feed_data[122]",
    "feed_data[123]",
    "feed_data[124]",
    "feed_data[125]",
    "feed_data[126]",
    "feed_data[171]",
    "feed_data[172]",
    "feed_data[173]",
    "feed_data[174]",
    "feed_data[175]",
    "feed_data[176]",
    "feed_data[177]",
    "feed_data[178]",
    "feed_data[179]",
    "feed_data[180]",
    "feed_data[181]",
    "feed_data[182]",
    "feed_data[183]",
    "feed_data[184]",
    "feed_data[185]",
    "feed_data[186]",
    "feed_data[187]",
    "feed_data[188]",
    "feed_data[189]",
    "feed_data[190]",
    "feed_data[235]",
    "feed_data[236]",
    "feed_data[237]",
    "feed_data[238]",
    "feed_data[239]",
    "feed_data[240]",
    "feed_data[241]",
    "feed_data[242]",
    "feed_data[243]",
    "feed_data[244]",
    "feed_data[245]",
    "feed_data[246]",
    "feed_data[247]",
    "feed_data[248]",
    "feed_data[249]",
    "feed_data[250]",
    "feed_data[251]",
    "feed_data[252]",
    "feed_data[253]",
    "feed_data[254]",
    "test_mode",
]
reason = "reserved voxel-lane bits outside the header fields, and the test mode of a slice whose reset is synchronized by the top"

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement"
