.. ----------------------------------------------------------------------
.. 005_slice_pair_grid.rst  Depth-4 slice on the 3 x 3 pair grid
.. ----------------------------------------------------------------------

=========================================
Run 005: depth-4 slice on the pair grid
=========================================

1. Purpose
==========

Run 003 showed that the two-tier slice makes the top 8.1:1. The slice was
floorplanned again as a 3 x 3 grid of facing bank pairs, 175.824 x 209.52 um,
and taken through placement, clock tree, routing and timing views. The RTL
is that of commit 9d67b82 and the flow that of commit e6b47d0.

2. Results
==========

Timing is at the slow corner, at 714.3 ps with 21.4 ps of uncertainty (B0)
and at 740.7 ps with 22.3 ps (A0). Routed slack is from extracted
parasitics.

======== ============ ============ ======= ============== ========= ===== =================
Stage    WNS 714.3    WNS 740.7    TNS     Hold (SS)      Overflow  DRC   Utilization
======== ============ ============ ======= ============== ========= ===== =================
place    +23.5 ps     +44.3 ps     0       ideal clocks   0         --    58% (20,982 um2)
clock    +15.0 ps     +16.7 ps     0       +9.6 ps        0         --    59%
route    +21.3 ps     +25.5 ps     0       +15.9 ps       0         0     59% (21,271 um2)
======== ============ ============ ======= ============== ========= ===== =================

The worst paths end at ``u_compactor.q3_beats`` and at ``pair_valid[4]``.
The bank clocks lead the registers by 42 ps (239.4 ps against 281.3 ps),
within the planned 40 to 60 ps. The most crowded global-route tile is at
118%, over bank 6 of buffer 0, and 0.6% of the slice is above 100%. The
eight scan chains hold 1,514 to 1,519 flops each.

3. Outcome
==========

The slice keeps its timing margin on the new floorplan, and the top built
from its abstract is 1496.448 x 246.24 um, 6.08:1 (run 006). The floorplan
check passes on the placed slice, and fails as intended on a copy with one
pair pin moved to the north edge.

4. Not checked
==============

Hold at the fast corner inside the slice, IR drop, DRC and LVS of a GDS, and
sign-off were not run on this layout. The macro timing rests on the
typical-only view with a 10% derate.
