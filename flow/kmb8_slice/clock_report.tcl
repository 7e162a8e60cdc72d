# ----------------------------------------------------------------------
# clock_report.tcl  Bank clock lead, insertion and slack at one corner
# ----------------------------------------------------------------------

set previous_step $::env(STEP)
set ::clock_tree_built 1
source flow/common/open.tcl

# The routed step is timed on the wires that sign-off extracts, which
# scripts/write_spef.tcl writes under the netlist's port net names.
if {[info exists ::env(SPEF_FILE)]} {
    source scripts/port_nets.tcl
    read_spef $::env(SPEF_FILE)
    set parasitics $::env(SPEF_FILE)
} else {
    estimate_parasitics -placement
    set parasitics "placement estimate"
}

# Port budgets follow the mean register arrival on these wires.
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

puts [format "=== %s, corner %s, parasitics %s" $previous_step $lib_corner $parasitics]

# ----------------------------------------------------------------------
# Register insertion and skew
# ----------------------------------------------------------------------

# Arrivals are the mean of the early and late rising arrivals, so the
# derates cancel and the spread is that of the tree alone.
proc arrival {pin} {
    expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

set register_pins {}
foreach pin [all_registers -clock clk_core -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match fakeram_* $master] || [string match ICG* $master]} continue
    lappend register_pins $pin
}
set register_arrivals [lsort -real [lmap pin $register_pins { arrival $pin }]]
set register_mean [mean $register_arrivals]
set register_low  [lindex $register_arrivals 0]
set register_high [lindex $register_arrivals end]

puts ""
puts [format "%-10s %8s %8s %8s %8s %8s" "" count min mean max spread]
puts [format "%-10s %8d %8.1f %8.1f %8.1f %8.1f" registers [llength $register_pins] \
    $register_low $register_mean $register_high [expr {$register_high - $register_low}]]
foreach check {setup hold} {
    with_output_to_variable skew_text { report_clock_skew -clock clk_core -$check -digits 1 }
    if {[regexp "(\\S+) $check skew" $skew_text -> skew]} {
        puts [format "timer %s skew %s ps" $check $skew]
    }
}

# ----------------------------------------------------------------------
# Bank clock lead
# ----------------------------------------------------------------------

set lead_low  40.0
set lead_high 60.0

set bank_rows {}
foreach cell [get_cells -hierarchical -filter "ref_name =~ fakeram_*"] {
    regexp {g_buffer\[(\d)\]\.g_bank\[(\d)\]} [get_full_name $cell] -> buffer index
    lappend bank_rows [list "$buffer.$index" $cell]
}

puts ""
puts [format "%-6s %9s %9s %10s %9s" bank "x um" "y um" "clock ps" "lead ps"]
set leads {}
foreach row [lsort -index 0 $bank_rows] {
    lassign $row label cell
    lassign [[sta::sta_to_db_inst $cell] getLocation] x y
    set bank_arrival [arrival [get_pins -of_objects $cell -filter "name == clk"]]
    set lead [expr {$register_mean - $bank_arrival}]
    lappend leads $lead
    puts [format "%-6s %9.3f %9.3f %10.1f %9.1f" $label [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] \
        $bank_arrival $lead]
}
set leads [lsort -real $leads]
set verdict "reported only"
if {$lib_corner eq "SS"} {
    set inside [expr {[lindex $leads 0] >= $lead_low && [lindex $leads end] <= $lead_high}]
    set verdict [format "%s the window of %.0f to %.0f ps" [expr {$inside ? "inside" : "outside"}] $lead_low $lead_high]
}
puts [format "bank lead: %d banks, min %.1f mean %.1f max %.1f ps, %s" [llength $leads] \
    [lindex $leads 0] [mean $leads] [lindex $leads end] $verdict]

# ----------------------------------------------------------------------
# Slack in both modes
# ----------------------------------------------------------------------

proc report_mode {mode} {
    puts ""
    puts "=== mode $mode, clk_core [get_property [get_clocks clk_core] period] ps"
    report_worst_slack -max -digits 1
    report_tns -max -digits 1
    puts "failing setup endpoints [sta::endpoint_violation_count max]"
    report_worst_slack -min -digits 1
    report_tns -min -digits 1
    puts "failing hold endpoints [sta::endpoint_violation_count min]"
}

report_mode func
report_checks -path_delay min -group_path_count 3 -digits 1 -fields {slew cap fanout}

# The first mode set replaces the default one and drops its constraints.
set_mode shift
read_sdc $::env(SLICE_SDC)_shift.sdc
set_propagated_clock [all_clocks]
report_mode shift
report_checks -path_delay min -group_path_count 3 -digits 1 -fields {slew cap fanout}
