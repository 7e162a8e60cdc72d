# ----------------------------------------------------------------------
# kmb8_top_shift.sdc  Depth-8 top constraints, scan shift mode
# ----------------------------------------------------------------------
# Times in ps, capacitance in fF.

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

# The tester drives both clock pins at 200 MHz. They stay separate
# clocks, since no chain mixes them.
set shift_period 5000.0

create_clock -name clk_core -period $shift_period [get_ports clk_core]
set_clock_uncertainty -setup 150.0 [get_clocks clk_core]
set_clock_uncertainty -hold  8.0   [get_clocks clk_core]

create_clock -name clk_fe -period $shift_period [get_ports clk_fe]
set_clock_uncertainty -setup 150.0 [get_clocks clk_fe]
set_clock_uncertainty -hold  8.0   [get_clocks clk_fe]

# ----------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------

# Shift mode holds the scan enable and the test mode high, so every
# scan register takes its scan input.
set_case_analysis 1 [get_ports scan_en]
# Test mode holds the synchronized resets released
set_case_analysis 1 [get_ports test_mode]

# ----------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# The output ports carry no slew limit of their own, so the cells'
# 320-ps limit is set on the whole design.
set_max_transition 320.0 [current_design]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set fe_outside   [at_mean_arrival clk_fe]

# ----------------------------------------------------------------------
# Scan, west
# ----------------------------------------------------------------------

set scan_core_names {}
for {set chain 0} {$chain < 66} {incr chain} { lappend scan_core_names "scan_in\[$chain\]" }
set scan_core_in  [get_ports $scan_core_names]
set scan_core_out [get_ports [string map {scan_in scan_out} $scan_core_names]]
set scan_fe_in    [get_ports {scan_in[66] scan_in[67]}]
set scan_fe_out   [get_ports {scan_out[66] scan_out[67]}]
set scan_delay    [expr {0.3 * $shift_period}]

set_input_delay  {*}$core_outside -max $scan_delay $scan_core_in
set_input_delay  {*}$core_outside -min 0.0         $scan_core_in
set_output_delay {*}$core_outside -max $scan_delay $scan_core_out
set_output_delay {*}$core_outside -min 0.0         $scan_core_out
set_input_delay  {*}$fe_outside   -max $scan_delay $scan_fe_in
set_input_delay  {*}$fe_outside   -min 0.0         $scan_fe_in
set_output_delay {*}$fe_outside   -max $scan_delay $scan_fe_out
set_output_delay {*}$fe_outside   -min 0.0         $scan_fe_out

# ----------------------------------------------------------------------
# Functional ports
# ----------------------------------------------------------------------

# The functional ports keep the shares of their own interfaces, taken
# of the shift period, so that no endpoint is left unconstrained.
set ingress_inputs  [get_ports {s_axis_tdata[*] s_axis_tuser s_axis_tlast s_axis_tvalid}]
set ingress_outputs [get_ports s_axis_tready]
set event_outputs   [get_ports {evt_tile_done[*] evt_error[*]}]
set south_inputs    [get_ports {pair*_credit}]
set south_outputs   [get_ports {pair*_valid[*] pair*_kernel[*] pair*_in_row[*] pair*_out_row[*]}]

set_input_delay  {*}$fe_outside   -max [expr {0.40 * $shift_period}] $ingress_inputs
set_input_delay  {*}$fe_outside   -min 0.0                           $ingress_inputs
set_output_delay {*}$fe_outside   -max [expr {0.40 * $shift_period}] $ingress_outputs
set_output_delay {*}$fe_outside   -min 0.0                           $ingress_outputs
set_output_delay {*}$core_outside -max [expr {0.45 * $shift_period}] $event_outputs
set_output_delay {*}$core_outside -min 0.0                           $event_outputs
set_input_delay  {*}$core_outside -max [expr {0.65 * $shift_period}] $south_inputs
set_input_delay  {*}$core_outside -min 0.0                           $south_inputs
set_output_delay {*}$core_outside -max [expr {0.65 * $shift_period}] $south_outputs
set_output_delay {*}$core_outside -min 0.0                           $south_outputs

# ----------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------

# rst_core_n and rst_fe_n are asynchronous inputs. In test mode the
# synchronized resets are held released, so the pins reach only the
# synchronizers' clear pins. The tester holds them steady during shift
# and moves them only between patterns, so they are bounded to half the
# shift period and have no hold check.
set reset_ports [get_ports {rst_core_n rst_fe_n}]
set reset_delay [expr {0.5 * $shift_period}]

# Reset assertion bound from the pins
set_max_delay -ignore_clock_latency -from $reset_ports $reset_delay
# Reset release is synchronized, so no hold
set_false_path -hold -from $reset_ports

# ----------------------------------------------------------------------
# Ingress FIFO crossing
# ----------------------------------------------------------------------

# The ingress FIFO and its reset handshake are the only paths between
# the two clocks, and no chain crosses. Each path keeps the functional
# bound of 714.3 ps, the B0 period, and has no hold check, since the
# two pins have no phase relation.
set crossing_delay 714.3

# Write side to read side, one period
set_max_delay -ignore_clock_latency -from [get_clocks clk_fe]   -to [get_clocks clk_core] $crossing_delay
# Read side to write side, one period
set_max_delay -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fe]   $crossing_delay
# No phase relation, so no hold check
set_false_path -hold -from [get_clocks clk_fe]   -to [get_clocks clk_core]
# No phase relation, so no hold check
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fe]
