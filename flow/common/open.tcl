# ----------------------------------------------------------------------
# open.tcl  Open the previous step's database
# ----------------------------------------------------------------------

source flow/common/platform.tcl
set_thread_count 4

set build_dir $::env(BUILD_DIR)
read_db $build_dir/$previous_step.odb

# Behind a built tree the port budgets refer to the mean clock arrival,
# which the constraints look up when clock_tree_built is set.
if {[info exists ::slice_scenes] && $::slice_scenes} {
    source flow/common/scenes.tcl
    read_slice_scenes
} else {
    read_sdc $::env(SDC_FILE)
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        set_propagated_clock [all_clocks]
    }
}
source $platform/setRC.tcl
set_flow_dont_use

# The platform's clock wire (51 ohm/um) is an average over low layers.
# The tree is routed on M4 to M6, so it is estimated as M5.
set_wire_rc -clock -layer M5
