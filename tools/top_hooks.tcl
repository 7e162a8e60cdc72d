# ----------------------------------------------------------------------
# top_hooks.tcl  laypnr steps of the top-level layout flow
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] flow_hooks.tcl]

# Clock trees with no skew limit of their own. Latencies set on register
# clock pins, such as the slice pins' lag, are built as skew.
proc top_clock_trees {buffers root args} {
    clock_tree_synthesis -buf_list $buffers -root_buf $root \
        -max_skew 0 -latency_as_skew -apply_ndr root_only {*}$args
}

# Holds the clock trunk's nets to a range of routing layers.
proc top_trunk_layers {nets layers} {
    set_net_routing -layers $layers $nets
}

# Repair on extracted wires. Changed nets are routed again, and a round
# that loses is taken back.
proc top_routed_repair {rules drc_report} {
    repair_routed_timing -rounds 2 -hold_margin 5 \
        -extract_args [list -ext_model_file $rules] \
        -repair_args {-skip_buffer_removal} \
        -design_args {-case_ports -slew_margin 10} \
        -route_args [list -output_drc $drc_report]
}

# Small edits on the routed top: the first call opens a session, and the
# second places the changed cells, routes the changed nets in detail and
# closes it.
proc top_open_edits {} {
    follow_edits
}

proc top_route_edits {drc_report} {
    set result [follow_edits -detailed -route_args [list -output_drc $drc_report]]
    global_route -end_incremental
    puts "edits routed: $result"
}

proc top_wiring_check {} {
    check_wiring
}
