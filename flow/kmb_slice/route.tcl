# ----------------------------------------------------------------------
# route.tcl  Slice routing up to M6
# ----------------------------------------------------------------------

set previous_step clock
set ::clock_tree_built 1
set slice_scenes 1
source flow/common/open.tcl

set_routing_layers -signal M2-M6 -clock M4-M6

# ----------------------------------------------------------------------
# Global route and repair
# ----------------------------------------------------------------------

global_route -congestion_report_file $build_dir/reports/route.congestion.rpt
estimate_parasitics -global_routing

global_route -start_incremental
repair_timing -setup
repair_slice_hold

# Rebuffering and hold repair leave heavy nets behind them, the scan
# enable among them, so slews are repaired again on every net.
repair_constant_nets -slew_margin 10
detailed_placement
global_route -end_incremental

# ----------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------

detailed_route -output_drc $build_dir/reports/route.drc.rpt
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
