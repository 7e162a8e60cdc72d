# ----------------------------------------------------------------------
# port_nets.tcl  Netlist names for nets behind port buffers
# ----------------------------------------------------------------------

# A port buffer leaves the inner net with the port's own name. The
# netlist writer renames that net, since Verilog can't hold both, but a
# SPEF would keep the name and a flat run would drop its parasitics.
# Such nets get the netlist's name here, before extraction or read_spef.
set block [ord::get_db_block]
set renamed 0
foreach bterm [$block getBTerms] {
    set name  [$bterm getName]
    set inner [$block findNet $name]
    if {$inner eq "NULL" || $inner eq [$bterm getNet]} continue
    $inner rename "net_[string map {[ _ ] _} $name]"
    incr renamed
}
puts "inner nets renamed: $renamed"
