# ----------------------------------------------------------------------
# clock.tcl  Slice clock tree with the bank clocks ahead
# ----------------------------------------------------------------------

set previous_step place
source flow/common/open.tcl

estimate_parasitics -placement

# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------

# The bank clocks lead the registers by about 50 ps. This pays for the
# banks' 50 ps of input hold with few delay cells, and the read path
# gains the same time. The tree builds the latency given on the bank
# clock pins as skew and then removes it. With -max_skew 0 it adds no
# other skew, and timing repair leaves the tree alone.
set bank_lead 50.0
set bank_clock_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ fakeram_*"] -filter "name == clk"]
set_clock_latency -$bank_lead $bank_clock_pins

clock_tree_with_offsets {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} BUFx16f_ASAP7_75t_L
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Mean of the early and late rising arrivals
proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]}]
    }
    expr {$sum / 2 / [llength $pins]}
}
set register_clock_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDFH*"] -filter "name == CLK"]
puts [format "clock: registers %.1f ps, banks %.1f ps" [mean_arrival $register_clock_pins] [mean_arrival $bank_clock_pins]]

# ----------------------------------------------------------------------
# Repair behind the tree
# ----------------------------------------------------------------------

# Port budgets now count from the mean arrival, so the constraints are
# read again.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The scan enable tree gets new loads from the clock stage, and its slew
# is held a little inside the library's limit.
repair_constant_nets -slew_margin 5
repair_timing -setup

# Hold is repaired at the slow corner only. The margin covers the fast
# corner, where the banks' enable pins missed by 6 ps with a 5-ps margin,
# and flat timing at the top, which reads a few ps worse.
repair_timing -hold -hold_margin 20
detailed_placement
check_placement

# Cells added in this step get their supply pins
global_connect

write_db  $build_dir/clock.odb
write_def $build_dir/clock.def
