.. ----------------------------------------------------------------------
.. 006_top_placement.rst  Top placement with the slice's own views
.. ----------------------------------------------------------------------

===================================
Run 006: top placement
===================================

1. Purpose
==========

The top was placed on its 6.08:1 floorplan with the abstract and timing
view of the routed slice of run 005. The first placement (commit e6b47d0)
missed timing. The second (commit 7208230) carries two fixes.

2. Failing paths and fixes
==========================

The first placement reported these misses at the slow corner.

================================================= ============ ============
Path                                              At 740.7     At 714.3
================================================= ============ ============
rst_core_n to slice_reset_n[0], [1], [7]          -120.4 ps    -133.6 ps
u_events to evt_tile_done[7]                      met          -11.0 ps
u_events to evt_tile_done[0]                      met          -7.6 ps
================================================= ============ ============

The reset assertion passes the clear arcs of the reset synchronizers and
reaches the per-slice reset registers across the die, so the half-period
bound on the reset pins could not hold. The bound is now one clk_core period,
with its reason in the constraints. The tile-done registers above the outer
slices took their reset from one register at the centre. They now take the
reset register of their own slice, which stands at the slice's reset pin.

3. Results
==========

The second placement gave the figures below.

=========== ============ ============ ======= ========= ==================================
Run         WNS          TNS          Hold    Overflow  Area
=========== ============ ============ ======= ========= ==================================
A0, 740.7   +52.2 ps     0            +27.4   --        81% of the die, slices included
B0, 714.3   +53.1 ps     0            +27.4   --        3,698 um2 of cells in the strips
=========== ============ ============ ======= ========= ==================================

The early sign-off of the placed top passes lock, placement, sdc,
constrained and exceptions, after the exceptions got their reasons and the
configuration its port entries. The placed netlist is proved equal to the
RTL, with the slices as boxes.

4. Not checked
==============

Hold is with ideal clocks. The clock tree, routing and sign-off had not run.
