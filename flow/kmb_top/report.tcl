# ----------------------------------------------------------------------
# report.tcl  Timing and utilization of a saved stage
# ----------------------------------------------------------------------

source flow/kmb_top/setup.tcl
set stage $::env(REPORT_STAGE)
set tag   $::env(REPORT_TAG)
read_db $build_dir/$stage.odb
read_modes
set_wire_models
estimate_parasitics -placement

# ----------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------

set out $build_dir/reports/${stage}_timing_$tag.txt
report_clock_properties                                         > $out
report_worst_slack -max                                        >> $out
report_worst_slack -min                                        >> $out
report_tns                                                     >> $out
foreach scene {func_slow shift_slow} {
    set handle [open $out a]
    puts $handle "\n==== $scene"
    close $handle
    report_checks -scenes $scene -path_delay max -group_path_count 3 >> $out
    report_checks -scenes $scene -path_delay min -group_path_count 3 >> $out
}
report_checks -scenes func_slow -path_delay max -through [get_ports pair*] >> $out
report_check_types -max_slew -max_capacitance -max_fanout -violators       >> $out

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
