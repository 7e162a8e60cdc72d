.. ----------------------------------------------------------------------
.. 003_slice_two_tiers_depth4.rst  Depth-4 slice on the two-tier floorplan
.. ----------------------------------------------------------------------

=================================================
Run 003: depth-4 slice on the two-tier floorplan
=================================================

1. Purpose
==========

After run 001 set ``COLUMN_DEPTH`` to 4, the slice was taken through
placement, clock tree and routing on the plan's floorplan: two tiers of
nine banks, now ``fakeram_256x64`` (16.72 x 42 um), in facing pairs across
the full 208.4-um width. The outline was cut from 259.2 um to 178.2 um in
height to keep the utilization at 58%. The RTL is that of commit 9d67b82,
with the flow scripts of commit cf60355.

2. Results
==========

Timing is reported at the flow's period (714.3 ps with 21.4 ps of
uncertainty) and at A0 (740.7 ps with 22.3 ps). Slack after routing is
from extracted parasitics at the slow corner.

======== ============ ============ ======= =========== ========= ===== ==================
Stage    WNS 714.3    WNS 740.7    TNS     Hold (SS)   Overflow  DRC   Area, utilization
======== ============ ============ ======= =========== ========= ===== ==================
place    +28.7 ps     +54.2 ps     0       ideal       0         --    58%
clock    +23.2 ps     +23.6 ps     0       +0.8 ps     0         --    59%
route    +25.4 ps     +35.1 ps     0       +17.8 ps    0         0     21,402 um2, 59%
======== ============ ============ ======= =========== ========= ===== ==================

The worst paths run from ``u_tile_buffer.query_buffer`` into the select
registers ``u_query.r2_select_*``, through the scatter's key and range
registers, and from the credit sample to the pair registers. The bank clocks
lead the registers by 45 ps, within the planned 40 to 60 ps.

3. Finding
==========

The slice met timing and routed clean, but the outline fails the top. Eight
slices of 208.4 um in one row with 10-um channels, a 12-um west margin, a
6.5-um south strip and a 30-um north strip give a die of about 1,755 x 216
um, which is 8.1:1 against the required outline of about 6:1. The 305 pair
pins at 0.624 um also need 190 um of the slice's south edge, so a narrower
slice needs a finer pin pitch.

4. Fix
======

The slice is floorplanned again for depth 4 as a 3 x 3 grid of facing
pairs, with bank b of both buffers on either side of one pin channel, so
the buffer select of each bank sits between its two macros and the window
logic in the middle of the grid is about equally far from all nine pairs.
Run 005 records the result.

5. Not checked
==============

Hold at the fast corner, IR drop and sign-off were not run on this layout.
