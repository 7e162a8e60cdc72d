# ----------------------------------------------------------------------
# south_window.tcl  Where each slice's clock sits in the south window
# ----------------------------------------------------------------------

# A report, not a check: sign-off judges the slack. For each slice it
# gives the four slacks that bound its clock pin in the south window
# (specification 6.3), on the parasitics that the route stage extracted
# as sign-off does (route_final.spef):
#   credit setup at SS and pair-output hold at FF, which a later slice
#   clock improves, and credit hold at FF and pair-output setup at SS,
#   which an earlier one improves;
# with the slice clock pin's latest arrival (the slow corner's) and its
# earliest (the fast corner's), derates included. The period and
# uncertainty are the caller's (CORE_PERIOD_PS, CORE_UNCERTAINTY_PS).
# Then the widths that no move of the slice clock changes: the credit
# window (credit setup plus credit hold, W in specification 6.3) and the
# pair-output window (setup plus hold), and the worst slack that the
# best move of the slice clock alone would leave: a move by d adds d to
# the two slacks that a later clock improves and takes it from the other
# two, so the best worst slack is the least half-sum of one of each.
# Last, out_credit: the common-path credit that the timer gives the worst
# pair-output setup and hold paths against the register from which the
# port delays count, which is part of out_W and which no move of the
# slice clock below its tap changes (specification 6.3).
# A slack that the timer does not find stops the report with an error.

source flow/kmb_top/setup.tcl
set out_file $::env(WINDOW_REPORT)
set spef_file $build_dir/route_final.spef
if {![file exists $spef_file]} { error "no route-stage SPEF $spef_file" }

read_db $build_dir/route.odb
set ::clock_tree_built 1
read_modes {slow fast}
set_wire_models
read_spef $spef_file
read_modes_again
read_spef $spef_file

proc worst_slack {args} {
    set paths [find_timing_paths {*}$args -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} { error "no timed path for $args" }
    format %6.1f [get_property [lindex $paths 0] slack]
}

proc common_path_credit {args} {
    with_output_to_variable text { report_checks {*}$args -format full }
    if {![regexp {(-?[0-9.]+)\s+-?[0-9.]+\s+clock reconvergence pessimism} $text -> credit]} {
        error "no common-path credit line for $args"
    }
    expr {abs($credit)}
}

set handle [open $out_file w]
puts $handle [format "south window at %s ps, setup uncertainty %s ps, on %s" \
    $::env(CORE_PERIOD_PS) $::env(CORE_UNCERTAINTY_PS) $spef_file]
puts $handle [format "%-6s %12s %12s %12s %12s %10s %10s %8s %9s %9s %9s %11s" slice \
    "credit_su_SS" "credit_ho_FF" "out_su_SS" "out_ho_FF" "clk_late" "clk_early" worst \
    credit_W out_W best out_credit]
set slices [lsort -dictionary [lmap cell [get_cells -filter "ref_name == kmb_slice"] { get_full_name $cell }]]
if {[llength $slices] != 8} { error "found [llength $slices] slices, not 8" }
foreach name $slices {
    regexp {(\d+)$} $name -> index
    set slice   [get_cells $name]
    set credit  [get_ports pair${index}_credit]
    set outputs [get_ports -filter "direction == output" pair${index}_*]
    set figures [list \
        [worst_slack -scenes func_slow -path_delay max -from $credit] \
        [worst_slack -scenes func_fast -path_delay min -from $credit] \
        [worst_slack -scenes func_slow -path_delay max -from $slice -to $outputs] \
        [worst_slack -scenes func_fast -path_delay min -from $slice -to $outputs]]
    set clock_pin [get_pins $name/clk_core]
    lassign $figures credit_setup credit_hold out_setup out_hold
    set best {}
    foreach later [list $credit_setup $out_hold] {
        foreach earlier [list $credit_hold $out_setup] {
            lappend best [expr {($later + $earlier) / 2.0}]
        }
    }
    set out_credit [expr {[common_path_credit -scenes func_slow -path_delay max -from $slice -to $outputs] \
                        + [common_path_credit -scenes func_fast -path_delay min -from $slice -to $outputs]}]
    puts $handle [format "%-6s %12s %12s %12s %12s %10s %10s %8s %9.1f %9.1f %9.1f %11.1f" $index {*}$figures \
        [format %6.1f [get_property $clock_pin arrival_max_rise]] \
        [format %6.1f [get_property $clock_pin arrival_min_rise]] \
        [format %6.1f [tcl::mathfunc::min {*}$figures]] \
        [expr {$credit_setup + $credit_hold}] [expr {$out_setup + $out_hold}] \
        [tcl::mathfunc::min {*}$best] $out_credit]
}
close $handle
