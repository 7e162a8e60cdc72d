# ----------------------------------------------------------------------
# report.tcl  Timing and utilization of a saved stage
# ----------------------------------------------------------------------

source flow/kmb_top/setup.tcl
set stage $::env(REPORT_STAGE)
set tag   $::env(REPORT_TAG)
read_db $build_dir/$stage.odb

# Behind the tree the clocks are propagated and the fast corner is timed
# for hold. Routed stages are extracted, and the constraints are read
# again so that the mean clock arrival counts the extracted wires.
set corners slow
if {$stage in {clock route}} {
    set ::clock_tree_built 1
    set corners {slow fast}
}
read_modes $corners
set_wire_models
if {$stage eq "route"} {
    source flow/common/parasitics.tcl
    set spef_file [extract_as_signoff $build_dir/reports/route_$tag.spef]
    read_spef $spef_file
    read_modes_again
    read_spef $spef_file
} else {
    estimate_parasitics -placement
}
set scenes [lmap corner $corners { list func_$corner shift_$corner }]
set scenes [concat {*}$scenes]

# ----------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------

set out $build_dir/reports/${stage}_timing_$tag.txt
report_clock_properties                                         > $out
report_worst_slack -max                                        >> $out
report_worst_slack -min                                        >> $out
report_tns                                                     >> $out
foreach scene $scenes {
    set handle [open $out a]
    puts $handle "\n==== $scene"
    close $handle
    report_checks -scenes $scene -path_delay max -group_path_count 3 >> $out
    report_checks -scenes $scene -path_delay min -group_path_count 3 >> $out
}
report_checks -scenes func_slow -path_delay max -through [get_ports pair*] >> $out
report_check_types -max_slew -max_capacitance -max_fanout -violators       >> $out

# ----------------------------------------------------------------------
# Clock latency and skew
# ----------------------------------------------------------------------

# The top's registers are reported by their mean arrival, the slices by
# the arrival at each clock pin, to which the slice adds its own tree.
if {$::clock_tree_built} {
    set handle [open $out a]
    foreach scene [lsearch -all -inline $scenes func_*] {
        puts $handle "\n==== clock arrival, $scene"
        foreach clock {clk_core clk_fe} {
            puts $handle [format "%-8s registers, mean %7.1f ps" $clock [mean_clock_arrival $clock $scene]]
        }
        foreach pin [get_pins -of_objects [get_cells -filter "ref_name == kmb_slice"] -filter "name == clk_core"] {
            with_output_to_variable text { report_arrival -scene $scene -digits 1 $pin }
            regexp {\(clk_core \^\) r (\S+):(\S+)} $text -> early late
            puts $handle [format "%-20s early %7.1f  late %7.1f ps" [get_full_name $pin] $early $late]
        }
    }
    close $handle
    foreach scene [lsearch -all -inline $scenes func_*] {
        report_clock_latency -scenes $scene                           >> $out
        report_clock_latency -scenes $scene -include_internal_latency >> $out
        report_clock_skew    -scenes $scene                           >> $out
        report_clock_skew    -scenes $scene -hold                     >> $out
    }
}

# ----------------------------------------------------------------------
# Utilization of the strips
# ----------------------------------------------------------------------

# The slices fill 80% of the core, so the share of the rows that the
# top's own cells take is reported beside the tool's figure.
set block     [ord::get_db_block]
set row_area  0
set cell_area 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set dbu [$block getDbUnitsPerMicron]
set area_out [open $build_dir/reports/${stage}_utilization.txt w]
puts $area_out [format "row area   %10.1f um2" [expr {$row_area / $dbu / $dbu}]]
puts $area_out [format "cell area  %10.1f um2" [expr {$cell_area / $dbu / $dbu}]]
puts $area_out [format "row use    %10.1f %%"  [expr {100.0 * $cell_area / $row_area}]]
close $area_out
report_design_area >> $build_dir/reports/${stage}_utilization.txt
