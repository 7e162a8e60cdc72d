# ----------------------------------------------------------------------
# route.tcl  Slice routing up to M6
# ----------------------------------------------------------------------

set previous_step clock
set ::clock_tree_built 1
source flow/common/open.tcl

set_routing_layers -signal M2-M6 -clock M4-M6

# ----------------------------------------------------------------------
# Global route and repair
# ----------------------------------------------------------------------

global_route -congestion_report_file $build_dir/reports/route.congestion.rpt
estimate_parasitics -global_routing

global_route -start_incremental
repair_timing -setup
repair_timing -hold -hold_margin 20

# Rebuffering by the timing repair can leave heavy nets behind it, which
# sign-off found 72 ps over the 320-ps slew limit, so the slews are
# repaired again after it.
repair_design -slew_margin 5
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
