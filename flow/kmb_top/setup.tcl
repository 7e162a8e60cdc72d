# ----------------------------------------------------------------------
# setup.tcl  Libraries, views and settings shared by the top's stages
# ----------------------------------------------------------------------

set platform  $::env(FLOW_HOME)/platforms/asap7
set lib_dir   $platform/lib/NLDM
set build_dir $::env(TOP_BUILD)
set slice_lef $::env(SLICE_LEF)
set slice_lib $::env(SLICE_LIB)
set func_sdc  constraints/kmb_top_func.sdc
set shift_sdc constraints/kmb_top_shift.sdc
file mkdir $build_dir/reports

set_thread_count 4

# ----------------------------------------------------------------------
# Liberty, slow corner
# ----------------------------------------------------------------------

foreach vt {LVT RVT SLVT} {
    foreach family {INVBUF SIMPLE AO OA} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${family}_${vt}_SS_nldm_*.lib.gz]
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $slice_lib

# ----------------------------------------------------------------------
# LEF, only when the stage starts from the netlist
# ----------------------------------------------------------------------

proc read_views {} {
    global platform slice_lef
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {L R SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    read_lef $slice_lef
}

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

# Both modes are timed at once, so that repair also buffers the scan
# routes for shift and pads the chains for hold. Behind the clock tree
# the fast corner joins them, with the slice's own FF view.
proc read_modes {{corners slow}} {
    global func_sdc shift_sdc
    set slow_libraries [lmap library [get_libs *] { get_name $library }]
    if {"fast" in $corners} { read_fast_views }
    read_sdc -mode func  $func_sdc
    read_sdc -mode shift $shift_sdc
    define_scene func_slow  -mode func  -liberty $slow_libraries
    define_scene shift_slow -mode shift -liberty $slow_libraries
    if {"fast" in $corners} {
        set fast_libraries {}
        foreach library [get_libs *] {
            if {[get_name $library] ni $slow_libraries} { lappend fast_libraries [get_name $library] }
        }
        define_scene func_fast  -mode func  -liberty $fast_libraries
        define_scene shift_fast -mode shift -liberty $fast_libraries
    }
    propagate_clocks
}

# Reads the constraints of both modes again, once the tree is built and
# the port budgets can refer to the mean clock arrival.
proc read_modes_again {} {
    global func_sdc shift_sdc
    read_sdc -mode func  $func_sdc
    read_sdc -mode shift $shift_sdc
    propagate_clocks
}

proc propagate_clocks {} {
    if {![info exists ::clock_tree_built] || !$::clock_tree_built} return
    foreach mode {func shift} {
        set_mode $mode
        set_propagated_clock [all_clocks]
    }
    set_mode func
}

# The fast corner's cells and slice view. Each file of a family is read
# once, the oldest where the kit has two.
proc read_fast_views {} {
    global lib_dir
    foreach vt {LVT RVT SLVT} {
        foreach family {INVBUF SIMPLE AO OA} {
            read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${family}_${vt}_FF_nldm_*.lib.gz]] 0]
        }
        read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_FF_nldm_220123.lib
    }
    read_liberty $::env(SLICE_FAST_LIB)
}

# ----------------------------------------------------------------------
# Wires and cells
# ----------------------------------------------------------------------

proc set_wire_models {} {
    global platform
    source $platform/setRC.tcl
    set_routing_layers -signal M2-M7 -clock M4-M7
}

set dont_use_cells {DFFHQx4_* *x1p*_ASAP7* *xp*_ASAP7* ICG*}

# ----------------------------------------------------------------------
# Layout tool steps
# ----------------------------------------------------------------------

# The clock tree build, the repair on extracted wires and the wiring
# check use commands of the layout tool. The file that TOP_HOOKS names
# wraps them as top_clock_trees, top_routed_repair and top_wiring_check,
# which the clock and route stages need.
if {[info exists ::env(TOP_HOOKS)]} {
    source $::env(TOP_HOOKS)
}
