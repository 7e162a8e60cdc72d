# ----------------------------------------------------------------------
# route.tcl  Depth-8 slice routing up to M6
# ----------------------------------------------------------------------

set previous_step clock
set ::clock_tree_built 1
set slice_scenes 1
source flow/common/open.tcl

set_routing_layers -signal M2-M6 -clock M4-M6

# ----------------------------------------------------------------------
# Global route and repair
# ----------------------------------------------------------------------

# Without -allow_congestion the router stops here on any overflow that
# its extra iterations leave.
global_route -verbose -congestion_report_file $build_dir/reports/route.congestion.rpt
estimate_parasitics -global_routing

# Worst slack over every scene, since a search without scenes takes the
# first scene of the mode alone
proc worst_slack {delay} {
    set paths [find_timing_paths -scenes {func_slow shift_slow func_fast shift_fast} -path_delay $delay \
        -group_path_count 1 -sort_by_slack]
    get_property [lindex $paths 0] slack
}
puts [format "global route: setup %.1f ps, hold %.1f ps" [worst_slack max] [worst_slack min]]

# This slice is built at its sign-off period, with no B0 margin, and its
# pair outputs read a few ps worse once routed and extracted, so setup
# repair keeps 5 ps in hand.
global_route -start_incremental
repair_timing -setup -setup_margin 5
repair_slice_hold

# The credit input's setup at SS and its hold at FF draw on one window,
# and hold repair leaves the credit short of its margin where padding
# would take setup slack on the global routes, which read that setup
# about 7 ps below the routed wires. The window is wide with the bank
# clocks off the tree, so an SLVT buffer goes in front of the credit
# cone while its hold is under 5 ps and its setup over 15 ps here.
proc credit_slack {delay scenes} {
    set paths [find_timing_paths -from [get_ports pair_credit] -scenes $scenes -path_delay $delay \
        -group_path_count 1 -sort_by_slack]
    get_property [lindex $paths 0] slack
}
set credit_buffers 0
while {$credit_buffers < 2 && [credit_slack min {func_fast shift_fast}] < 5.0 \
        && [credit_slack max {func_slow shift_slow}] > 15.0} {
    set_dont_touch [insert_buffer -net pair_credit -buffer_cell BUFx2_ASAP7_75t_SL \
        -buffer_name credit_hold -net_name credit_hold]
    incr credit_buffers
    estimate_parasitics -global_routing
}
puts [format "credit input: %d buffers added, setup %.1f ps, hold %.1f ps" $credit_buffers \
    [credit_slack max {func_slow shift_slow}] [credit_slack min {func_fast shift_fast}]]

# Rebuffering and hold repair leave heavy nets behind them, the scan
# enable among them, so slews are repaired again on every net.
repair_constant_nets -slew_margin 10
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# ----------------------------------------------------------------------
# Check before detailed routing
# ----------------------------------------------------------------------

# Detailed routing takes most of the step and mends neither setup nor
# hold. A setup miss beyond 5% of the period, or a hold miss left after
# repair, comes from the placement or the tree, so the step stops here.
set setup_slack [worst_slack max]
set hold_slack  [worst_slack min]
puts [format "global route, repaired: setup %.1f ps, hold %.1f ps" $setup_slack $hold_slack]
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 \
    > $build_dir/reports/route.global_paths.txt
set setup_limit [expr {-0.05 * [get_property [get_clocks clk_core] period]}]
if {$setup_slack < $setup_limit || $hold_slack < 0.0} {
    error [format "global route: setup %.1f ps (limit %.1f), hold %.1f ps, see %s" $setup_slack $setup_limit \
        $hold_slack $build_dir/reports/route.global_paths.txt]
}

# ----------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------

detailed_route -output_drc $build_dir/reports/route.drc.rpt

# ----------------------------------------------------------------------
# Bank clock lead
# ----------------------------------------------------------------------

# The clock stage sets the bank leads on placement estimates, and the
# long wires of the bank clocks read up to 15 ps more lead once routed.
# On the wires as sign-off extracts them, each bank's own clock gate
# therefore takes the threshold voltage, at its size, that brings its
# lead nearest the aim. The R, L and SL cells share their layout, so the
# routes stand.
source flow/common/parasitics.tcl
read_spef [extract_as_signoff $build_dir/reports/work/route_lead.spef]

proc rising_arrival {pin scene} {
    with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
    regexp {\(clk_core \^\) r (\S+):(\S+)} $text -> early late
    expr {($early + $late) / 2}
}

set lead_aim 54.0
set register_mean [mean_clock_arrival clk_core func_slow]
foreach bank [get_cells -hierarchical -filter "ref_name =~ fakeram_*"] {
    set clock_pin [get_pins -of_objects $bank -filter "name == clk"]
    set gate [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"]]
    set before [expr {$register_mean - [rising_arrival $clock_pin func_slow]}]
    regsub {_(R|L|SL)$} [get_property $gate ref_name] {} stem
    set best ""
    foreach vt {SL L R} {
        replace_cell $gate ${stem}_$vt
        set lead [expr {$register_mean - [rising_arrival $clock_pin func_slow]}]
        if {$best eq "" || abs($lead - $lead_aim) < abs($best_lead - $lead_aim)} {
            set best ${stem}_$vt
            set best_lead $lead
        }
    }
    replace_cell $gate $best
    puts [format "bank lead %-60s %-26s %5.1f -> %5.1f ps" [get_full_name $bank] $best $before $best_lead]
}

set fillers {}
foreach vt {R L SL} {
    lappend fillers FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt DECAPx1_ASAP7_75t_$vt \
        DECAPx2_ASAP7_75t_$vt DECAPx4_ASAP7_75t_$vt DECAPx6_ASAP7_75t_$vt DECAPx10_ASAP7_75t_$vt
}
filler_placement $fillers
check_placement

# Cells added in this step get their supply pins
global_connect

write_db  $build_dir/route.odb
write_def $build_dir/route.def
