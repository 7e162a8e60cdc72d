# ----------------------------------------------------------------------
# kmb_slice_r1.tcl  Slice timing ECO, B0 round 1
# ----------------------------------------------------------------------

source flow/common/platform.tcl
set_thread_count 4
source eco/eco_setup.tcl

read_db $eco_start
set_routing_layers -signal M2-M6 -clock M4-M6
source $platform/setRC.tcl
set_flow_dont_use

# ----------------------------------------------------------------------
# Scenes, both modes at the slow and fast corners
# ----------------------------------------------------------------------

set slow_libraries [lmap library [get_libs *] { get_name $library }]
foreach vt {RVT LVT SLVT} {
    foreach family {INVBUF SIMPLE AO OA} {
        read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_FF_nldm_*.lib.gz]] 0]
    }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_FF_nldm_220123.lib
}

# The banks have one view, which serves both corners.
set fast_libraries {}
foreach library [get_libs *] {
    set name [get_name $library]
    if {$name ni $slow_libraries || [string match fakeram_* $name]} { lappend fast_libraries $name }
}

proc read_slice_modes {} {
    read_sdc -mode func  constraints/kmb_slice_func.sdc
    read_sdc -mode shift constraints/kmb_slice_shift.sdc
    foreach mode {func shift} {
        set_mode $mode
        set_propagated_clock [all_clocks]
    }
    set_mode func
}

set ::clock_tree_built 1
read_slice_modes
define_scene func_slow  -mode func  -liberty $slow_libraries
define_scene shift_slow -mode shift -liberty $slow_libraries
define_scene func_fast  -mode func  -liberty $fast_libraries
define_scene shift_fast -mode shift -liberty $fast_libraries

# Wires are extracted once every scene exists, since a scene defined
# later times its nets without them. The port budgets refer to the mean
# clock arrival on these wires, so the constraints are read again.
extract_parasitics -for_timing -ext_model_file $eco_rules
read_slice_modes
set scenes {func_slow func_fast shift_slow shift_fast}

# ----------------------------------------------------------------------
# Slack before
# ----------------------------------------------------------------------

# Query read, from the banks into the query registers, and compaction,
# between the compactor's own registers
set banks     [get_cells -filter "ref_name =~ fakeram_*"]
set query     [get_cells -filter "is_sequential == 1" u_query.*]
set compactor [get_cells -filter "is_sequential == 1" u_compactor.*]
set risk_paths [list query $banks $query compaction $compactor $compactor]

eco_report_as_signoff before $scenes $risk_paths read_slice_modes
extract_parasitics -for_timing -ext_model_file $eco_rules
read_slice_modes

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------

set start       [eco_snapshot]
set clock_start [eco_clock_state]
eco_freeze_clock_tree
eco_hold_window_misses func_slow func_fast
eco_keep_logic
remove_fillers

# The setup margin covers the step from these wires to the routed ones.
# Hold is padded to 2 ps only. The flow's 10 ps would take some 1,400
# endpoints at the fast corner, over the 4% that the ECO may touch.
global_route -start_incremental
eco_repair_setup 5.0
eco_repair_hold 2.0

lassign [eco_cell_changes $start] added resized moved
eco_place_changes [concat $added $resized $moved]
lassign [eco_cell_changes $start] added resized moved removed
set changed_nets [lsort -unique [concat [eco_rewired_nets $start] [eco_nets_of [concat $added $resized $moved]]]]
eco_destroy_wires $changed_nets
global_route -end_incremental

# ----------------------------------------------------------------------
# Detailed route and fill
# ----------------------------------------------------------------------

eco_detailed_route $eco_reports/${eco_round}_drc.rpt
eco_fill
eco_wiring_check

if {[eco_clock_state] ne $clock_start} {
    error "the clock tree differs from the start"
}

# ----------------------------------------------------------------------
# Slack after and results
# ----------------------------------------------------------------------

eco_report_as_signoff after $scenes $risk_paths read_slice_modes
eco_write_changes $added $resized $moved $removed $changed_nets
eco_write
