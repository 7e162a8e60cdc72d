# ----------------------------------------------------------------------
# pins.tcl  Slice pin placement on the north and south edges
# ----------------------------------------------------------------------

# Pins stand on M5 tracks (0.012 + 0.048 n) at a pitch of 11 tracks,
# so that the 305 pair pins fit along the south edge.
set pin_pitch  0.528
set pin_size   {0.024 0.288}

proc on_m5_track {x} {
    expr {0.012 + round(($x - 0.012) / 0.048) * 0.048}
}

proc place_pin_row {pins first_x y pitch size} {
    set x [on_m5_track $first_x]
    foreach pin $pins {
        place_pin -pin_name $pin -layer M5 -location [list $x $y] -pin_size $size
        set x [expr {$x + $pitch}]
    }
}

proc bits {name low high} {
    set names {}
    for {set bit $low} {$bit <= $high} {incr bit} { lappend names "$name\[$bit\]" }
    return $names
}

set north_y [expr {$die_height - [lindex $pin_size 1] / 2}]
set south_y [expr {[lindex $pin_size 1] / 2}]

# ----------------------------------------------------------------------
# South edge: pairs and credit
# ----------------------------------------------------------------------

# The top's pair pins lie directly below, so this order and pitch are
# shared with the top's pin script: lane 0 to 7 from west to east, each
# lane as pair_valid[i], pair_kernel[5i+4:5i], pair_in_row[16i+15:16i]
# and pair_out_row[16i+15:16i], lowest bit first, then pair_credit.
# Pin j lies at x = 7.644 + 0.528 j um from the slice's west edge.
set south_pins {}
for {set lane 0} {$lane < 8} {incr lane} {
    lappend south_pins "pair_valid\[$lane\]"
    lappend south_pins {*}[bits pair_kernel  [expr {5 * $lane}]  [expr {5 * $lane + 4}]]
    lappend south_pins {*}[bits pair_in_row  [expr {16 * $lane}] [expr {16 * $lane + 15}]]
    lappend south_pins {*}[bits pair_out_row [expr {16 * $lane}] [expr {16 * $lane + 15}]]
}
lappend south_pins pair_credit

set south_span [expr {([llength $south_pins] - 1) * $pin_pitch}]
place_pin_row $south_pins [expr {($die_width - $south_span) / 2}] $south_y $pin_pitch $pin_size

# ----------------------------------------------------------------------
# North edge: scan, feed, clock, reset and events
# ----------------------------------------------------------------------

# Scan pins take the west end, next to the top's scan routing. The
# clock and the feed controls sit at the middle of the feed bus.
set scan_pins [concat scan_en test_mode [bits scan_in 0 7] [bits scan_out 0 7]]
place_pin_row $scan_pins 2.0 $north_y $pin_pitch $pin_size

set north_pins [concat [bits feed_data 0 127] \
    feed_valid feed_header feed_last feed_abort rst_core_n clk_core \
    feed_credit tile_done [bits tile_error 0 3] [bits feed_data 128 255]]
set north_span [expr {([llength $north_pins] - 1) * $pin_pitch}]
set north_west [expr {2.0 + [llength $scan_pins] * $pin_pitch + 2.0}]
place_pin_row $north_pins [expr {max($north_west, ($die_width - $north_span) / 2)}] $north_y $pin_pitch $pin_size
