# ----------------------------------------------------------------------
# paths.tcl  Path groups and bank read wires of a step
# ----------------------------------------------------------------------

set previous_step $::env(STEP)
set ::clock_tree_built [expr {$previous_step in {clock route}}]
source flow/common/open.tcl

# The routed step is timed on sign-off's extraction, which is written
# under the netlist's port net names, and its port budgets are read again
# on those wires.
if {[info exists ::env(SPEF_FILE)]} {
    source scripts/port_nets.tcl
    read_spef $::env(SPEF_FILE)
    read_sdc $::env(SDC_FILE)
    set_propagated_clock [all_clocks]
} else {
    estimate_parasitics -placement
}

set report_dir $build_dir/reports
file mkdir $report_dir
set block [ord::get_db_block]

# ----------------------------------------------------------------------
# Pin locations
# ----------------------------------------------------------------------

proc pin_xy {pin} {
    global block
    set name [get_full_name $pin]
    if {[string first / $name] < 0} {
        set box [[$block findBTerm $name] getBBox]
        return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                     [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    }
    lassign [[lindex [sta::sta_to_db_pin $pin] 0] getAvgXY] found x y
    return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

proc distance {from to} {
    expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

# Wire along a path: from each driving pin to the input pin it reaches
proc path_wire {path_end} {
    set length 0.0
    set driver {}
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        set xy  [pin_xy $pin]
        if {$driver ne "" && [get_property $pin direction] ne "output"} {
            set length [expr {$length + [distance $driver $xy]}]
        }
        set driver $xy
    }
    return $length
}

proc net_hpwl {iterm} {
    set net [$iterm getNet]
    set xs {}
    set ys {}
    foreach member [$net getITerms] {
        lassign [$member getAvgXY] found x y
        lappend xs $x
        lappend ys $y
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    ord::dbu_to_microns [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
}

proc mean {values} {
    if {[llength $values] == 0} { return 0.0 }
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# ----------------------------------------------------------------------
# Whole slice
# ----------------------------------------------------------------------

puts [format "=== %s at %.1f ps, SS" $previous_step [get_property [get_clocks clk_core] period]]
report_worst_slack -max -digits 1
report_tns -digits 1
puts "failing endpoints [sta::endpoint_violation_count max]"
report_design_area

# Standard cells apart from taps and end caps, which the floorplan fixes,
# and the fillers and decaps of the routed step
set cell_area 0.0
set tap_area  0.0
set bank_area 0.0
set fill_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set bank_area [expr {$bank_area + $area}]
    } elseif {[string match TAPCELL* [$master getName]]} {
        set tap_area [expr {$tap_area + $area}]
    } elseif {[regexp {^(FILLER|DECAP)} [$master getName]]} {
        set fill_area [expr {$fill_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cell_count
    }
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
puts [format "cells %d, %.0f um2; taps %.0f um2; banks %.0f um2; fill %.0f um2; core %.0f um2; utilization %.1f%%" \
    $cell_count $cell_area $tap_area $bank_area $fill_area $core_area \
    [expr {100.0 * ($cell_area + $tap_area + $bank_area) / $core_area}]]

# ----------------------------------------------------------------------
# Endpoint groups
# ----------------------------------------------------------------------

# Each endpoint's worst path is put in one group, by its start for the
# bank reads and the credit and by its end for the rest.
set banks     [get_cells -filter "ref_name =~ fakeram_*"]
set read_pins [get_pins -of_objects $banks -filter "name =~ rd_out*"]

proc path_group {start end} {
    if {[string match */rd_out* $start]} { return "bank read (Q1)" }
    if {$start eq "pair_credit"}         { return "credit" }
    if {[string first / $end] < 0}       { return "output ports" }
    switch -glob -- $end {
        u_query.g_entry* { return "query window (Q1)" }
        u_query.*        { return "query, other" }
        u_compactor.q3_* -
        u_compactor.q4_* { return "compaction (Q3, Q4)" }
        u_compactor.*    { return "output queue and credit" }
        u_scatter.*      { return "scatter" }
        *u_macro/*       { return "bank inputs (S1)" }
        u_tile_buffer.*  { return "tile buffer" }
    }
    return "other"
}

set groups [dict create]
foreach path_end [find_timing_paths -group_path_count 100000 -endpoint_path_count 1 -slack_max 1e6] {
    set start [get_full_name [get_property $path_end startpoint]]
    set end   [get_full_name [get_property $path_end endpoint]]
    set slack [get_property $path_end slack]
    set group [path_group $start $end]
    if {![dict exists $groups $group]} {
        dict set groups $group [dict create count 0 failing 0 tns 0.0 worst 1e9 path {}]
    }
    dict with groups $group {
        incr count
        if {$slack < 0} {
            incr failing
            set tns [expr {$tns + $slack}]
        }
        if {$slack < $worst} {
            set worst $slack
            set path  "$start -> $end"
        }
    }
}

puts ""
puts "=== Endpoint groups"
puts [format "%-26s %9s %9s %10s %10s  %s" group endpoints failing "worst ps" "tns ps" "worst path"]
foreach group [lsort [dict keys $groups]] {
    dict with groups $group {
        puts [format "%-26s %9d %9d %10.1f %10.1f  %s" $group $count $failing $worst $tns $path]
    }
}

# ----------------------------------------------------------------------
# Bank read wires
# ----------------------------------------------------------------------

# Every endpoint reached from a bank's read data, with its worst path,
# that path's slack and the wire it runs along
set read_ends [find_timing_paths -through $read_pins -group_path_count 100000 -endpoint_path_count 1 -slack_max 1e6]
set read_file [open $report_dir/$previous_step.read_paths.tsv w]
puts $read_file "slack_ps\twire_um\tstart\tend"
set wires {}
foreach path_end $read_ends {
    set start [get_full_name [get_property $path_end startpoint]]
    set end   [get_full_name [get_property $path_end endpoint]]
    set slack [get_property $path_end slack]
    set wire  [path_wire $path_end]
    lappend wires $wire
    puts $read_file [format "%.1f\t%.1f\t%s\t%s" $slack $wire $start $end]
}
close $read_file

set slacks  [lmap path_end $read_ends { get_property $path_end slack }]
set failing 0
foreach slack $slacks {
    if {$slack < 0} { incr failing }
}
puts ""
puts "=== Query read, bank read data to registers"
puts [format "endpoints %d, worst slack %.1f ps, failing %d" [llength $read_ends] \
    [tcl::mathfunc::min {*}$slacks] $failing]
puts [format "path wire: longest %.1f um, mean %.1f um" [tcl::mathfunc::max {*}$wires] [mean $wires]]

# Half-perimeter of each read data net, from the bank pin to its loads
set hpwl_all {}
foreach pin $read_pins {
    lappend hpwl_all [net_hpwl [lindex [sta::sta_to_db_pin $pin] 0]]
}
puts [format "read data nets (%d): half-perimeter longest %.1f um, mean %.1f um" \
    [llength $hpwl_all] [tcl::mathfunc::max {*}$hpwl_all] [mean $hpwl_all]]

# Each bank's own read paths, one for each endpoint that it reaches
puts ""
puts "=== Banks"
puts [format "%-6s %-5s %9s %9s %9s %9s %9s %9s %9s" bank orient "x um" "y um" \
    "worst ps" "path max" "path mean" "net max" "net mean"]
set bank_rows {}
foreach cell $banks {
    regexp {g_buffer\[(\d)\]\.g_bank\[(\d)\]} [get_full_name $cell] -> buffer index
    lappend bank_rows [list "$buffer.$index" $cell]
}
foreach row [lsort -index 0 $bank_rows] {
    lassign $row label cell
    set inst [sta::sta_to_db_inst $cell]
    lassign [$inst getLocation] x y
    set pins [get_pins -of_objects $cell -filter "name =~ rd_out*"]
    set ends [find_timing_paths -through $pins -group_path_count 100000 -endpoint_path_count 1 -slack_max 1e6]
    set bank_wires [lmap path_end $ends { path_wire $path_end }]
    set bank_nets  [lmap pin $pins { net_hpwl [lindex [sta::sta_to_db_pin $pin] 0] }]
    puts [format "%-6s %-5s %9.3f %9.3f %9.1f %9.1f %9.1f %9.1f %9.1f" $label [$inst getOrient] \
        [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [get_property [lindex $ends 0] slack] \
        [tcl::mathfunc::max {*}$bank_wires] [mean $bank_wires] \
        [tcl::mathfunc::max {*}$bank_nets] [mean $bank_nets]]
}

# ----------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------

# Each pin with its location and the wire from the pin before it
proc report_path_wire {title path_ends} {
    puts ""
    puts "=== $title, placed wire"
    foreach path_end $path_ends {
        puts [format "slack %.1f ps, wire %.1f um" [get_property $path_end slack] [path_wire $path_end]]
        set previous {}
        foreach point [get_property $path_end points] {
            set pin [get_property $point pin]
            set xy  [pin_xy $pin]
            set step [expr {$previous eq "" ? 0.0 : [distance $previous $xy]}]
            puts [format "  %8.1f ps  %8.2f %8.2f  %6.1f um  %s" [get_property $point arrival] {*}$xy $step [get_full_name $pin]]
            set previous $xy
        }
    }
}

report_path_wire "Query read" [find_timing_paths -through $read_pins -group_path_count 1]
report_path_wire "Credit" [find_timing_paths -from [get_ports pair_credit] -group_path_count 1]

puts ""
puts "=== Query read"
report_checks -through $read_pins -fields {slew cap fanout} -digits 1
puts "=== Compaction"
report_checks -to [get_cells {u_compactor.q3_* u_compactor.q4_*}] -fields {slew cap fanout} -digits 1
puts "=== Output queue"
report_checks -to [get_cells {u_compactor.g_queue* u_compactor.head*}] -fields {slew cap fanout} -digits 1
puts "=== Credit"
report_checks -from [get_ports pair_credit] -fields {slew cap fanout} -digits 1
puts "=== Bank inputs"
report_checks -to [get_pins -of_objects $banks -filter "direction == input"] -fields {slew cap fanout} -digits 1
