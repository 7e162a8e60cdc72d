# ----------------------------------------------------------------------
# abstract.tcl  Abstract and netlist of the routed top
# ----------------------------------------------------------------------

set_thread_count 4
read_db $::env(TOP_BUILD)/route.odb

# Nets behind port buffers take the names that the SPEF will use.
source scripts/port_nets.tcl

write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
write_verilog $::env(VIEW_NETLIST)
