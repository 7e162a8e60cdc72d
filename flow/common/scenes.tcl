# ----------------------------------------------------------------------
# scenes.tcl  Slice modes at the slow and fast corners
# ----------------------------------------------------------------------

# A derivative slice names the stem of its mode constraints in SLICE_SDC
# (STEM_func.sdc and STEM_shift.sdc).
set ::slice_sdc constraints/kmb_slice
if {[info exists ::env(SLICE_SDC)]} { set ::slice_sdc $::env(SLICE_SDC) }

# Behind the clock tree the slice is repaired in both modes at both
# corners. Hold at the fast corner and on the scan paths of shift mode
# is then mended where sign-off times it.
proc read_slice_scenes {} {
    global platform slice_sdc
    set slow_libraries [lmap library [get_libs *] { get_name $library }]

    foreach vt {RVT LVT SLVT} {
        foreach family {INVBUF SIMPLE AO OA} {
            read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_FF_nldm_*.lib.gz]] 0]
        }
        read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_FF_nldm_220123.lib
    }
    set fast_libraries {}
    foreach library [get_libs *] {
        set name [get_name $library]
        if {$name ni $slow_libraries || [string match fakeram_* $name]} { lappend fast_libraries $name }
    }

    read_sdc -mode func  ${slice_sdc}_func.sdc
    read_sdc -mode shift ${slice_sdc}_shift.sdc
    define_scene func_slow  -mode func  -liberty $slow_libraries
    define_scene shift_slow -mode shift -liberty $slow_libraries
    define_scene func_fast  -mode func  -liberty $fast_libraries
    define_scene shift_fast -mode shift -liberty $fast_libraries
    propagate_slice_clocks
}

# Once the tree is built the port budgets refer to the mean clock
# arrival, so both modes are read again.
proc read_slice_modes_again {} {
    global slice_sdc
    read_sdc -mode func  ${slice_sdc}_func.sdc
    read_sdc -mode shift ${slice_sdc}_shift.sdc
    propagate_slice_clocks
}

proc propagate_slice_clocks {} {
    if {![info exists ::clock_tree_built] || !$::clock_tree_built} return
    foreach mode {func shift} {
        set_mode $mode
        set_propagated_clock [all_clocks]
    }
    set_mode func
}

# Hold is padded with SLVT buffers only. Their delay grows less from the
# fast to the slow corner than that of RVT and LVT buffers, so each ps
# gained at FF costs the south ports' setup at SS less. The margin
# covers flat timing at the top, which reads a few ps worse.
proc repair_slice_hold {} {
    set slow_buffers {BUFx*_ASAP7_75t_R BUFx*_ASAP7_75t_L}
    set_dont_use $slow_buffers
    repair_timing -hold -hold_margin 10
    unset_dont_use $slow_buffers
}
