# ----------------------------------------------------------------------
# write_spef.tcl  Extracted parasitics of a routed level
# ----------------------------------------------------------------------

set_thread_count 4
read_db $::env(DATABASE)
source scripts/port_nets.tcl

extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(SPEF_OUT)
