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
# fakeram_256x64 banks, which needs 36,200 um2 of core at 58%. The slice
# keeps the width that the top's row of eight slices sets, and its height
# is a whole number of 2.16 um steps, on which rows and M4 tracks meet.
set die_width  208.4
set die_height 178.2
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

# Bank b of both buffers shares column b. Columns pair up around pin
# channels (the west macro of a pair is mirrored so that its pins face
# east), and bank 8 faces west into a channel of its own at the east
# end. Buffer 0 fills the north tier and buffer 1, flipped so that its
# read pins also face the central band, the south tier.
set channel      10.8
set pair_width   [expr {2 * $macro_width + $channel}]
set macros_width [expr {4 * $pair_width + $channel + $macro_width}]
set west_x       [expr {round(($die_width - $macros_width) / 2 / 0.054) * 0.054}]
set south_strip  28.08
set central_band 37.92
set south_tier_y $south_strip
set north_tier_y [expr {$south_tier_y + $macro_height + $central_band}]

foreach entry $banks {
    lassign $entry buffer bank inst
    set pair [expr {$bank / 2}]
    if {$bank == 8} {
        set x [expr {$west_x + 4 * $pair_width + $channel}]
        set faces_west 1
    } elseif {$bank % 2 == 0} {
        set x [expr {$west_x + $pair * $pair_width}]
        set faces_west 0
    } else {
        set x [expr {$west_x + $pair * $pair_width + $macro_width + $channel}]
        set faces_west 1
    }
    if {$buffer == 0} {
        set y $north_tier_y
        set orient [expr {$faces_west ? "R0" : "MY"}]
    } else {
        set y $south_tier_y
        set orient [expr {$faces_west ? "MX" : "R180"}]
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    $inst setPlacementStatus FIRM
}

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

write_db  $build_dir/floorplan.odb
write_def $build_dir/floorplan.def
report_design_area
