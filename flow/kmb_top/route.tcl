# ----------------------------------------------------------------------
# route.tcl  Top routing up to M7 and repair on extracted wires
# ----------------------------------------------------------------------

source flow/kmb_top/setup.tcl
read_db $build_dir/clock.odb
set ::clock_tree_built 1
read_modes {slow fast}
set_wire_models
set_dont_use $dont_use_cells
set_extraction_rules_file $platform/rcx_patterns.rules

# M7 crosses the slices, whose abstracts block M1 to M6 inside their
# outlines. M8 and M9 carry the grid alone.
set_routing_layers -signal M2-M7 -clock M4-M7

# ----------------------------------------------------------------------
# Global route and repair
# ----------------------------------------------------------------------

# The router writes the congestion file only where it finds overflow.
file delete $build_dir/reports/route_congestion.rpt
global_route -congestion_report_file $build_dir/reports/route_congestion.rpt
estimate_parasitics -global_routing

global_route -start_incremental
repair_timing -setup -skip_buffer_removal
repair_timing -hold -hold_margin 10
detailed_placement
global_route -end_incremental

# ----------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------

detailed_route -output_drc $build_dir/reports/route_drc.rpt

# The kit has no diode cell, so the router mends antennas itself, with
# bridges and repeaters, and gets one more pass if any are left.
if {[check_antennas -report_file $build_dir/reports/route_antennas.txt] > 0} {
    detailed_route -output_drc $build_dir/reports/route_drc.rpt
    check_antennas -report_file $build_dir/reports/route_antennas.txt
}

# ----------------------------------------------------------------------
# Repair on extracted wires
# ----------------------------------------------------------------------

repair_routed_timing -rounds 2 -hold_margin 5 \
    -extract_args [list -ext_model_file $platform/rcx_patterns.rules] \
    -repair_args {-skip_buffer_removal} \
    -route_args [list -output_drc $build_dir/reports/route_drc.rpt]

# ----------------------------------------------------------------------
# Fill and results
# ----------------------------------------------------------------------

set fillers {}
foreach vt {R L SL} {
    lappend fillers FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt DECAPx1_ASAP7_75t_$vt \
        DECAPx2_ASAP7_75t_$vt DECAPx4_ASAP7_75t_$vt DECAPx6_ASAP7_75t_$vt DECAPx10_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement -verbose
check_wiring
detailed_route -check_only -output_drc $build_dir/reports/route_drc.rpt

write_db      $build_dir/route.odb
write_def     $build_dir/route.def
write_verilog $build_dir/route.v
