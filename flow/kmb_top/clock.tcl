# ----------------------------------------------------------------------
# clock.tcl  Top clock trees and repair at both corners
# ----------------------------------------------------------------------

source flow/kmb_top/setup.tcl
read_db $build_dir/place.odb
read_modes {slow fast}
set_wire_models
set_dont_use $dont_use_cells

# The trunk runs along the north strip on M5 to M7, so clock wires are
# estimated as M5 rather than the platform's low-layer average.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# ----------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------

# Each slice clock pin is a sink with the insertion delay of its timing
# view, so the tree delays the top's own registers by as much and they
# stay in step with the slice registers. The pair port budgets count
# from the top's registers and rely on that.
#
# The tree builder balances the top's registers against the view's
# latest internal path (max_clock_tree_path), which lies about 50 ps
# above the mean slice register arrival that the budgets assume. The
# slice pins are asked to lag by that much, built as skew, and the
# routed stage evens out what routing adds.
set slice_lag 50.0
set slice_clock_pins [get_pins -of_objects [get_cells -filter "ref_name == kmb_slice"] -filter "name == clk_core"]
set_clock_latency $slice_lag $slice_clock_pins

# The leaf nets into the slice clock pins go without the double-spacing
# rule, which overflowed the one free row above the slice edge there.
top_clock_trees {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} BUFx16f_ASAP7_75t_SL

set ::clock_tree_built 1
read_modes_again
estimate_parasitics -placement
report_clock_latency -include_internal_latency > $build_dir/reports/clock_latency.txt

# ----------------------------------------------------------------------
# Repair behind the tree
# ----------------------------------------------------------------------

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
