# ----------------------------------------------------------------------
# views.tcl  Abstract and timing view of the routed slice
# ----------------------------------------------------------------------

# Run once for each corner (LIB_CORNER), each in a session of its own:
# with several corners loaded every view gets the slow clock-to-output.
# The constraints are read without drivers (KMB_NO_DRIVERS), which would
# otherwise be counted into every arc. The wires are extracted as
# sign-off extracts them: the layout tool's own extraction put the
# slice's clock about 3 ps early against them at FF, which the top then
# read as hold margin at the slice's pins (runs/021_signoff_parasitics.rst).

set previous_step route
set ::clock_tree_built 1
source flow/common/open.tcl

# A derivative slice names its views in SLICE_VIEW.
set view_name kmb_slice
if {[info exists ::env(SLICE_VIEW)]} { set view_name $::env(SLICE_VIEW) }

source flow/common/parasitics.tcl
set view_dir $build_dir/views
file mkdir $view_dir
read_spef [extract_as_signoff $view_dir/work/${view_name}_$lib_corner.spef]
write_timing_model -library_name ${view_name}_$lib_corner $view_dir/${view_name}_$lib_corner.lib
# Mean clock arrival at the registers, against which the top balances
# its own registers
set sum 0.0
set register_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDFH*"] -filter "name == CLK"]
foreach pin $register_pins {
    set sum [expr {$sum + [get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]}]
}
set handle [open $view_dir/${view_name}_${lib_corner}_insertion.tcl w]
puts $handle [format "set slice_insertion(%s) %.1f" $lib_corner [expr {$sum / 2 / [llength $register_pins]}]]
close $handle

if {$lib_corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/$view_name.lef
    write_verilog $view_dir/$view_name.v
}
