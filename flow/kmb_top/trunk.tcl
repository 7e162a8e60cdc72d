# ----------------------------------------------------------------------
# trunk.tcl  H-tree trunk of clk_core to the eight slice regions
# ----------------------------------------------------------------------

# The trunk runs from the clk_core pin along the north strip as a
# balanced binary tree of SLVT buffers: a BUFx24 root, which drives both
# halves, then BUFx12f for the two halves, four slice pairs and eight
# taps, one above each slice clock pin, with repeaters at most 200 um
# apart. Its wires are 0.16 um wide on M6 and M7, the kit's next width
# after the minimum, with 0.072 um spacing, and are held to those two
# layers. The kit's extraction rules know one width a layer, so timing
# sees the wider spacing but gives the wires a minimum wire's resistance
# (design review, T1). Every picosecond of insertion costs the
# south window its derates (specification 6.3): on minimum-width wires,
# partly on M4, with repeaters 100 um apart, a stage took about 32 ps at
# SS, and the slice clock pins came at 302 to 307 ps (run 022); wide and
# 200 um apart, they came at 276 to 283 ps (run 024b). Each tap drives its
# slice's clock leaf and the top's clock sinks nearest that slice, so the
# top's registers share the slice's trunk and scale with it from corner
# to corner. The tree builder then works below the taps only.

set trunk_stage_um 200.0

proc trunk_dbu {value} { ord::microns_to_dbu $value }

proc trunk_buffer {name master x y input} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    foreach iterm [$inst getITerms] {
        switch [[$iterm getMTerm] getName] {
            A { $iterm connect $input }
            Y { $iterm connect $output }
        }
    }
    set x [expr {$x - [ord::dbu_to_microns [$master getWidth]] / 2}]
    $inst setLocation [trunk_dbu $x] [trunk_dbu $y]
    $inst setPlacementStatus PLACED
    return $output
}

# A segment from x0 to x1 with repeaters, the last buffer at x1
proc trunk_segment {name master input x0 x1 y} {
    set stages [expr {max(1, int(ceil(abs($x1 - $x0) / $::trunk_stage_um)))}]
    set net $input
    for {set stage 1} {$stage <= $stages} {incr stage} {
        set x [expr {$x0 + ($x1 - $x0) * $stage / double($stages)}]
        set net [trunk_buffer ${name}_$stage $master $x $y $net]
    }
    return $net
}

proc build_clock_trunk {clock_port trunk_y} {
    set db    [ord::get_db]
    set block [ord::get_db_block]
    set root_master   [$db findMaster BUFx24_ASAP7_75t_SL]
    set branch_master [$db findMaster BUFx12f_ASAP7_75t_SL]

    # Slice clock pins, west to east
    set pins {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [[$inst findITerm $clock_port] getBBox]
        lappend pins [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] $inst]
    }
    set pins [lsort -real -index 0 $pins]
    if {[llength $pins] != 8} { error "trunk: found [llength $pins] slice clock pins, not 8" }
    set tap_x [lmap pin $pins { lindex $pin 0 }]

    # Sinks of the clock pin's net, taken off it before the trunk is hung there
    set port_net [[$block findBTerm $clock_port] getNet]
    set sinks [$port_net getITerms]

    # Root, halves, pairs and taps
    set pair_x {}
    for {set pair 0} {$pair < 4} {incr pair} {
        lappend pair_x [expr {([lindex $tap_x [expr {2 * $pair}]] + [lindex $tap_x [expr {2 * $pair + 1}]]) / 2}]
    }
    set half_x [list [expr {([lindex $pair_x 0] + [lindex $pair_x 1]) / 2}] [expr {([lindex $pair_x 2] + [lindex $pair_x 3]) / 2}]]
    set root_x [expr {([lindex $half_x 0] + [lindex $half_x 1]) / 2}]

    set root_net [trunk_buffer trunk_root $root_master $root_x $trunk_y $port_net]
    set taps {}
    foreach half {0 1} {
        set half_net [trunk_segment trunk_half_$half $branch_master $root_net $root_x [lindex $half_x $half] $trunk_y]
        foreach side {0 1} {
            set pair [expr {2 * $half + $side}]
            set pair_net [trunk_segment trunk_pair_$pair $branch_master $half_net \
                [lindex $half_x $half] [lindex $pair_x $pair] $trunk_y]
            foreach end {0 1} {
                set slice [expr {2 * $pair + $end}]
                lappend taps [trunk_segment trunk_tap_$slice $branch_master $pair_net \
                    [lindex $pair_x $pair] [lindex $tap_x $slice] $trunk_y]
            }
        }
    }

    # The trunk's wires, wide and on M6 and M7
    set trunk_nets {}
    foreach net [$block getNets] {
        if {[string match trunk_* [$net getName]]} { lappend trunk_nets [$net getName] }
    }
    create_ndr -name trunk_wide -width {M6 0.16 M7 0.16} -spacing {M6 0.072 M7 0.072}
    foreach net $trunk_nets { assign_ndr -ndr trunk_wide -net $net }
    top_trunk_layers $trunk_nets M6-M7
    puts "trunk: [llength $trunk_nets] nets 0.16 um wide on M6-M7"

    # Each sink goes to the tap of the nearest slice
    foreach iterm $sinks {
        set box [[$iterm getInst] getBBox]
        set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set nearest 0
        for {set slice 1} {$slice < 8} {incr slice} {
            if {abs($x - [lindex $tap_x $slice]) < abs($x - [lindex $tap_x $nearest])} { set nearest $slice }
        }
        $iterm disconnect
        $iterm connect [lindex $taps $nearest]
    }
    return [lmap net $taps { $net getName }]
}

# Output nets of the clock gates, which the tree builder must be given
proc gated_clock_nets {} {
    set nets {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        lappend nets [[[$inst findITerm GCLK] getNet] getName]
    }
    return $nets
}
