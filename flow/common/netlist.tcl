# ----------------------------------------------------------------------
# netlist.tcl  Netlist of a saved layout step
# ----------------------------------------------------------------------

source flow/common/platform.tcl
if {[info exists ::env(EXTRA_LEF)]} { read_lef $::env(EXTRA_LEF) }

read_db $::env(DATABASE)
write_verilog $::env(NETLIST_OUT)
