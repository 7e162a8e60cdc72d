# ----------------------------------------------------------------------
# scan.tcl  Scan flop swap and chain stitching
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------

# Replaces each DFFHQNxN with SDFHxN of the same threshold voltage. Both
# cells drive QN with the complement of what they take in (D, or SI in
# shift), so the function is kept and every chain stage inverts. The
# flops whose names match one of skip_patterns stay as they are.
proc swap_scan_flops {scan_enable skip_patterns} {
    set block [ord::get_db_block]
    set db    [ord::get_db]
    set enable_net [[$block findBTerm $scan_enable] getNet]
    set swapped 0
    set kept    0
    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(R|L|SL)$} $master_name -> drive vt]} continue
        set name [$inst getName]
        set skip 0
        foreach pattern $skip_patterns {
            if {[string match $pattern $name]} { set skip 1 }
        }
        if {$skip} {
            incr kept
            continue
        }
        set nets {}
        foreach pin {D CLK QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
        }
        [$scan_flop findITerm SE] connect $enable_net
        incr swapped
    }
    puts "scan: $swapped flops swapped to SDFH, $kept left out"
}

# ----------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------

# Removes a net that nothing reads any more, with the tie cells and
# buffers that drove only it.
proc remove_unread_net {net} {
    if {[llength [$net getBTerms]] > 0} return
    set drivers {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} return
        lappend drivers [$iterm getInst]
    }
    odb::dbNet_destroy $net
    foreach inst $drivers {
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
        }
        odb::dbInst_destroy $inst
        foreach input $inputs { remove_unread_net $input }
    }
}

proc scan_net_of {block iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $iterm connect $net
    }
    return $net
}

# Joins the placed scan flops into chains by location and writes the
# chain order to chain_file, one line a flop from scan_in to scan_out.
# Each chain runs south down the west half of its strip and back north up
# the east half, so that it starts and ends at the north edge, next to
# its ports. Only SDFH flops are stitched, so the first stages of
# synchronizers, which the swap leaves plain, never end a chain.
proc stitch_scan_chains {chain_count max_length scan_in scan_out chain_file} {
    set block [ord::get_db_block]
    set flops {}
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            lassign [$inst getLocation] x y
            lappend flops [list $inst $x $y]
        }
    }
    set total [llength $flops]
    if {$total > $chain_count * $max_length} {
        error "scan: $total flops exceed $chain_count chains of $max_length"
    }

    # Strips of equal flop count, west to east
    set flops [lsort -integer -index 1 $flops]
    set per_chain [expr {int(ceil(double($total) / $chain_count))}]
    set out [open $chain_file w]
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set strip [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
        set half  [expr {[llength $strip] / 2}]
        set down  [lsort -integer -decreasing -index 2 [lrange $strip 0 [expr {$half - 1}]]]
        set up    [lsort -integer -index 2 [lrange $strip $half end]]
        set order [lmap entry [concat $down $up] { lindex $entry 0 }]

        set in_term [$block findBTerm "$scan_in\[$chain\]"]
        set net [$in_term getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "${scan_in}_$chain"]
            $in_term connect $net
        }
        foreach flop $order {
            [$flop findITerm SI] connect $net
            set net [scan_net_of $block [$flop findITerm QN] "[$flop getName]_scan"]
            puts $out "$chain [$flop getName]"
        }

        # The RTL ties scan_out low: drop the tie and drive it from the chain
        set out_term [$block findBTerm "$scan_out\[$chain\]"]
        set old_net [$out_term getNet]
        if {$old_net ne "NULL"} {
            $out_term disconnect
            remove_unread_net $old_net
        }
        $out_term connect $net
        puts "scan: chain $chain holds [llength $order] flops"
    }
    close $out
}
