# ----------------------------------------------------------------------
# kmb8_slice_shift.sdc  Depth-8 slice constraints, scan shift mode
# ----------------------------------------------------------------------
# Times in ps, capacitance in fF.

# ----------------------------------------------------------------------
# clk_core
# ----------------------------------------------------------------------

set shift_period 5000.0

create_clock -name clk_core -period $shift_period [get_ports clk_core]
set_clock_uncertainty -setup 150.0 [get_clocks clk_core]
set_clock_uncertainty -hold  8.0   [get_clocks clk_core]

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

# Shift mode holds the scan enable and the test mode high.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# ----------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------

if {![info exists ::env(KMB_NO_DRIVERS)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4.0 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

# ----------------------------------------------------------------------
# Scan chains, north-west
# ----------------------------------------------------------------------

# The tester drives and samples the chains at a fifth of the period.
set scan_delay [expr {0.2 * $shift_period}]
set_input_delay  {*}$outside -max $scan_delay [get_ports {scan_in[*]}]
set_input_delay  {*}$outside -min 0.0         [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $scan_delay [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0         [get_ports {scan_out[*]}]

# ----------------------------------------------------------------------
# Other ports
# ----------------------------------------------------------------------

# Functional ports keep their registers clocked in shift, and are held
# to half of the shift period from the top's registers.
set other_inputs  [get_ports {rst_core_n feed_valid feed_header feed_last feed_abort feed_data[*] pair_credit}]
set other_outputs [get_ports {feed_credit tile_done tile_error[*] pair_valid[*] pair_kernel[*] pair_in_row[*] pair_out_row[*]}]
set other_delay   [expr {0.5 * $shift_period}]

set_input_delay  {*}$outside -max $other_delay $other_inputs
set_input_delay  {*}$outside -min 0.0          $other_inputs
set_output_delay {*}$outside -max $other_delay $other_outputs
set_output_delay {*}$outside -min 0.0          $other_outputs
