# ----------------------------------------------------------------------
# clock.tcl  Depth-8 slice clock tree with the bank clocks ahead
# ----------------------------------------------------------------------

set previous_step place
set slice_scenes  1
source flow/common/open.tcl

estimate_parasitics -placement

# ----------------------------------------------------------------------
# Bank clock gates off the tree
# ----------------------------------------------------------------------

# The south tier's bank clock pins lie along the die's south edge, the
# sinks farthest from the clock pin. Built as skew by the tree builder,
# their lead of 54 ps delayed every register by as much (run 028). The
# banks' own clock gates are therefore left out of the tree and fed
# after it from a net of the tree that is early enough. The gates take
# the size that the tree builder gave most of them for the 25-fF bank
# clock pin, in LVT, so that the route stage can move each bank's clock
# either way by its threshold voltage.
set bank_gate_master ICGx8DC_ASAP7_75t_L
set bank_pairs [dict create]
foreach bank [get_cells -hierarchical -filter "ref_name =~ fakeram_*"] {
    regexp {g_bank\[(\d)\]} [get_full_name $bank] -> index
    set clock_pin [get_pins -of_objects $bank -filter "name == clk"]
    set gate [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"]]
    replace_cell $gate $bank_gate_master
    [[sta::sta_to_db_inst $gate] findITerm CLK] disconnect
    dict lappend bank_pairs $index [list $bank $gate $clock_pin]
}

# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------

# SLVT buffers keep the insertion, and with it the derates that the
# top's south window pays, low.
clock_tree_with_offsets {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} BUFx16f_ASAP7_75t_SL
set ::clock_tree_built 1
propagate_slice_clocks
estimate_parasitics -placement

# ----------------------------------------------------------------------
# Bank clocks
# ----------------------------------------------------------------------

proc rising_arrival {pin scene} {
    with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
    regexp {\(clk_core \^\) r (\S+):(\S+)} $text -> early late
    expr {($early + $late) / 2}
}

# Buffers of the tree ahead of every clock gate
proc ungated_buffers {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        lappend found $inst
        lappend found {*}[ungated_buffers [[$inst findITerm Y] getNet]]
    }
    return $found
}
set block [ord::get_db_block]
set tree_buffers {}
foreach inst [ungated_buffers [[$block findBTerm clk_core] getNet]] {
    lassign [$inst getLocation] x y
    set arrival [rising_arrival [get_pins [$inst getName]/Y] func_slow]
    lappend tree_buffers [list $inst [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $arrival]
}

# Each bank pair gets two buffers of its own: one at a buffer of the
# tree, so that the tree sees one more input pin and keeps its balance,
# and one halfway to the pair's gates, since the way can be 250 um long.
# The tap and both sizes are chosen on the timer for the lead nearest
# the aim of 54 ps at SS.
set lead_aim       54.0
set reach          260.0
set taps_tried     6
set tap_buffers    {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set gate_buffers   {BUFx2_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set register_mean  [mean_clock_arrival clk_core func_slow]

# From a tap to the bank the two buffers and the gate take about 110 ps
# at SS, and the wire about 0.1 ps/um.
set tap_target [expr {$register_mean - $lead_aim - 110.0}]

proc pair_miss {entries} {
    global register_mean lead_aim
    set miss 0.0
    foreach entry $entries {
        set lead [expr {$register_mean - [rising_arrival [lindex $entry 2] func_slow]}]
        set miss [expr {max($miss, abs($lead - $lead_aim))}]
    }
    return $miss
}

set new_buffers {}
dict for {index entries} $bank_pairs {
    set gate_pins [lmap entry $entries { get_pins [get_full_name [lindex $entry 1]]/CLK }]
    set gate_x 0.0
    set gate_y 0.0
    foreach entry $entries {
        lassign [[sta::sta_to_db_inst [lindex $entry 1]] getLocation] x y
        set gate_x [expr {$gate_x + [ord::dbu_to_microns $x] / [llength $entries]}]
        set gate_y [expr {$gate_y + [ord::dbu_to_microns $y] / [llength $entries]}]
    }

    set ranked {}
    foreach tap $tree_buffers {
        lassign $tap inst x y arrival
        set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
        if {$distance > $reach} continue
        lappend ranked [list [expr {abs($arrival + 0.1 * $distance - $tap_target)}] $inst $x $y]
    }
    set ranked [lrange [lsort -real -index 0 $ranked] 0 [expr {$taps_tried - 1}]]
    if {![llength $ranked]} { error "no tree buffer within $reach um of bank pair $index" }

    set first_net [[[lindex $ranked 0 1] findITerm Y] getNet]
    foreach entry $entries { [[sta::sta_to_db_inst [lindex $entry 1]] findITerm CLK] connect $first_net }
    set gate_buffer [insert_buffer -buffer_cell [lindex $gate_buffers 0] -load_pins $gate_pins \
        -buffer_name bank_clock_gate_buffer_$index -net_name bank_clock_gates_$index]
    set gate_name [get_full_name $gate_buffer]
    set tap_buffer [insert_buffer -buffer_cell [lindex $tap_buffers 0] \
        -load_pins [get_pins [get_full_name $gate_buffer]/A] \
        -buffer_name bank_clock_tap_buffer_$index -net_name bank_clock_$index]
    set tap_name  [get_full_name $tap_buffer]
    set tap_input [[sta::sta_to_db_inst $tap_buffer] findITerm A]

    set best ""
    foreach candidate $ranked {
        lassign $candidate -> tap x y
        $tap_input disconnect
        $tap_input connect [[$tap findITerm Y] getNet]
        place_inst -name $tap_name -location [list $x $y]
        place_inst -name $gate_name -location [list [expr {($x + $gate_x) / 2}] [expr {($y + $gate_y) / 2}]]
        foreach tap_master $tap_buffers {
            replace_cell $tap_buffer $tap_master
            foreach gate_master $gate_buffers {
                replace_cell $gate_buffer $gate_master
                estimate_parasitics -placement
                set miss [pair_miss $entries]
                if {$best eq "" || $miss < [lindex $best 0]} {
                    set best [list $miss $tap $x $y $tap_master $gate_master]
                }
            }
        }
    }
    lassign $best miss tap x y tap_master gate_master
    $tap_input disconnect
    $tap_input connect [[$tap findITerm Y] getNet]
    place_inst -name $tap_name -location [list $x $y]
    place_inst -name $gate_name -location [list [expr {($x + $gate_x) / 2}] [expr {($y + $gate_y) / 2}]]
    replace_cell $tap_buffer $tap_master
    replace_cell $gate_buffer $gate_master
    lappend new_buffers $tap_buffer $gate_buffer
    puts [format "bank pair %d: %s on %s, %s halfway, %.1f ps off the aim" $index $tap_master \
        [$tap getName] $gate_master $miss]
}
set_dont_touch $new_buffers
estimate_parasitics -placement

set register_mean [mean_clock_arrival clk_core func_slow]
set leads {}
dict for {index entries} $bank_pairs {
    foreach entry $entries { lappend leads [expr {$register_mean - [rising_arrival [lindex $entry 2] func_slow]}] }
}
set leads [lsort -real $leads]
puts [format "clock: registers %.1f ps at SS, bank leads %.1f to %.1f ps" $register_mean [lindex $leads 0] [lindex $leads end]]

# ----------------------------------------------------------------------
# Repair behind the tree
# ----------------------------------------------------------------------

# Port budgets now count from the mean arrival, so the constraints are
# read again.
read_slice_modes_again
estimate_parasitics -placement

# The credit input's cells, from the pin to its register, are SLVT and
# kept from repair. The top's share of the south window is short at SS
# on this path, and SLVT cells have the least setup and delay there for
# what they lose at FF.
set credit_cells {}
foreach cell [get_fanout -from [get_ports pair_credit] -only_cells] {
    if {[get_full_name $cell] eq ""} continue
    set master [get_property $cell ref_name]
    regsub {^BUFx2_} $master {BUFx4_} master
    if {[regsub {_ASAP7_75t_(R|L|SL)$} $master {_ASAP7_75t_SL} faster]} { replace_cell $cell $faster }
    lappend credit_cells $cell
}
set_dont_touch $credit_cells
puts "credit cone: [llength $credit_cells] cells in SLVT: [lmap cell $credit_cells { get_property $cell ref_name }]"

# The scan enable tree gets new loads from the clock stage, and its slew
# is held a little inside the library's limit.
repair_constant_nets -slew_margin 5
repair_timing -setup

# Hold is repaired in both modes at both corners. The margin covers flat
# timing at the top, which reads a few ps worse than the slice alone.
repair_slice_hold
detailed_placement
check_placement

# Cells added in this step get their supply pins
global_connect

write_db  $build_dir/clock.odb
write_def $build_dir/clock.def
