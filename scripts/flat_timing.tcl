# ----------------------------------------------------------------------
# flat_timing.tcl  Top and slices timed flat, one mode and corner
# ----------------------------------------------------------------------

set mode     $::env(FLAT_MODE)
set corner   $::env(LIB_CORNER)
set out_file $::env(FLAT_REPORT)
set platform $::env(FLOW_HOME)/platforms/asap7

set_thread_count 4

# ----------------------------------------------------------------------
# Liberty and netlists
# ----------------------------------------------------------------------

# No LEF is read, so the design is linked for timing alone, and fillers,
# taps and decaps become empty boxes.
foreach vt {RVT LVT SLVT} {
    foreach family {INVBUF SIMPLE AO OA} {
        read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_${corner}_nldm_*.lib.gz]] 0]
    }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
foreach macro {fakeram_256x128 fakeram_256x64} {
    read_liberty $platform/lib/NLDM/$macro.lib
}

read_verilog $::env(TOP_NETLIST)
read_verilog $::env(SLICE_NETLIST)
link_design kmb_top

set slices [lsort -dictionary [lmap cell [get_cells -filter "ref_name == kmb_slice"] { get_full_name $cell }]]
if {[llength $slices] == 0} {
    puts "FAIL flat_timing $mode $corner: no slice instance linked"
    exit 1
}

# FLAT_BAD=clock clocks the first slice straight from the clock pin, ahead
# of the top's tree, and the run must then fail.
if {[info exists ::env(FLAT_BAD)] && $::env(FLAT_BAD) eq "clock"} {
    set slice_clock [get_pins [lindex $slices 0]/clk_core]
    disconnect_pin [get_nets -of_objects $slice_clock] $slice_clock
    connect_pin clk_core $slice_clock
    puts "bad input: [get_full_name $slice_clock] moved to net clk_core"
}

# ----------------------------------------------------------------------
# Constraints and parasitics
# ----------------------------------------------------------------------

# The SDC goes first, because a load set after the SPEF is timed wrongly
# until the SPEF is read again.
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Reference registers from the SDC's head, with their arrival at SS in
# the top's own session
set references {}
set handle [open $::env(SDC_FILE)]
foreach line [split [read $handle] "\n"] {
    if {[regexp {^#\s+(clk_\w+)\s+([0-9.]+)\s+([0-9.]+)\s+(\S+)$} $line -> clock mean arrival pin]} {
        lappend references [list $clock $arrival $pin]
    }
}
close $handle
if {[llength $references] == 0} {
    puts "FAIL flat_timing $mode $corner: no reference register in the head of $::env(SDC_FILE)"
    exit 1
}

# FLAT_BAD=parasitics leaves the first slice without its SPEF, and the
# run must then fail on the unannotated nets.
read_spef $::env(TOP_SPEF)
foreach slice $slices {
    if {[info exists ::env(FLAT_BAD)] && $::env(FLAT_BAD) eq "parasitics" && $slice eq [lindex $slices 0]} continue
    read_spef -path $slice $::env(SLICE_SPEF)
}

# Every driver with a load must have its wire from the SPEF. Outputs
# left open, such as the unused carries of half adders, have none.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated {}
foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
    if {[llength $net] == 0} continue
    if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] + [llength [get_ports -quiet -of_objects $net]] > 0} {
        lappend unannotated $name
    }
}
if {[llength $unannotated] > 0} {
    set message "FAIL flat_timing $mode $corner: [llength $unannotated] loaded drivers without parasitics, such as [lrange $unannotated 0 4]"
    puts $message
    set handle [open $out_file w]
    puts $handle $message
    close $handle
    exit 1
}

# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

set report [open $out_file w]
proc say {text} {
    global report
    puts $report $text
    puts $text
}

proc worst_of {paths} {
    if {[llength $paths] == 0} { return "" }
    get_property [lindex $paths 0] slack
}

proc show {value} {
    if {$value eq ""} { return "       -" }
    format "%8.1f" $value
}

set period [get_property [get_clocks clk_core] period]
say [format "kmb_top flat, mode %s, corner %s, clk_core %.1f ps, %d slices" $mode $corner $period [llength $slices]]
say [format "top SPEF   %s" $::env(TOP_SPEF)]
say [format "slice SPEF %s" $::env(SLICE_SPEF)]
say [format "SDC        %s" $::env(SDC_FILE)]
say ""
say [format "%-10s %10s %10s  %s" "reference" "top, SS" "flat" "register clock pin"]
foreach reference $references {
    lassign $reference clock arrival name
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
        say "FAIL flat_timing $mode $corner: reference register $name not found"
        exit 1
    }
    set flat [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
    say [format "%-10s %10.1f %10.1f  %s" $clock $arrival $flat $name]
}
say ""

set setup_wns [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
set hold_wns  [sta::worst_slack -min]
set hold_tns  [sta::total_negative_slack -min]
set setup_misses [sta::endpoint_violation_count max]
set hold_misses  [sta::endpoint_violation_count min]

say [format "%-8s %9s %11s %9s" check "WNS ps" "TNS ps" endpoints]
say [format "%-8s %9.1f %11.1f %9d" setup $setup_wns $setup_tns $setup_misses]
say [format "%-8s %9.1f %11.1f %9d" hold  $hold_wns  $hold_tns  $hold_misses]

# ----------------------------------------------------------------------
# South ports
# ----------------------------------------------------------------------

set pair_outputs [get_ports -quiet {pair*_valid[*] pair*_kernel[*] pair*_in_row[*] pair*_out_row[*]}]
set pair_credits [get_ports -quiet {pair*_credit}]
say ""
say [format "%-14s %8s %8s" "south ports" setup hold]
say [format "%-14s %s %s" "pair outputs" \
    [show [worst_of [find_timing_paths -to $pair_outputs -path_delay max]]] \
    [show [worst_of [find_timing_paths -to $pair_outputs -path_delay min]]]]
say [format "%-14s %s %s" "pair credits" \
    [show [worst_of [find_timing_paths -from $pair_credits -path_delay max]]] \
    [show [worst_of [find_timing_paths -from $pair_credits -path_delay min]]]]

with_output_to_variable paths {
    report_checks -path_delay max -to $pair_outputs -digits 1
    report_checks -path_delay max -from $pair_credits -digits 1
    report_checks -path_delay min -group_path_count 3 -digits 1
    report_checks -path_delay max -group_path_count 3 -digits 1
}
puts $report $paths

# ----------------------------------------------------------------------
# Clock arrival by level
# ----------------------------------------------------------------------

# Mean of the early and late rising arrivals at the registers of the top
# and of each slice, as the flat tree delivers them.
if {$mode eq "func"} {
    set counts [dict create]
    set sums   [dict create]
    foreach pin [all_registers -clock clk_core -clock_pins] {
        set cell [get_cells -of_objects $pin]
        set cell_type [get_property $cell ref_name]
        if {[string match ICG* $cell_type] || [string match fakeram_* $cell_type]} continue
        set name  [get_full_name $pin]
        set owner [expr {[regexp {^(u_slice_\d+)/} $name -> slice] ? $slice : "top"}]
        set value [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
        dict incr counts $owner
        if {![dict exists $sums $owner]} { dict set sums $owner 0.0 }
        dict set sums $owner [expr {[dict get $sums $owner] + $value}]
    }
    say ""
    say [format "%-12s %9s %9s" "clk_core" registers "mean ps"]
    foreach owner [concat top $slices] {
        if {![dict exists $counts $owner]} continue
        set count [dict get $counts $owner]
        say [format "%-12s %9d %9.1f" $owner $count [expr {[dict get $sums $owner] / $count}]]
    }
}

# ----------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------

set figure [format "setup WNS %.1f ps TNS %.1f ps (%d ends), hold WNS %.1f ps TNS %.1f ps (%d ends)" \
    $setup_wns $setup_tns $setup_misses $hold_wns $hold_tns $hold_misses]
set verdict [expr {$setup_wns >= 0.0 && $hold_wns >= 0.0 ? "PASS" : "FAIL"}]
say ""
say "$verdict flat_timing $mode $corner [format %.1f $period] ps: $figure"
close $report
exit [expr {$verdict eq "PASS" ? 0 : 1}]
