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
# Die and rows
# ----------------------------------------------------------------------

# The core stops two rows short of the north and south edges, so that
# the M5 straps end clear of the M5 pins on those edges.
set die_width  1755.5
set die_height 295.9
set row_height 0.27
set edge_rows  2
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

# Slice origins sit on a 0.432-um grid, a common multiple of the site
# width and the M5 pitch, so that every slice pin lies on a top track.
set column_grid  0.432
set west_margin  12.0
set channel      10.0
set max_channel  12.0
set south_strip  [expr {24 * $row_height}]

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
set slice_x0     [expr {ceil($west_margin / $column_grid) * $column_grid}]
set slice_pitch  [expr {ceil(($slice_width + $channel) / $column_grid) * $column_grid}]
set channel_used [expr {$slice_pitch - $slice_width}]
set north_strip  [expr {$die_height - $south_strip - $slice_height}]
set east_end     [expr {$slice_x0 + 7 * $slice_pitch + $slice_width}]

if {$channel_used > $max_channel} { error "channel of $channel_used um is over $max_channel um" }
if {$east_end > $die_width}       { error "slice row ends at $east_end um, past the die" }
if {$north_strip < 30.0}          { error "north strip of $north_strip um is under 30 um" }

foreach entry $slices {
    lassign $entry index inst
    set x [expr {$slice_x0 + $index * $slice_pitch}]
    place_inst -name [$inst getName] -location [list $x $south_strip] -orientation R0 -status FIXED
}
puts [format "slices: x0 %.3f pitch %.3f channel %.3f north strip %.2f" \
    $slice_x0 $slice_pitch $channel_used $north_strip]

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
write_db  $build_dir/floorplan.odb
write_def $build_dir/floorplan.def
