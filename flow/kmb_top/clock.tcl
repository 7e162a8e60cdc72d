# ----------------------------------------------------------------------
# clock.tcl  Top clock trees and repair at both corners
# ----------------------------------------------------------------------

source flow/kmb_top/setup.tcl
read_db $build_dir/place.odb
read_modes {slow fast}
set_wire_models

# Clock gates
# The gates come from the RTL as the kit's RVT ICGx1, which the repairs
# may not resize. Driving a tree root, such a gate took 45 to 49 ps at SS
# against 19 to 24 ps at FF (run 017), about 2.2 times, where the rest of
# the clock paths slow 1.4 to 1.8 times. Most of the top's registers sit
# behind gates, so they moved about 12 ps more from FF to SS than the
# slice registers did, and the south window lost as much (specification
# 6.3). Each gate becomes an SLVT ICGx2 here, ahead of the cell limits
# that keep the repairs off the gates.
set gate_master ICGx2_ASAP7_75t_SL
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
foreach gate $gates { replace_cell $gate $gate_master }
puts "clock gates: [llength $gates] now $gate_master"

set_dont_use $dont_use_cells

# Clock wires below the trunk run on M4 to M7, so they are estimated as
# M5 rather than the platform's low-layer average.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# ----------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------

# Each slice clock pin is a sink with the insertion delay of its timing
# view, so the tree delays the top's own registers by as much and they
# stay in step with the slice registers. The pair port budgets count
# from the top's registers and rely on that. The tree builder balances
# against the view's clock paths, which do not follow the slice's mean
# register arrival that the budgets assume, so the slice pins are given
# a lag, built as skew, and the lag is corrected below from the
# measured offset.
set slice_lag 10.0
set slice_clock_pins [get_pins -of_objects [get_cells -filter "ref_name == kmb_slice"] -filter "name == clk_core"]
set_clock_latency $slice_lag $slice_clock_pins

# The trunk is built by hand from the clk_core pin to one tap above each
# slice (trunk.tcl), and the tree builder works below the taps, on the
# clock gates' outputs and on clk_fe. The stock tree reached the slice
# pins through 12 to 14 buffers that it had placed for the top's
# registers, and the slice registers then ran 8 to 40 ps before the
# top's at SS. The leaf nets into the slice clock pins go without the
# double-spacing rule, which overflowed the one free row above the slice
# edge there.
source flow/kmb_top/trunk.tcl
set tap_nets [build_clock_trunk clk_core 240.0]
global_connect
detailed_placement
estimate_parasitics -placement
set tree_nets [concat $tap_nets [gated_clock_nets] clk_fe]
set tree_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
top_clock_trees $tree_buffers BUFx16f_ASAP7_75t_SL -clk_nets $tree_nets

set ::clock_tree_built 1
read_modes_again
estimate_parasitics -placement

# How far the slice registers (pin and the slice's own mean insertion)
# lie behind the top's registers, at each corner
set view_dir [file dirname $::env(SLICE_LIB)]
foreach corner {SS FF} { source $view_dir/kmb_slice_${corner}_insertion.tcl }

proc clock_arrival {pin scene} {
    with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
    regexp {\(clk_core \^\) r (\S+):(\S+)} $text -> early late
    expr {($early + $late) / 2}
}

proc slice_register_offset {pins scene corner} {
    global slice_insertion
    set sum 0.0
    foreach pin $pins { set sum [expr {$sum + [clock_arrival $pin $scene]}] }
    expr {$sum / [llength $pins] + $slice_insertion($corner) - [mean_clock_arrival clk_core $scene]}
}

# The tree is built again with the lag corrected by the mean offset of
# both corners, up to three times.
for {set round 0} {$round < 3} {incr round} {
    set offset_slow [slice_register_offset $slice_clock_pins func_slow SS]
    set offset_fast [slice_register_offset $slice_clock_pins func_fast FF]
    puts [format "slice lag %.1f ps: slice registers after the top's by %.1f ps at SS, %.1f ps at FF" \
        $slice_lag $offset_slow $offset_fast]
    set correction [expr {($offset_slow + $offset_fast) / 2}]
    if {abs($correction) <= 3.0} break
    set slice_lag [expr {$slice_lag - $correction}]
    set_clock_latency $slice_lag $slice_clock_pins
    top_clock_trees $tree_buffers BUFx16f_ASAP7_75t_SL -clk_nets $tree_nets
    read_modes_again
    estimate_parasitics -placement
}

# The top's registers on port paths, delayed to the mean arrival
source flow/kmb_top/port_clocks.tcl
delay_port_clocks clk_core
delay_port_clocks clk_fe
detailed_placement
estimate_parasitics -placement
report_clock_latency -include_internal_latency > $build_dir/reports/clock_latency.txt

# ----------------------------------------------------------------------
# Repair behind the tree
# ----------------------------------------------------------------------

# Nets held by case analysis, such as scan_en and test_mode, keep all
# their loads in every other repair, so their slews come first.
repair_constant_nets -slew_margin 10
repair_timing -setup -skip_buffer_removal

# The fast scenes time the slice by its FF view. Hold inside the slice
# reads a few ps worse in flat timing, so the top keeps a margin too.
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $build_dir/reports/clock_repair_paths.txt
report_design_area > $build_dir/reports/clock_area.txt
global_connect
write_db  $build_dir/clock.odb
write_def $build_dir/clock.def
