# ----------------------------------------------------------------------
# place.tcl  Slice placement, scan stitching and timing repair
# ----------------------------------------------------------------------

set previous_step floorplan
source flow/common/open.tcl
source flow/common/scan.tcl

# ----------------------------------------------------------------------
# First placement
# ----------------------------------------------------------------------

global_placement -density 0.62 -pad_left 1 -pad_right 1

# ----------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------

stitch_scan_chains 8 2000 scan_in scan_out $build_dir/scan_chains.txt

# ----------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------

# Every input gets its own buffer at the pin, so the outside sees one
# known load and no port meets logic directly.
buffer_ports -inputs

# The pair outputs already leave through the buffers that set their
# timing against the top. A chain can end on a register that drives its
# scan output directly, so each scan output gets a buffer of its own.
foreach port [get_ports {scan_out[*]}] {
    set name [get_property $port name]
    set net  [get_nets -of_objects $port]
    insert_buffer -net [get_property $net name] -buffer_cell BUFx2_ASAP7_75t_R \
        -buffer_name "scan_out_buffer_[string map {[ _ ] {}} $name]" \
        -net_name "scan_out_net_[string map {[ _ ] {}} $name]"
}

# ----------------------------------------------------------------------
# Timing-driven placement and repair
# ----------------------------------------------------------------------

global_placement -timing_driven -density 0.62 -pad_left 1 -pad_right 1 -incremental
estimate_parasitics -placement

# scan_en is held by case analysis but reaches every flop, so it is
# buffered with the other nets.
repair_constant_nets
repair_timing -setup
detailed_placement

# Legalizing moves cells by up to 20 um out of crowded pin channels, so
# the paths are timed and repaired once more on the legal placement.
estimate_parasitics -placement
repair_timing -setup -few_cells
detailed_placement
check_placement

# ----------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------

# Cells added in this step get their supply pins
global_connect

write_db  $build_dir/place.odb
write_def $build_dir/place.def
