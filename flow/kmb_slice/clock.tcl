# ----------------------------------------------------------------------
# clock.tcl  Slice clock tree with the bank clocks ahead
# ----------------------------------------------------------------------

set previous_step place
set slice_scenes  1
source flow/common/open.tcl

estimate_parasitics -placement

# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------

# The bank clocks lead the registers by 40 to 60 ps. This pays for the
# banks' 50 ps of input hold with few delay cells, and the read path
# gains the same time. The tree builds the latency given on the bank
# clock pins as skew and then removes it. With -max_skew 0 it adds no
# other skew, and timing repair leaves the tree alone. The realized lead
# spreads over about 16 ps around what is asked for, so 54 ps is asked.
set bank_lead 54.0
set bank_clock_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ fakeram_*"] -filter "name == clk"]
set_clock_latency -$bank_lead $bank_clock_pins

# SLVT buffers keep the insertion, and with it the derates that the
# top's south window pays, low.
clock_tree_with_offsets {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} BUFx16f_ASAP7_75t_SL
set ::clock_tree_built 1
propagate_slice_clocks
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
read_slice_modes_again
estimate_parasitics -placement

# The credit input's cells, from the pin to its register, are SLVT and
# kept from repair. The top's share of the south window is short at SS
# on this path, and SLVT cells have the least setup and delay there for
# what they lose at FF.
set credit_cells {}
foreach cell [get_fanout -from [get_ports pair_credit] -only_cells] {
    if {[get_full_name $cell] eq ""} continue
    set master [get_property $cell ref_name]
    regsub {^BUFx2_} $master {BUFx4_} master
    if {[regsub {_ASAP7_75t_(R|L|SL)$} $master {_ASAP7_75t_SL} faster]} { replace_cell $cell $faster }
    lappend credit_cells $cell
}
set_dont_touch $credit_cells
puts "credit cone: [llength $credit_cells] cells in SLVT: [lmap cell $credit_cells { get_property $cell ref_name }]"

# The scan enable tree gets new loads from the clock stage, and its slew
# is held a little inside the library's limit.
repair_constant_nets -slew_margin 5
repair_timing -setup

# Hold is repaired in both modes at both corners. The margin covers flat
# timing at the top, which reads a few ps worse than the slice alone.
repair_slice_hold
detailed_placement
check_placement

# Cells added in this step get their supply pins
global_connect

write_db  $build_dir/clock.odb
write_def $build_dir/clock.def
