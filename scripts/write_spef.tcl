# ----------------------------------------------------------------------
# write_spef.tcl  Extracted parasitics of a routed level
# ----------------------------------------------------------------------

# Extracted as sign-off extracts (flow/common/parasitics.tcl); the DEF
# and the extractor's log go to SPEF_WORK where it is given.
set_thread_count 4
read_db $::env(DATABASE)
source scripts/port_nets.tcl
source flow/common/parasitics.tcl

set work_dir ""
if {[info exists ::env(SPEF_WORK)]} { set work_dir $::env(SPEF_WORK) }
extract_as_signoff $::env(SPEF_OUT) $work_dir
