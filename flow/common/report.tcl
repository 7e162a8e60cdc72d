# ----------------------------------------------------------------------
# report.tcl  Timing and area of a saved layout step
# ----------------------------------------------------------------------

# Reports the step at the flow's period (B0) and at the sign-off period
# (A0), reading the constraints again for A0.

set previous_step $::env(STEP)
set ::clock_tree_built [expr {$previous_step in {clock route}}]
source flow/common/open.tcl
if {$previous_step eq "route"} {
    extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
} else {
    estimate_parasitics -placement
}

proc report_period {label} {
    set period [get_property [get_clocks clk_core] period]
    puts "=== $label: clk_core $period ps"
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    report_wns -digits 1
    report_tns -digits 1
    puts "failing endpoints [sta::endpoint_violation_count max]"
}

set report_dir $build_dir/reports
file mkdir $report_dir

report_period "flow target"
report_checks -path_delay max -group_path_count 30 -format end > $report_dir/$previous_step.ends_b0.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $report_dir/$previous_step.paths_b0.txt
write_failing_paths $report_dir/$previous_step.failing_b0.tsv
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/$previous_step.electrical.txt

unset -nocomplain ::env(CORE_PERIOD_PS) ::env(CORE_UNCERTAINTY_PS)
read_sdc $::env(SDC_FILE)
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
report_period "sign-off"
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $report_dir/$previous_step.paths_a0.txt

report_design_area
