# ----------------------------------------------------------------------
# pins.tcl  Top pins by edge and interface
# ----------------------------------------------------------------------

set m5_pitch 0.048
set m4_pitch 0.048

proc port_of {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    set bterms [$net getBTerms]
    if {[llength $bterms] != 1} { return "" }
    return [[lindex $bterms 0] getName]
}

# ----------------------------------------------------------------------
# Pair ports, south
# ----------------------------------------------------------------------

# Each pair pin of the top stands directly under the slice pin that it
# serves, on the same M5 track, so that its route and repeater stay in
# the south strip.
set pair_pins 0
foreach entry $slices {
    lassign $entry index inst
    set bottom [[$inst getBBox] yMin]
    foreach iterm [$inst getITerms] {
        set port [port_of $iterm]
        if {![string match "pair*" $port]} continue
        set box [$iterm getBBox]
        if {[$box yMin] != $bottom} { error "[$inst getName]/[[$iterm getMTerm] getName] is not on the south edge" }
        set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        place_pin -pin_name $port -layer M5 -location [list $x 0] -force_to_die_boundary
        incr pair_pins
    }
}
puts "pair pins placed: $pair_pins"

# ----------------------------------------------------------------------
# Tile-done events, north, above their slices
# ----------------------------------------------------------------------

foreach entry $slices {
    lassign $entry index inst
    set box    [$inst getBBox]
    set centre [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    place_pin -pin_name "evt_tile_done\[$index\]" -layer M5 \
        -location [list [expr {$centre - 20 * $m5_pitch}] $die_height] -force_to_die_boundary
}

# ----------------------------------------------------------------------
# Ingress, clocks, resets and error events, north centre
# ----------------------------------------------------------------------

# The clock and reset pins sit in the middle of the ingress group, at
# the root of both clock trees. The error events are gathered from all
# slices and the configuration at the centre, so their pins close the
# group.
set centre_pins {}
for {set bit 0} {$bit < 128} {incr bit} { lappend centre_pins "s_axis_tdata\[$bit\]" }
lappend centre_pins s_axis_tuser s_axis_tlast s_axis_tvalid s_axis_tready
lappend centre_pins rst_fe_n clk_fe clk_core rst_core_n
for {set bit 128} {$bit < 256} {incr bit} { lappend centre_pins "s_axis_tdata\[$bit\]" }
for {set bit 0} {$bit < 8} {incr bit} { lappend centre_pins "evt_error\[$bit\]" }

set centre_pitch [expr {4 * $m5_pitch}]
set x [expr {$die_width / 2 - ([llength $centre_pins] / 2) * $centre_pitch}]
foreach port $centre_pins {
    place_pin -pin_name $port -layer M5 -location [list $x $die_height] -force_to_die_boundary
    set x [expr {$x + $centre_pitch}]
}

# ----------------------------------------------------------------------
# Scan, west
# ----------------------------------------------------------------------

# The controls come first, next to the north strip, then each chain's
# input and output together, chain 0 at the top.
set scan_pins {scan_en test_mode}
for {set chain 0} {$chain < 68} {incr chain} {
    lappend scan_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}
# They spread over the west edge from 10 um below its top to 10 um above
# its bottom, on whole M4 tracks.
set scan_tracks [expr {int(($die_height - 20.0) / ([llength $scan_pins] - 1) / $m4_pitch)}]
set scan_pitch  [expr {$scan_tracks * $m4_pitch}]
set y [expr {$die_height - 10.0}]
foreach port $scan_pins {
    place_pin -pin_name $port -layer M4 -location [list 0 $y] -force_to_die_boundary
    set y [expr {$y - $scan_pitch}]
}

# ----------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------

set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { lappend unplaced [$bterm getName] }
}
if {[llength $unplaced]} { error "ports without a pin: [lrange $unplaced 0 9]" }
