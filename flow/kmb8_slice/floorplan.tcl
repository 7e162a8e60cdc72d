# ----------------------------------------------------------------------
# floorplan.tcl  Depth-8 slice outline, banks, rows, pins and grid
# ----------------------------------------------------------------------

source flow/common/platform.tcl
source flow/common/scan.tcl
set_thread_count 4

set build_dir $::env(BUILD_DIR)
read_verilog $::env(NETLIST)
link_design kmb8_slice
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_flow_dont_use

# ----------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------

# Synthesis gives 7,880 um2 of cells, and the depth-4 slice grew by a
# third from synthesis to placement, so about 10,500 um2 are placed with
# 18 fakeram_256x128 banks of 1,404.5 um2 (25,281 um2). At 58% that
# needs 61,700 um2 of core. A tier of nine banks with five pin channels
# of 10.8 um and four streets of 5.44 um is 226.24 um wide, and a tier of
# five facing pairs 225.68 um, so the width is 229.392 um (531 steps of
# 0.432 um, on which sites and M5 tracks meet). 61,700 um2 over the
# 227.232-um core width asks for 271.5 um, so the height is 274.32 um
# (127 steps of 2.16 um, on which rows and M4 tracks meet). The core is
# then 227.232 x 272.16 um (61,844 um2, 57.9%).
set die_width  229.392
set die_height 274.32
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

# The macro pins are on the west edge, read data in the 37 um nearest
# the origin and the address at the far end. Both tiers turn their read
# data towards the middle band, so the north tier stands in R0 and MY
# and the south tier in MX and R180.
set channel 10.8

# The south band (22.68 um) holds the compactor, output queue and pair
# registers, the middle band (60.72 um, for a tier pitch of 67 x 2.16 um)
# the buffer select, rotation, window, occupancy and search, and the
# north band (20.76 um) the scatter.
set south_y    23.76
set tier_pitch 144.72
set north_y    [expr {$south_y + $tier_pitch}]

# Bank b of both buffers forms pair b across one pin channel, where its
# buffer select sits, buffer 0 on the west, so only nine words cross to
# the rotation. Two tiers with bank b of both buffers in one column made
# 18 words cross into the middle band and overflowed global routing over
# 9.7% of the die, against 2.8% here, at the same slack. Pairs 0
# to 4 form the north tier and pairs 5 to 8 the south tier, in the order
# of the bank interleave, at a pitch of 21 x 2.16 um with 1.12 um between
# backs. The south tier stands 10 x 2.16 um east of the north one, about
# centred under it.
proc pair_place {buffer bank} {
    global channel macro_width south_y north_y
    set pitch 45.36
    if {$bank < 5} {
        set x [expr {1.944 + $bank * $pitch}]
        set y $north_y
        set orients {MY R0}
    } else {
        set x [expr {1.944 + 21.6 + ($bank - 5) * $pitch}]
        set y $south_y
        set orients {R180 MX}
    }
    if {$buffer == 1} {
        set x [expr {$x + $macro_width + $channel}]
    }
    return [list $x $y [lindex $orients $buffer]]
}

foreach entry $banks {
    lassign $entry buffer bank inst
    lassign [pair_place $buffer $bank] x y orient
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    $inst setPlacementStatus FIRM
    puts [format "bank %d.%d  %-4s  x %7.3f  y %7.3f  %s" $buffer $bank $orient $x $y [$inst getName]]
}
puts [format "banks: south band %.2f um, middle band %.2f um, north band %.2f um" \
    [expr {$south_y - $core_edge}] [expr {$tier_pitch - $macro_height}] \
    [expr {$die_height - $core_edge - $north_y - $macro_height}]]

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
