# ----------------------------------------------------------------------
# flow_hooks.tcl  laypnr steps shared by both layout flows
# ----------------------------------------------------------------------

# Slew and load repair that also buffers nets held by case analysis,
# such as scan_en and test_mode, which otherwise keep all their loads.
proc repair_constant_nets {args} {
    repair_design -case_ports {*}$args
}

# Clock tree with no skew limit of its own. Latencies set on clock pins,
# such as the banks' lead, are built as skew.
proc clock_tree_with_offsets {buffers root} {
    clock_tree_synthesis -buf_list $buffers -root_buf $root -max_skew 0 -latency_as_skew
}

# Failing endpoints with the share of logic, wire and skew in each.
proc write_failing_paths {file} {
    report_failing_paths -format tsv -max_count 200 -file $file
}
