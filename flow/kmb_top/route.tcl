# ----------------------------------------------------------------------
# route.tcl  Top routing up to M7 and repair on extracted wires
# ----------------------------------------------------------------------

source flow/kmb_top/setup.tcl
source flow/common/parasitics.tcl
read_db $build_dir/clock.odb
set ::clock_tree_built 1
read_modes {slow fast}
set_wire_models
set_dont_use $dont_use_cells
set_extraction_rules_file $platform/rcx_patterns.rules

# M7 crosses the slices, whose abstracts block M1 to M6 inside their
# outlines. M8 and M9 carry the grid alone.
set_routing_layers -signal M2-M7 -clock M4-M7

# ----------------------------------------------------------------------
# Slice clock pins and pair repeaters
# ----------------------------------------------------------------------

set slice_clock_pins [get_pins -of_objects [get_cells -filter "ref_name == kmb_slice"] -filter "name == clk_core"]

proc clock_arrival {pin scene} {
    with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
    regexp {\(clk_core \^\) r (\S+):(\S+)} $text -> early late
    expr {($early + $late) / 2}
}

proc driver_cell {pin} {
    get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
}

# Every slice clock pin has a leaf buffer of its own. Each leaf takes
# the size and threshold voltage that bring the slice's registers (the
# pin and the slice's own mean insertion) nearest their aim against the
# mean arrival at the top's registers at both corners, a fast-corner ps
# counting 1.5 times, since the fast corner moves by about two thirds as
# much. The aim is 12 ps after the top's registers at SS and 10 ps before
# them at FF: the credit inputs need the slices late for setup at SS and
# early for hold at FF, and the pair outputs, whose slack is larger at
# both corners, give that much up (specification, 6.3).
set view_dir [file dirname $::env(SLICE_LIB)]
foreach corner {SS FF} { source $view_dir/kmb_slice_${corner}_insertion.tcl }
set slice_aim(SS) 12.0
set slice_aim(FF) -10.0

proc even_slice_clocks {pins sizes} {
    global slice_insertion
    global slice_aim
    set mean_slow [expr {[mean_clock_arrival clk_core func_slow] - $slice_insertion(SS) + $slice_aim(SS)}]
    set mean_fast [expr {[mean_clock_arrival clk_core func_fast] - $slice_insertion(FF) + $slice_aim(FF)}]
    foreach pin $pins {
        set leaf [driver_cell $pin]
        set masters {}
        foreach size $sizes {
            foreach vt {SL L R} { lappend masters ${size}_ASAP7_75t_$vt }
        }
        set best ""
        foreach master $masters {
            replace_cell $leaf $master
            set cost [expr {max(abs([clock_arrival $pin func_slow] - $mean_slow), \
                                1.5 * abs([clock_arrival $pin func_fast] - $mean_fast))}]
            if {$best eq "" || $cost < $best_cost} {
                set best $master
                set best_cost $cost
            }
        }
        replace_cell $leaf $best
        puts [format "%-20s leaf %-22s slow %6.1f fast %6.1f ps" [get_full_name $pin] $best \
            [clock_arrival $pin func_slow] [clock_arrival $pin func_fast]]
    }
}

# On extracted wires each leaf keeps its size and changes threshold
# voltage only, which leaves the routes as they are. It takes the one
# that leaves the most of the worst slack into and out of its slice, at
# any corner and in either mode.
# Each corner's scene is named, since a search without one takes the
# mode's first scene alone.
set timing_scenes {func_slow func_fast}

proc slice_slack {slice} {
    global timing_scenes
    set inputs [get_pins -of_objects $slice -filter "direction == input"]
    set worst {}
    foreach delay {max min} {
        foreach ends [list [list -from $slice] [list -to $inputs]] {
            set paths [find_timing_paths -scenes $timing_scenes -path_delay $delay -group_path_count 1 -sort_by_slack {*}$ends]
            if {[llength $paths]} { lappend worst [get_property [lindex $paths 0] slack] }
        }
    }
    tcl::mathfunc::min {*}$worst
}

proc pin_slack {pin} {
    global timing_scenes
    set worst {}
    foreach delay {max min} {
        set paths [find_timing_paths -scenes $timing_scenes -path_delay $delay -through $pin -group_path_count 1 -sort_by_slack]
        if {[llength $paths]} { lappend worst [get_property [lindex $paths 0] slack] }
    }
    tcl::mathfunc::min {*}$worst
}

proc trim_slice_clocks {pins} {
    foreach pin $pins {
        set leaf  [driver_cell $pin]
        set slice [get_cells -of_objects $pin]
        regsub {_(R|L|SL)$} [get_property $leaf ref_name] {} stem
        set best ""
        foreach vt {SL L R} {
            replace_cell $leaf ${stem}_$vt
            set slack [slice_slack $slice]
            if {$best eq "" || $slack > $best_slack} {
                set best ${stem}_$vt
                set best_slack $slack
            }
        }
        replace_cell $leaf $best
        puts [format "%-20s leaf %-22s slow %6.1f fast %6.1f ps, worst slack %6.1f ps" [get_full_name $pin] $best \
            [clock_arrival $pin func_slow] [clock_arrival $pin func_fast] $best_slack]
    }
}

# The repeaters keep their size and place. Each takes the threshold
# voltage that leaves the most of its worse slack, setup or hold, so the
# routes stay as they are. The credit repeaters stay SLVT, since their
# setup at SS and hold at FF are close together. A BUFx8 slows 1.84
# times from FF to SS in SLVT, 2.0 in LVT and 2.2 in RVT, so SLVT leaves
# the credit inputs the widest window, and the slice clocks place them
# in it (specification 6.3).
proc balance_repeaters {} {
    set changed 0
    foreach cell [get_cells repeater_pair*] {
        if {[string match *_credit [get_name $cell]]} continue
        set pin [get_pins -of_objects $cell -filter "direction == output"]
        set start [get_property $cell ref_name]
        regsub {_(R|L|SL)$} $start {} stem
        unset_dont_touch $cell
        set best $start
        set best_slack [pin_slack $pin]
        foreach vt {R L SL} {
            replace_cell $cell ${stem}_$vt
            set slack [pin_slack $pin]
            if {$slack > $best_slack + 0.5} {
                set best ${stem}_$vt
                set best_slack $slack
            }
        }
        replace_cell $cell $best
        set_dont_touch $cell
        if {$best ne $start} { incr changed }
    }
    puts "pair repeaters changed: $changed"
}

# ----------------------------------------------------------------------
# Global route and repair
# ----------------------------------------------------------------------

# The router writes the congestion file only where it finds overflow.
file delete $build_dir/reports/route_congestion.rpt
global_route -congestion_report_file $build_dir/reports/route_congestion.rpt
estimate_parasitics -global_routing

# The port budgets refer to the mean clock arrival, which the wires just
# estimated move, so both modes are read again.
read_modes_again
estimate_parasitics -global_routing

# Slews first, so that timing repair sees the buffers of held nets
global_route -start_incremental
repair_constant_nets -slew_margin 10
repair_timing -setup -skip_buffer_removal
repair_timing -hold -hold_margin 10

# The tree builder hangs each slice's leaf below the root buffer that it
# puts on the slice's tap, about 10 ps after the tap at FF, and a slice
# whose tap came late then had no leaf fast enough to bring its clock
# back into the south window (run 024b: 0.2 ps of credit hold left on
# one slice, where moving its clock could have left 7.1 ps). Each leaf
# is hung on the tap itself, the net into that root buffer, so that the
# leaves' sizes reach both ways around the aim (run 024d).
proc hang_leaves_on_taps {pins} {
    set block [ord::get_db_block]
    foreach pin $pins {
        set leaf [$block findInst [get_full_name [driver_cell $pin]]]
        set input [$leaf findITerm A]
        set above [$block findInst [get_full_name [driver_cell [get_pins [$leaf getName]/A]]]]
        set tap [[$above findITerm A] getNet]
        if {![string match trunk_tap_* [$tap getName]]} {
            error "leaf [$leaf getName] of [get_full_name $pin]: [$tap getName] is no trunk tap"
        }
        set old [[$input getNet] getName]
        $input disconnect
        $input connect $tap
        puts "leaf [$leaf getName] of [get_full_name $pin]: from $old to [$tap getName]"
    }
}
hang_leaves_on_taps $slice_clock_pins
estimate_parasitics -global_routing

# Leaves may change size here, since the detailed route is still to come.
even_slice_clocks $slice_clock_pins {BUFx2 BUFx3 BUFx4 BUFx6f BUFx8 BUFx12f BUFx16f}
detailed_placement
global_route -end_incremental

# ----------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------

detailed_route -output_drc $build_dir/reports/route_drc.rpt

# The kit has no diode cell, so the router mends antennas itself, with
# bridges and repeaters, and gets one more pass if any are left. The
# kit's LEFs carry no antenna rules, though, so on this kit the check
# finds nothing, here and after the held-net edits below, and sign-off
# reports antennas N/A. The passes stay for a kit that has rules.
if {[check_antennas -report_file $build_dir/reports/route_antennas.txt] > 0} {
    detailed_route -output_drc $build_dir/reports/route_drc.rpt
    check_antennas -report_file $build_dir/reports/route_antennas.txt
}

# ----------------------------------------------------------------------
# Repair on extracted wires
# ----------------------------------------------------------------------

top_routed_repair $platform/rcx_patterns.rules $build_dir/reports/route_drc.rpt

# Slice clock leaves and pair repeaters. Extraction for timing, since
# a plain extraction reaches the timer only through a SPEF file.
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
read_modes_again
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
trim_slice_clocks $slice_clock_pins
balance_repeaters

# ----------------------------------------------------------------------
# Held nets on extracted wires
# ----------------------------------------------------------------------

# scan_en and test_mode are held by case analysis in both modes, so the
# timer gives their trees no slew, no repair that follows timing sees
# them, and the estimates ahead of routing read them about a third low:
# run 015 signed off 38 scan-enable pins at up to 359 ps against 320 ps.
# The two trees are repaired once more on the extracted wires with the
# case analysis lifted, and the changed nets are routed again. Every other
# net is held meanwhile, since a free repair also sharpened 26 nets into
# the slices and cost 9 ps of setup at 714.3 ps.
proc lift_held_inputs {} {
    foreach mode {func shift} {
        set_mode $mode
        unset_case_analysis [get_ports {scan_en test_mode}]
    }
    set_mode func
}

proc limit_violations {} {
    lift_held_inputs
    with_output_to_variable text { report_check_types -max_slew -max_capacitance -violators }
    read_modes_again
    regexp -all {VIOLATED} $text
}

# Nets of the held inputs' buffer trees, from the ports through buffers
# and inverters
proc held_tree_nets {ports} {
    set block [ord::get_db_block]
    set nets {}
    set front {}
    foreach port $ports { lappend front [[$block findBTerm $port] getNet] }
    while {[llength $front]} {
        set net [lindex $front 0]
        set front [lrange $front 1 end]
        if {[dict exists $nets $net]} continue
        dict set nets $net 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend front [$output getNet] }
            }
        }
    }
    dict keys $nets
}

for {set pass 1} {$pass <= 2} {incr pass} {
    set count [limit_violations]
    puts "held nets, pass $pass: $count slew or load violations on extracted wires"
    if {$count == 0} break
    set held [held_tree_nets {scan_en test_mode}]
    set in_tree [dict create]
    foreach net $held { dict set in_tree $net 1 }
    set kept {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] || [dict exists $in_tree $net]} continue
        $net setDoNotTouch 1
        lappend kept $net
    }
    puts "held nets, pass $pass: [llength $held] nets in the trees, [llength $kept] others held"
    top_open_edits
    lift_held_inputs
    repair_design -slew_margin 20
    read_modes_again
    top_route_edits $build_dir/reports/route_drc.rpt
    foreach net $kept { $net setDoNotTouch 0 }
    if {[check_antennas -report_file $build_dir/reports/route_antennas.txt] > 0} {
        detailed_route -output_drc $build_dir/reports/route_drc.rpt
        check_antennas -report_file $build_dir/reports/route_antennas.txt
    }
    extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
}
set count [limit_violations]
puts "held nets, after repair: $count slew or load violations on extracted wires"

# ----------------------------------------------------------------------
# Slice clock leaves on sign-off's parasitics
# ----------------------------------------------------------------------

# The trims above read the router's own extraction, which placed the
# credit inputs of single slices up to 3 ps away from sign-off (run 018),
# enough to miss hold at FF on one slice while others kept setup to spare.
# The open extractor, given the kit's via resistances, writes the same
# parasitics as sign-off, so each slice leaf is sized once more against
# them, and the leaves that change are placed and routed as edits.
proc size_slice_leaves {pins sizes} {
    set changed 0
    foreach pin $pins {
        set leaf  [driver_cell $pin]
        set slice [get_cells -of_objects $pin]
        set start [get_property $leaf ref_name]
        set best $start
        set best_slack [slice_slack $slice]
        foreach size $sizes {
            foreach vt {SL L R} {
                replace_cell $leaf ${size}_ASAP7_75t_$vt
                set slack [slice_slack $slice]
                if {$slack > $best_slack + 0.2} {
                    set best ${size}_ASAP7_75t_$vt
                    set best_slack $slack
                }
            }
        }
        replace_cell $leaf $best
        if {$best ne $start} { incr changed }
        puts [format "%-20s leaf %-22s worst slack %6.1f ps on sign-off's parasitics" [get_full_name $pin] $best $best_slack]
    }
    return $changed
}

extract_as_signoff $build_dir/route_leaves.spef
read_spef $build_dir/route_leaves.spef
read_modes_again
read_spef $build_dir/route_leaves.spef
top_open_edits
set leaves_changed [size_slice_leaves $slice_clock_pins {BUFx2 BUFx3 BUFx4 BUFx6f BUFx8 BUFx12f BUFx16f}]
puts "slice leaves changed on sign-off's parasitics: $leaves_changed"
top_route_edits $build_dir/reports/route_drc.rpt

# The stage's last figures on sign-off's parasitics
extract_as_signoff $build_dir/route_final.spef
read_spef $build_dir/route_final.spef
read_modes_again
read_spef $build_dir/route_final.spef

# Registers on port paths against the mean clock arrival
source flow/kmb_top/port_clocks.tcl
foreach clock {clk_core clk_fe} {
    foreach scene {func_slow func_fast} {
        set mean [mean_clock_arrival $clock $scene]
        set worst 0.0
        foreach pin [port_register_pins $clock] {
            set worst [expr {max($worst, abs([port_arrival $pin $scene] - $mean))}]
        }
        puts [format "port registers %-8s %-10s mean %6.1f ps, farthest %5.1f ps from it" $clock $scene $mean $worst]
    }
}

# ----------------------------------------------------------------------
# Fill and results
# ----------------------------------------------------------------------

set fillers {}
foreach vt {R L SL} {
    lappend fillers FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt DECAPx1_ASAP7_75t_$vt \
        DECAPx2_ASAP7_75t_$vt DECAPx4_ASAP7_75t_$vt DECAPx6_ASAP7_75t_$vt DECAPx10_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement -verbose
top_wiring_check
detailed_route -check_only -output_drc $build_dir/reports/route_drc.rpt

write_db      $build_dir/route.odb
write_def     $build_dir/route.def
write_verilog $build_dir/route.v
