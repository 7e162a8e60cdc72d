# ----------------------------------------------------------------------
# scan.tcl  Scan flop swap and chain stitching of the top
# ----------------------------------------------------------------------

# Top chains by clock, as the ports of the top number them
set scan_chains     {clk_core {64 65} clk_fe {66 67}}
set max_chain_flops 2000

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    foreach bterm [$net getBTerms] { return $bterm }
    return ""
}

proc is_register {inst} {
    regexp {^(DFF|SDF)} [[$inst getMaster] getName]
}

proc input_pins {inst} {
    set inputs {}
    foreach pin [$inst getITerms] {
        if {[$pin isInputSignal]} { lappend inputs $pin }
    }
    return $inputs
}

# Clock port behind a register's clock pin, through clock gates, buffers
# and inverters; empty if there is none.
proc clock_port {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    set driver [driver_of $net]
    if {$driver eq ""} { return "" }
    if {[string match "*dbBTerm*" $driver]} { return [$driver getName] }
    set inputs [input_pins [$driver getInst]]
    foreach pin $inputs {
        if {[[$pin getMTerm] getName] eq "CLK"} { return [clock_port $pin] }
    }
    if {[llength $inputs] == 1} { return [clock_port [lindex $inputs 0]] }
    return ""
}

proc register_pin {inst name} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] eq $name} { return $iterm }
    }
    return ""
}

# A synchronizer's first stage is a register whose data input comes,
# through buffers at most, from a register of the other clock.
proc is_first_stage {inst} {
    set net [[register_pin $inst D] getNet]
    while {$net ne "NULL"} {
        set driver [driver_of $net]
        if {$driver eq "" || [string match "*dbBTerm*" $driver]} { return 0 }
        set source [$driver getInst]
        if {[is_register $source]} {
            set here  [clock_port [register_pin $inst CLK]]
            set there [clock_port [register_pin $source CLK]]
            return [expr {$here ne $there}]
        }
        if {![regexp {^(BUF|HB|INV)} [[$source getMaster] getName]]} { return 0 }
        set net [[lindex [input_pins $source] 0] getNet]
    }
    return 0
}

# ----------------------------------------------------------------------
# Swap, after the floorplan
# ----------------------------------------------------------------------

# odb swaps masters only between cells with the same pins, so the scan
# register is made anew under the old name and takes over its nets.
proc replace_master {inst master} {
    set block [ord::get_db_block]
    set name  [$inst getName]
    set nets  {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} { lappend nets [[$iterm getMTerm] getName] $net }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $master $name]
    foreach {pin net} $nets { [register_pin $inst $pin] connect $net }
    return $inst
}

# Every DFFHQN becomes the SDFH of the same drive and threshold. Both
# hold the inverted state and drive QN alike, so the function is kept.
proc swap_scan_flops {} {
    global build_dir
    set block  [ord::get_db_block]
    set db     [ord::get_db]
    set enable [$block findNet scan_en]
    set swapped 0
    set kept {}
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {![is_register $inst]} continue
        if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(R|L|SL)$} $name -> drive vt]} {
            lappend kept "[$inst getName] $name no-scan-twin"
            continue
        }
        if {[is_first_stage $inst]} {
            lappend kept "[$inst getName] $name synchronizer-first-stage"
            continue
        }
        set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
        set inst [replace_master $inst $scan_master]
        [register_pin $inst SE] connect $enable
        incr swapped
    }
    set report [open $build_dir/reports/scan_swap.txt w]
    puts $report "swapped $swapped"
    puts $report "kept [llength $kept]"
    foreach line $kept { puts $report $line }
    close $report
    puts "scan swap: $swapped registers, [llength $kept] kept as they are"
}

# ----------------------------------------------------------------------
# Stitch, after global placement
# ----------------------------------------------------------------------

proc output_net {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

proc port_net {port} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block ${port}_net]
        $bterm connect $net
    }
    return $net
}

# The output port leaves its tie cell for the chain's last register.
proc connect_scan_out {port net} {
    set bterm [[ord::get_db_block] findBTerm $port]
    set old [$bterm getNet]
    $bterm disconnect
    if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
        foreach iterm [$old getITerms] {
            set inst [$iterm getInst]
            if {[string match "TIE*" [[$inst getMaster] getName]]} { odb::dbInst_destroy $inst }
        }
        if {[llength [$old getITerms]] == 0} { odb::dbNet_destroy $old }
    }
    $bterm connect $net
}

# Each chain runs east along the strip and back, taking every fourth
# register in x on the way out and another on the way back, so both
# chains of a clock span the die and start and end at the west pins.
proc stitch_scan_chains {} {
    global build_dir scan_chains max_chain_flops
    set block [ord::get_db_block]
    set domains {}
    foreach inst [$block getInsts] {
        if {![string match "SDFH*" [[$inst getMaster] getName]]} continue
        set clock [clock_port [register_pin $inst CLK]]
        if {![dict exists $scan_chains $clock]} { error "[$inst getName] is clocked by '$clock'" }
        lassign [$inst getLocation] x y
        dict lappend domains $clock [list $x $y $inst]
    }
    set report [open $build_dir/reports/scan_chains.txt w]
    dict for {clock chains} $scan_chains {
        if {![dict exists $domains $clock]} { error "no scan registers on $clock" }
        lassign $chains first second
        set out($first) {}; set out($second) {}; set back($first) {}; set back($second) {}
        set index 0
        foreach entry [lsort -integer -index 0 [lsort -integer -index 1 [dict get $domains $clock]]] {
            set inst [lindex $entry 2]
            switch [expr {$index % 4}] {
                0 { lappend out($first)   $inst }
                1 { lappend out($second)  $inst }
                2 { lappend back($second) $inst }
                3 { lappend back($first)  $inst }
            }
            incr index
        }
        foreach chain $chains {
            set members [concat $out($chain) [lreverse $back($chain)]]
            if {[llength $members] > $max_chain_flops} { error "chain $chain has [llength $members] registers" }
            set net [port_net "scan_in\[$chain\]"]
            foreach inst $members {
                [register_pin $inst SI] connect $net
                set net [output_net [register_pin $inst QN] "scan_$chain\_[$inst getName]"]
            }
            connect_scan_out "scan_out\[$chain\]" $net
            puts $report "chain $chain $clock [llength $members] first [[lindex $members 0] getName] last [[lindex $members end] getName]"
            puts "scan chain $chain: [llength $members] registers on $clock"
        }
    }
    close $report
}
