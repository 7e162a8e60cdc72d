# ----------------------------------------------------------------------
# kmb_top_r1.tcl  Top timing ECO, B0 round 1
# ----------------------------------------------------------------------

# setup.tcl reads the slice's Liberty from SLICE_LIB and SLICE_FAST_LIB,
# which name the B0 views here.
source flow/kmb_top/setup.tcl
source eco/eco_setup.tcl

read_db $eco_start
set ::clock_tree_built 1
read_modes {slow fast}
set_wire_models
set_dont_use $dont_use_cells
set scenes {func_slow func_fast shift_slow shift_fast}

# Wires are extracted once every scene exists, since a scene defined
# later times its nets without them. The port budgets refer to the mean
# clock arrival on these wires, so the constraints are read again.
extract_parasitics -for_timing -ext_model_file $eco_rules
read_modes_again

# ----------------------------------------------------------------------
# Slack before
# ----------------------------------------------------------------------

# South ports: the slices' pair outputs to the top's pair ports, and
# the credit inputs into the slices
set slices        [get_cells -filter "ref_name == kmb_slice"]
set pair_outputs  [get_ports -filter "direction == output" pair*]
set credit_inputs [get_ports pair*_credit]
set risk_paths [list south_out $slices $pair_outputs south_in $credit_inputs $slices]

eco_report_as_signoff before $scenes $risk_paths read_modes_again
extract_parasitics -for_timing -ext_model_file $eco_rules
read_modes_again

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------

set start       [eco_snapshot]
set clock_start [eco_clock_state]
eco_freeze_clock_tree
eco_hold_window_misses func_slow func_fast
eco_keep_logic
remove_fillers

# The setup margin covers the step from these wires to the routed ones.
# Hold is padded to 2 ps only, to stay within the 4% that the ECO may
# touch.
global_route -start_incremental
eco_repair_setup 5.0
eco_repair_hold 2.0

lassign [eco_cell_changes $start] added resized moved
eco_place_changes [concat $added $resized $moved]
lassign [eco_cell_changes $start] added resized moved removed
set changed_nets [lsort -unique [concat [eco_rewired_nets $start] [eco_nets_of [concat $added $resized $moved]]]]
eco_destroy_wires $changed_nets
global_route -end_incremental

# ----------------------------------------------------------------------
# Detailed route and fill
# ----------------------------------------------------------------------

eco_detailed_route $eco_reports/${eco_round}_drc.rpt
eco_fill
eco_wiring_check

if {[eco_clock_state] ne $clock_start} {
    error "the clock tree differs from the start"
}

# ----------------------------------------------------------------------
# Slack after and results
# ----------------------------------------------------------------------

eco_report_as_signoff after $scenes $risk_paths read_modes_again
eco_write_changes $added $resized $moved $removed $changed_nets
eco_write
