# ----------------------------------------------------------------------
# kmb8_slice_func.sdc  Depth-8 slice constraints, functional mode
# ----------------------------------------------------------------------
# Times in ps, capacitance in fF.

# ----------------------------------------------------------------------
# clk_core
# ----------------------------------------------------------------------

# The depth-8 slice has no B0 revision, so its flow sets the sign-off
# period and uncertainty through CORE_PERIOD_PS and CORE_UNCERTAINTY_PS.
set core_period      740.7
set core_uncertainty 22.3
if {[info exists ::env(CORE_PERIOD_PS)]}      { set core_period      $::env(CORE_PERIOD_PS) }
if {[info exists ::env(CORE_UNCERTAINTY_PS)]} { set core_uncertainty $::env(CORE_UNCERTAINTY_PS) }

create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup $core_uncertainty [get_clocks clk_core]
set_clock_uncertainty -hold  8.0               [get_clocks clk_core]

# ----------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The bank macros have a typical view only, so they carry 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_*]

# ----------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------

# Functional mode holds the scan enable and the test mode low.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# ----------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------

# The view of the slice is written without drivers (KMB_NO_DRIVERS), as
# each driver would be counted into every arc of the view.
if {![info exists ::env(KMB_NO_DRIVERS)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4.0 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

# ----------------------------------------------------------------------
# Feed, events and reset, north
# ----------------------------------------------------------------------

# The top registers both ends of these wires next to the slice, so each
# side has half of the period.
set north_inputs  [get_ports {feed_valid feed_header feed_last feed_abort feed_data[*]}]
set north_outputs [get_ports {feed_credit tile_done tile_error[*]}]
set north_delay   [expr {0.5 * $core_period}]

set_input_delay  {*}$outside -max $north_delay $north_inputs
set_input_delay  {*}$outside -min 0.0          $north_inputs
set_output_delay {*}$outside -max $north_delay $north_outputs
set_output_delay {*}$outside -min 0.0          $north_outputs

# The slice uses rst_core_n without a register of its own, as a
# synchronous reset of every control register. The top's reset register
# stands at the slice's clock pin and takes a fifth of the period, and
# the slice's buffer tree gets the rest.
set reset_delay [expr {0.2 * $core_period}]
set_input_delay  {*}$outside -max $reset_delay [get_ports rst_core_n]
set_input_delay  {*}$outside -min 0.0          [get_ports rst_core_n]

# ----------------------------------------------------------------------
# Pairs and credit, south
# ----------------------------------------------------------------------

# The slice owns 165 ps of the top's south window, counted from its mean
# clock arrival, and its pair outputs must hold 20 ps past the edge. The
# credit input gets no hold budget of its own: with one, its hold and
# setup could not both be met inside the slice, and the slice then failed
# its own sign-off as well. The rest of the window pays for the top's
# repeater, the derates on the top's clock trunk and the offset between
# slice and top registers. The specification derives the numbers and
# the miss that they leave at the credit input.
set south_window  165.0
set south_hold    20.0
set south_delay   [expr {$core_period - $core_uncertainty - $south_window}]
set south_inputs  [get_ports pair_credit]
set south_outputs [get_ports {pair_valid[*] pair_kernel[*] pair_in_row[*] pair_out_row[*]}]

set_input_delay  {*}$outside -max $south_delay     $south_inputs
set_input_delay  {*}$outside -min 0.0              $south_inputs
set_output_delay {*}$outside -max $south_delay     $south_outputs
set_output_delay {*}$outside -min -$south_hold     $south_outputs

# ----------------------------------------------------------------------
# Scan, north-west
# ----------------------------------------------------------------------

# The chains shift only in shift mode. Their ports still get a delay,
# so that no endpoint is left unconstrained while scan_en is held low.
set scan_delay [expr {0.5 * $core_period}]
set_input_delay  {*}$outside -max $scan_delay [get_ports {scan_in[*]}]
set_input_delay  {*}$outside -min 0.0         [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $scan_delay [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0         [get_ports {scan_out[*]}]
