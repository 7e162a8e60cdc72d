# ----------------------------------------------------------------------
# floorplan.tcl  Die, slice row, strips, pins, grid and scan swap
# ----------------------------------------------------------------------

source flow/kmb_top/setup.tcl
read_views
read_verilog $build_dir/synth.v
link_design kmb_top
set_dont_use $dont_use_cells

set block [ord::get_db_block]
proc microns {value} { ord::dbu_to_microns $value }

# ----------------------------------------------------------------------
# Slices
# ----------------------------------------------------------------------

set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "kmb_slice"} continue
    if {![regexp {u_slice_(\d+)$} [$inst getName] -> index]} {
        error "slice instance [$inst getName] has no index"
    }
    lappend slices [list $index $inst]
}
set slices [lsort -integer -index 0 $slices]
if {[llength $slices] != 8} { error "found [llength $slices] slices, not 8" }

set slice_master [[lindex $slices 0 1] getMaster]
set slice_width  [microns [$slice_master getWidth]]
set slice_height [microns [$slice_master getHeight]]

# ----------------------------------------------------------------------
# Die and rows
# ----------------------------------------------------------------------

# The die is set by the slice abstract. Across: a 12-um west margin for
# scan, eight slices with channels of 10 um or a little more, and a 5-um
# east margin. Up: a south strip of 24 rows (6.48 um) for the repeaters,
# the slices, and a north strip of at least 30 um, rounded up to whole
# rows. Slice origins and the die edges sit on a 0.432-um grid, a common
# multiple of the site width and the M5 pitch, so that every slice pin
# lies on a top track.
set column_grid  0.432
set row_height   0.27
set west_margin  12.0
set channel      10.0
set max_channel  12.0
set east_margin  5.0
set min_north    30.0
set south_strip  [expr {24 * $row_height}]

proc grid_ceil {value step} {
    expr {ceil($value / $step - 1e-6) * $step}
}

set slice_x0     [grid_ceil $west_margin $column_grid]
set slice_pitch  [grid_ceil [expr {$slice_width + $channel}] $column_grid]
set channel_used [expr {$slice_pitch - $slice_width}]
set east_end     [expr {$slice_x0 + 7 * $slice_pitch + $slice_width}]
set die_width    [grid_ceil [expr {$east_end + $east_margin}] $column_grid]
set die_height   [grid_ceil [expr {$south_strip + $slice_height + $min_north}] $row_height]
set north_strip  [expr {$die_height - $south_strip - $slice_height}]

if {$channel_used > $max_channel} { error "channel of $channel_used um is over $max_channel um" }

# The core stops two rows short of the north and south edges, so that
# the M5 straps end clear of the M5 pins on those edges.
set edge_rows   2
set core_bottom [expr {$edge_rows * $row_height}]
set core_top    [expr {$die_height - $edge_rows * $row_height}]

initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list 0 $core_bottom $die_width $core_top]
source $platform/openRoad/make_tracks.tcl
set_wire_models

# ----------------------------------------------------------------------
# Slice row
# ----------------------------------------------------------------------

foreach entry $slices {
    lassign $entry index inst
    set x [expr {$slice_x0 + $index * $slice_pitch}]
    place_inst -name [$inst getName] -location [list $x $south_strip] -orientation R0 -status FIXED
}
puts [format "die: %.3f x %.3f um (%.2f:1), slices x0 %.3f pitch %.3f channel %.3f, north strip %.2f" \
    $die_width $die_height [expr {$die_width / $die_height}] $slice_x0 $slice_pitch $channel_used $north_strip]

# Rows are cut back 5 um on each side of a slice. The channels then
# hold no rows and stay free for routing and the grid, while the west
# margin keeps 7 um of rows for the scan port buffers. One row is left
# out above and below each slice, where the grid stops short of the
# slice pins.
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_R \
    -endcap_master  TAPCELL_ASAP7_75t_R \
    -halo_width_x 5.0 -halo_width_y $row_height \
    -row_min_width 2.0

# ----------------------------------------------------------------------
# Strips
# ----------------------------------------------------------------------

# The south strip holds the pair repeaters alone. They are placed by
# hand and fixed, and the placer keeps other logic out.
set south_blockage [odb::dbBlockage_create $block 0 0 \
    [ord::microns_to_dbu $die_width] [ord::microns_to_dbu $south_strip]]
$south_blockage setSoft

# The west margin is for scan routing and port buffers only, so the
# placer keeps logic out of it and repair may still buffer there.
set west_blockage [odb::dbBlockage_create $block 0 [ord::microns_to_dbu $south_strip] \
    [ord::microns_to_dbu $slice_x0] [ord::microns_to_dbu [expr {$south_strip + $slice_height}]]]
$west_blockage setSoft

# ----------------------------------------------------------------------
# Pins, grid and scan flops
# ----------------------------------------------------------------------

source flow/kmb_top/pins.tcl
source flow/kmb_top/pdn.tcl
source flow/kmb_top/scan.tcl
swap_scan_flops

# ----------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------

report_design_area > $build_dir/reports/floorplan_area.txt
global_connect
write_db  $build_dir/floorplan.odb
write_def $build_dir/floorplan.def
