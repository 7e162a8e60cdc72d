# ----------------------------------------------------------------------
# south_paths_slice.tcl  The slice's pair outputs against their share
# ----------------------------------------------------------------------

# A report, not a check: the three worst pair outputs of the routed
# slice against the slice's own south share (constraints/kmb_slice_func.sdc),
# and the worst in full, on parasitics extracted as sign-off extracts
# them. The period and uncertainty are the caller's (CORE_PERIOD_PS,
# CORE_UNCERTAINTY_PS); the top's south margin follows how far inside
# the share these end (runs/025_new_machine.rst).

set previous_step route
set ::clock_tree_built 1
source flow/common/open.tcl
source flow/common/parasitics.tcl
read_spef [extract_as_signoff $::env(SOUTH_WORK)/kmb_slice_south.spef]
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set outputs [get_ports {pair_valid[*] pair_kernel[*] pair_in_row[*] pair_out_row[*]}]
if {![llength $outputs]} { error "no pair outputs" }
puts "==== pair outputs, setup at SS"
report_checks -path_delay max -to $outputs -format end -group_path_count 3
report_checks -path_delay max -to $outputs
