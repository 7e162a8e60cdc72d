# ----------------------------------------------------------------------
# views.tcl  Timing view of the routed top, one corner
# ----------------------------------------------------------------------

# Run once for each corner (LIB_CORNER), each in a session of its own,
# with the slice's view of the same corner. With several corners loaded
# every view gets the slow clock-to-output. The constraints are read
# without drivers (KMB_NO_DRIVERS), which would otherwise be counted
# into every arc.

source flow/common/platform.tcl
set_thread_count 4
read_liberty $::env(SLICE_CORNER_LIB)
read_db $::env(TOP_BUILD)/route.odb

set ::clock_tree_built 1
set func_sdc constraints/kmb_top_func.sdc
read_sdc $func_sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

# The wires are extracted as sign-off extracts them. The port budgets
# refer to the mean clock arrival, so the constraints are read again
# once the SPEF is in, and the SPEF after them.
source flow/common/parasitics.tcl
set spef_file [extract_as_signoff $::env(VIEW_SPEF_WORK)/kmb_top_$lib_corner.spef]
read_spef $spef_file
read_sdc $func_sdc
set_propagated_clock [all_clocks]
read_spef $spef_file

report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name kmb_top_[string tolower $lib_corner] $::env(VIEW_LIB)
