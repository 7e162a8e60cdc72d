# ----------------------------------------------------------------------
# south_paths.tcl  The south-port paths of one slice, in full
# ----------------------------------------------------------------------

# A report, not a check: it prints the worst pair-output setup path at
# SS and hold path at FF, and the credit input's setup path at SS and
# hold path at FF, of slice SOUTH_SLICE (default 1), with the clock
# paths expanded, on the parasitics that the route stage extracted as
# sign-off does. The slice view's arcs at pair_credit ('library setup
# time' and 'library hold time'), the clock of the register to which the
# port delays refer, and the common-path credit that the pair outputs
# get against that register ('clock reconvergence pessimism') are read
# off these paths. The period and uncertainty are the caller's
# (CORE_PERIOD_PS, CORE_UNCERTAINTY_PS).

source flow/kmb_top/setup.tcl
set spef_file $build_dir/route_final.spef
if {![file exists $spef_file]} { error "no route-stage SPEF $spef_file" }

read_db $build_dir/route.odb
set ::clock_tree_built 1
read_modes {slow fast}
set_wire_models
read_spef $spef_file
read_modes_again
read_spef $spef_file

set index [expr {[info exists ::env(SOUTH_SLICE)] ? $::env(SOUTH_SLICE) : 1}]
set slice [get_cells u_slice_$index]
if {![llength $slice]} { error "no slice u_slice_$index" }
set outputs [get_ports -filter "direction == output" pair${index}_*]
set credit  [get_ports pair${index}_credit]

puts "==== pair outputs of slice $index, setup at SS"
report_checks -scenes func_slow -path_delay max -from $slice -to $outputs \
    -format full_clock_expanded -fields {cap slew}
puts "==== pair outputs of slice $index, hold at FF"
report_checks -scenes func_fast -path_delay min -from $slice -to $outputs \
    -format full_clock_expanded -fields {cap slew}
puts "==== pair${index}_credit, setup at SS"
report_checks -scenes func_slow -path_delay max -from $credit \
    -format full_clock_expanded -fields {cap slew}
puts "==== pair${index}_credit, hold at FF"
report_checks -scenes func_fast -path_delay min -from $credit \
    -format full_clock_expanded -fields {cap slew}
