# ----------------------------------------------------------------------
# kmb8_top_func.sdc  Depth-8 top constraints, functional mode
# ----------------------------------------------------------------------
# Times in ps, capacitance in fF.

# ----------------------------------------------------------------------
# clk_core
# ----------------------------------------------------------------------

# The depth-8 top has no B0 revision, so its flow runs at the sign-off
# period and uncertainty.
set core_period      740.7
set core_uncertainty 22.3
if {[info exists ::env(CORE_PERIOD_PS)]}      { set core_period      $::env(CORE_PERIOD_PS) }
if {[info exists ::env(CORE_UNCERTAINTY_PS)]} { set core_uncertainty $::env(CORE_UNCERTAINTY_PS) }

create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup $core_uncertainty [get_clocks clk_core]
set_clock_uncertainty -hold  8.0               [get_clocks clk_core]

# ----------------------------------------------------------------------
# clk_fe
# ----------------------------------------------------------------------

set fe_period 1000.0

create_clock -name clk_fe -period $fe_period [get_ports clk_fe]
set_clock_uncertainty -setup 30.0 [get_clocks clk_fe]
set_clock_uncertainty -hold  8.0  [get_clocks clk_fe]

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

# Functional mode holds the scan enable and the test mode low.
set_case_analysis 0 [get_ports scan_en]
# Functional mode lets the synchronized resets act
set_case_analysis 0 [get_ports test_mode]

# ----------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------

# The views of the top are written without drivers (KMB_NO_DRIVERS), as
# each driver would be counted into every arc of the view.
if {![info exists ::env(KMB_NO_DRIVERS)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4.0 [all_outputs]

# The output ports carry no slew limit of their own, so the cells'
# 320-ps limit is set on the whole design.
set_max_transition 320.0 [current_design]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set fe_outside   [at_mean_arrival clk_fe]

# ----------------------------------------------------------------------
# Ingress, north (clk_fe)
# ----------------------------------------------------------------------

set ingress_delay   [expr {0.40 * $fe_period}]
set ingress_inputs  [get_ports {s_axis_tdata[*] s_axis_tuser s_axis_tlast s_axis_tvalid}]
set ingress_outputs [get_ports s_axis_tready]

set_input_delay  {*}$fe_outside -max $ingress_delay $ingress_inputs
set_input_delay  {*}$fe_outside -min 0.0            $ingress_inputs
set_output_delay {*}$fe_outside -max $ingress_delay $ingress_outputs
set_output_delay {*}$fe_outside -min 0.0            $ingress_outputs

# ----------------------------------------------------------------------
# Events, north (clk_core)
# ----------------------------------------------------------------------

set event_delay   [expr {0.45 * $core_period}]
set event_outputs [get_ports {evt_tile_done[*] evt_error[*]}]

set_output_delay {*}$core_outside -max $event_delay $event_outputs
set_output_delay {*}$core_outside -min 0.0          $event_outputs

# ----------------------------------------------------------------------
# Pair ports and credits, south (clk_core)
# ----------------------------------------------------------------------

# The engines take 65% of the period, which leaves 35% for the slice's
# pair and credit registers and the repeaters between.
set south_window  [expr {0.35 * $core_period}]
set south_delay   [expr {$core_period - $south_window}]
set south_inputs  [get_ports {pair*_credit}]
set south_outputs [get_ports {pair*_valid[*] pair*_kernel[*] pair*_in_row[*] pair*_out_row[*]}]

set_input_delay  {*}$core_outside -max $south_delay $south_inputs
set_input_delay  {*}$core_outside -min 0.0          $south_inputs
set_output_delay {*}$core_outside -max $south_delay $south_outputs
set_output_delay {*}$core_outside -min 0.0          $south_outputs

# ----------------------------------------------------------------------
# Scan, west
# ----------------------------------------------------------------------

# Chains 0 to 65 shift on clk_core and chains 66 and 67 on clk_fe. The
# ports carry a delay in this mode too, so that no endpoint is left
# unconstrained while the enable is held low.
set scan_core_names {}
for {set chain 0} {$chain < 66} {incr chain} { lappend scan_core_names "scan_in\[$chain\]" }
set scan_core_in  [get_ports $scan_core_names]
set scan_core_out [get_ports [string map {scan_in scan_out} $scan_core_names]]
set scan_fe_in    [get_ports {scan_in[66] scan_in[67]}]
set scan_fe_out   [get_ports {scan_out[66] scan_out[67]}]
set scan_core_delay [expr {0.5 * $core_period}]
set scan_fe_delay   [expr {0.5 * $fe_period}]

set_input_delay  {*}$core_outside -max $scan_core_delay $scan_core_in
set_input_delay  {*}$core_outside -min 0.0              $scan_core_in
set_output_delay {*}$core_outside -max $scan_core_delay $scan_core_out
set_output_delay {*}$core_outside -min 0.0              $scan_core_out
set_input_delay  {*}$fe_outside   -max $scan_fe_delay   $scan_fe_in
set_input_delay  {*}$fe_outside   -min 0.0              $scan_fe_in
set_output_delay {*}$fe_outside   -max $scan_fe_delay   $scan_fe_out
set_output_delay {*}$fe_outside   -min 0.0              $scan_fe_out

# The chains carry no data in functional mode, where scan_out is not
# defined, and the slices' chains run up to 1.7 mm to the west pins.
# Their setup is checked in shift mode alone. Hold stays checked here.
set_false_path -setup -from [get_ports {scan_in[*]}]
# Scan outputs carry no functional data here
set_false_path -setup -to   [get_ports {scan_out[*]}]

# ----------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------

# rst_core_n and rst_fe_n are asynchronous inputs. Their assertion passes
# the clear arcs of the reset synchronizers and reaches the per-slice reset
# registers across the die, so the bound is one clk_core period, which
# puts every slice into reset within one cycle of the others. The pins
# have no hold check, since their release is synchronized.
set reset_ports [get_ports {rst_core_n rst_fe_n}]
set reset_delay $core_period

# Reset assertion bound from the pins
set_max_delay -ignore_clock_latency -from $reset_ports $reset_delay
# Reset release is synchronized, so no hold
set_false_path -hold -from $reset_ports

# ----------------------------------------------------------------------
# Ingress FIFO crossing
# ----------------------------------------------------------------------

# The ingress FIFO and its reset handshake are the only paths between
# the two clocks. The Gray pointers and handshake flags pass through
# two-stage synchronizers, and FIFO entries are read only after their
# pointer has crossed. Each path is bounded to one period of the faster
# clock, so the bits of a pointer land within one sampling edge of each
# other, and has no hold check, since the clocks have no phase relation.
set crossing_delay [expr {min($core_period, $fe_period)}]

# Write side to read side, one period
set_max_delay -ignore_clock_latency -from [get_clocks clk_fe]   -to [get_clocks clk_core] $crossing_delay
# Read side to write side, one period
set_max_delay -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fe]   $crossing_delay
# No phase relation, so no hold check
set_false_path -hold -from [get_clocks clk_fe]   -to [get_clocks clk_core]
# No phase relation, so no hold check
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fe]
