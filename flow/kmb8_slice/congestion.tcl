# ----------------------------------------------------------------------
# congestion.tcl  Global route estimate of a placed step
# ----------------------------------------------------------------------

# The routes are not saved. They only show how the floorplan's channels
# and the wires over the banks fill before the clock tree is built.
set previous_step $::env(STEP)
source flow/common/open.tcl

set_routing_layers -signal M2-M6 -clock M4-M6
global_route -allow_congestion -verbose
