# ----------------------------------------------------------------------
# floorplan.tcl  Slice outline, banks, rows, pins, grid and scan swap
# ----------------------------------------------------------------------

source flow/common/platform.tcl
source flow/common/scan.tcl
set_thread_count 4

set build_dir $::env(BUILD_DIR)
read_verilog $::env(NETLIST)
link_design kmb_slice
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_flow_dont_use

# ----------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------

# The first placement at COLUMN_DEPTH 4 held 21,000 um2 of cells and
# fakeram_256x64 banks, which needs 36,200 um2 of core at 58%. The top
# sets eight slices in one row after a 12-um west margin, with channels
# of 10.4 um and a 5-um east margin, and adds strips of 6.5 um south and
# 30 um north, so its die is about 8 w + 90 um by h + 37 um. A width of
# 175.824 um (407 steps of 0.432 um, on which sites and M5 tracks meet)
# and a height of 209.52 um (97 steps of 2.16 um, on which rows and M4
# tracks meet) give a core of 173.66 x 207.36 um (36,011 um2, 58.3%)
# and a top die of 1496.4 x 246.2 um (6.1:1).
set die_width  175.824
set die_height 209.52
set core_edge  1.08

initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_edge $core_edge [expr {$die_width - $core_edge}] [expr {$die_height - $core_edge}]]
source $platform/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------
# Bank macros
# ----------------------------------------------------------------------

# Banks are found by their master and ordered by buffer, then bank, from
# the numbers in the levels of their names that say buffer and bank.
proc bank_key {name} {
    set buffer 0
    set bank   0
    foreach level [split $name "./"] {
        regexp -nocase {buf[^0-9]*([0-9]+)} $level -> buffer
        regexp -nocase {bank[^0-9]*([0-9]+)} $level -> bank
    }
    return [list $buffer $bank]
}

set block [ord::get_db_block]
set banks {}
foreach inst [$block getInsts] {
    if {[string match fakeram_* [[$inst getMaster] getName]]} {
        lappend banks [list {*}[bank_key [$inst getName]] $inst]
    }
}
set banks [lsort -integer -index 1 [lsort -integer -index 0 $banks]]
if {[llength $banks] != 18} {
    error "floorplan: found [llength $banks] bank macros, not 18"
}

set macro_width  [ord::dbu_to_microns [[[lindex $banks 0 2] getMaster] getWidth]]
set macro_height [ord::dbu_to_microns [[[lindex $banks 0 2] getMaster] getHeight]]

# Bank b of both buffers forms pair b, two macros side by side whose pin
# edges face a shared pin channel, where the bank's buffer select sits.
# Buffer 0 stands west of the channel, mirrored so that its pins face
# east, and buffer 1 east of it in R0. The pairs form a 3 x 3 grid in
# the order of the bank interleave: pair b stands in row b / 3 (x mod 3,
# row 0 north) and column b % 3 (y mod 3, column 0 west), so that the
# rotation at the middle of the grid is about as far from every pair.
set channel    10.8
set pair_width [expr {2 * $macro_width + $channel}]

# The west column stands flush with the core, and the two streets
# between the columns (18.4 um) hold the rotation, window and select.
# The column pitch is a whole number of M5 strap pitches (29 x 2.16 um),
# so that the straps meet the supply rails of every bank alike.
set west_x       1.944
set column_pitch 62.64

# The south band (25.92 um) holds the compactor, output queue and pair
# registers, the streets between the rows (16.32 um, for a row pitch of
# 27 x 2.16 um) the rest of the query, and the north band (24.96 um)
# the scatter.
set south_band 25.92
set row_pitch  58.32

foreach entry $banks {
    lassign $entry buffer bank inst
    set row    [expr {$bank / 3}]
    set column [expr {$bank % 3}]
    set x      [expr {$west_x + $column * $column_pitch}]
    set y      [expr {$south_band + (2 - $row) * $row_pitch}]
    if {$buffer == 0} {
        set orient MY
    } else {
        set x      [expr {$x + $macro_width + $channel}]
        set orient R0
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    $inst setPlacementStatus FIRM
}
puts [format "banks: streets %.2f x %.2f um, east margin %.2f um, north band %.2f um" \
    [expr {$column_pitch - $pair_width}] [expr {$row_pitch - $macro_height}] \
    [expr {$die_width - $west_x - 2 * $column_pitch - $pair_width}] \
    [expr {$die_height - $south_band - 2 * $row_pitch - $macro_height}]]

# ----------------------------------------------------------------------
# Rows and taps
# ----------------------------------------------------------------------

tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_R \
    -endcap_master  TAPCELL_ASAP7_75t_R \
    -halo_width_x 1.0 -halo_width_y 1.0

# ----------------------------------------------------------------------
# Pins and power
# ----------------------------------------------------------------------

source flow/kmb_slice/pins.tcl
source flow/kmb_slice/power.tcl

# ----------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------

# The first stage of a synchronizer must stay a plain flop.
set sync_first_stages {*sync*stage_1*}
swap_scan_flops scan_en $sync_first_stages

# ----------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------

# Cells added in this step get their supply pins
global_connect

write_db  $build_dir/floorplan.odb
write_def $build_dir/floorplan.def
report_design_area
