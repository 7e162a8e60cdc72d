# ----------------------------------------------------------------------
# place.tcl  Repeaters, placement, scan stitching and timing repair
# ----------------------------------------------------------------------

source flow/kmb_top/setup.tcl
read_db $build_dir/floorplan.odb
read_modes
set_wire_models
set_dont_use $dont_use_cells
source flow/kmb_top/scan.tcl

set block [ord::get_db_block]
set db    [ord::get_db]
proc dbu {value} { ord::microns_to_dbu $value }

# A buffer between a port and its net, facing the port
proc buffer_port {bterm master name} {
    set block [ord::get_db_block]
    set net  [$bterm getNet]
    set side [odb::dbNet_create $block ${name}_port]
    set inst [odb::dbInst_create $block $master $name]
    $bterm disconnect
    $bterm connect $side
    foreach iterm [$inst getITerms] {
        switch [[$iterm getMTerm] getName] {
            A { $iterm connect [expr {[$bterm getIoType] eq "INPUT" ? $side : $net}] }
            Y { $iterm connect [expr {[$bterm getIoType] eq "INPUT" ? $net : $side}] }
        }
    }
    return $inst
}

proc port_centre {bterm} {
    set box [$bterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# ----------------------------------------------------------------------
# Pair repeaters, south strip
# ----------------------------------------------------------------------

# The links to the engines carry exactly one repeater per pin, so each
# is placed by hand under its pin, fixed, and kept from repair. The
# rows nearest the middle of the strip are tried first.
set repeater_master [$db findMaster BUFx4_ASAP7_75t_SL]

# The credit inputs have the least setup slack of the south ports, and a
# stronger repeater takes the port's slow edge sooner.
set credit_repeater_master [$db findMaster BUFx8_ASAP7_75t_SL]
set site_width      [dbu 0.054]

set strip_top [[$block getDieArea] yMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { set strip_top [expr {min($strip_top, [[$inst getBBox] yMin])}] }
}

set strip_rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $strip_top} { lappend strip_rows [list [$box yMin] [$row getOrient]] }
}
set strip_rows [lsort -unique -integer -index 0 $strip_rows]
set middle     [lindex $strip_rows [expr {[llength $strip_rows] / 2}] 0]
set row_order  {}
foreach row $strip_rows { lappend row_order [list {*}$row [expr {abs([lindex $row 0] - $middle)}]] }
set row_order  [lsort -integer -index 2 $row_order]

array set taken {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isCoreAutoPlaceable] || ![$inst isFixed]} continue
    set box [$inst getBBox]
    if {[$box yMax] > $strip_top} continue
    for {set site [expr {[$box xMin] / $site_width}]} {$site * $site_width < [$box xMax]} {incr site} {
        set taken([$box yMin],$site) 1
    }
}

set repeaters {}
foreach bterm [$block getBTerms] {
    if {![string match "pair*" [$bterm getName]]} continue
    set master $repeater_master
    if {[string match "pair*_credit" [$bterm getName]]} { set master $credit_repeater_master }
    set repeater_sites [expr {[$master getWidth] / $site_width}]
    set box   [$bterm getBBox]
    set first [expr {(([$box xMin] + [$box xMax]) / 2 - $repeater_sites * $site_width / 2) / $site_width}]
    set spot  ""
    foreach row $row_order {
        lassign $row y orient
        set free 1
        for {set site $first} {$site < $first + $repeater_sites} {incr site} {
            if {[info exists taken($y,$site)]} { set free 0; break }
        }
        if {$free} { set spot $row; break }
    }
    if {$spot eq ""} { error "no room in the south strip under [$bterm getName]" }
    lassign $spot y orient
    for {set site $first} {$site < $first + $repeater_sites} {incr site} { set taken($y,$site) 1 }

    set inst [buffer_port $bterm $master "repeater_[string map {[ _ ] {}} [$bterm getName]]"]
    $inst setOrient $orient
    $inst setLocation [expr {$first * $site_width}] $y
    $inst setPlacementStatus FIRM
    lappend repeaters $inst
}
puts "pair repeaters: [llength $repeaters]"

foreach inst $repeaters {
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm getSigType] eq "SIGNAL"} { [$iterm getNet] setDoNotTouch 1 }
    }
}

# ----------------------------------------------------------------------
# Global placement and scan chains
# ----------------------------------------------------------------------

global_connect
global_placement -timing_driven -density 0.6

stitch_scan_chains

# ----------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------

# Every other switching port gets a buffer next to its pin; the clock
# pins are left to the clock tree.
set port_master [$db findMaster BUFx4_ASAP7_75t_R]
set port_buffers 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {$name in {clk_core clk_fe} || [string match "pair*" $name]} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] == 0} continue
    set inst [buffer_port $bterm $port_master "port_[string map {[ _ ] {}} $name]"]
    lassign [port_centre $bterm] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr port_buffers
}
puts "port buffers: $port_buffers"

# A port buffer or repeater leaves the inner net with the port's own
# name and the port on a new net. A netlist written from the layout joins
# nets to ports by name, which made loops, fighting drivers and unread
# inputs at sign-off, so the inner net is renamed and the port's net takes
# the port's name.
set renamed 0
foreach bterm [$block getBTerms] {
    set name  [$bterm getName]
    set outer [$bterm getNet]
    set inner [$block findNet $name]
    if {$outer eq "NULL" || $inner eq $outer} continue
    if {$inner ne "NULL"} { $inner rename "inner_[string map {[ _ ] {}} $name]" }
    $outer rename $name
    incr renamed
}
puts "inner nets renamed: $renamed"
global_connect

global_placement -timing_driven -incremental -density 0.6

# ----------------------------------------------------------------------
# Slice reset registers
# ----------------------------------------------------------------------

# Moves the register that drives a net, with the buffers and inverters
# in between, to one spot, from which the legalizer spreads them.
proc move_driver_chain {net x y} {
    set moved 0
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} break
        set master [[$driver getMaster] getName]
        set register [regexp {^(DFF|SDF)} $master]
        if {!$register && ![regexp {^(BUF|INV|HB)} $master]} break
        $driver setLocation $x $y
        incr moved
        if {$register} break
        set net [[$driver findITerm A] getNet]
    }
    return $moved
}

# The slice constraints leave a fifth of the period from the top's reset
# register to the slice's reset pin, but the placer sets each register
# halfway to the reset synchronizer at the centre. Each is moved just
# north of its pin.
set moved 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm rst_core_n]
    set box [$pin getBBox]
    incr moved [move_driver_chain [$pin getNet] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {[$box yMax] + [dbu 1.0]}]]
}
puts "slice reset cells moved: $moved"

# ----------------------------------------------------------------------
# Repair at B0
# ----------------------------------------------------------------------

estimate_parasitics -placement
repair_constant_nets
detailed_placement

# Repair may not take out the port buffers, which sign-off needs at
# every switching port.
estimate_parasitics -placement
repair_timing -setup -skip_buffer_removal

# The slew repair takes the port buffers off the reset inputs, whose
# loads are the synchronizers' asynchronous pins. Each input that meets
# logic again gets its buffer back, kept from later repair.
foreach port [get_ports -filter "direction == input"] {
    set name [get_property $port name]
    if {$name in {clk_core clk_fe}} continue
    set loads [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == input"]
    if {[llength $loads] == 1 && [string match BUF* [get_property [get_cells -of_objects $loads] ref_name]]} continue
    set buffer [insert_buffer -net [get_property [get_nets -of_objects $port] name] -buffer_cell BUFx4_ASAP7_75t_R \
        -buffer_name "port_[string map {[ _ ] {}} $name]" -net_name "inner_[string map {[ _ ] {}} $name]"]
    set_dont_touch $buffer
    puts "port buffer restored: $name"
}
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $build_dir/reports/place_repair_paths.txt
report_design_area > $build_dir/reports/place_area.txt
global_connect
write_db  $build_dir/place.odb
write_def $build_dir/place.def
