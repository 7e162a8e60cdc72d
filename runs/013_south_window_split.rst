.. ----------------------------------------------------------------------
.. 013_south_window_split.rst  South window split and slice balance
.. ----------------------------------------------------------------------

=============================================
Run 013: south window split and slice balance
=============================================

1. Purpose
==========

Runs 010 and 012 left the top's south ports short: setup -1.6 ps at SS on
one credit input and hold to -33.8 ps at FF. This run took the window
apart between the levels and tried to hold the slice registers level with
the top's at both corners, with the stock clock tree at the top. The
layouts of commit bc5db59 are the last of seven rebuilds, each judged on
the flow's own routed report at 740.7 ps.

2. Changes and what each gave
=============================

The changes were tried in the order listed below.

=============================================== ==========================================================
Change                                          Effect
=============================================== ==========================================================
Slice window 140 ps, hold budget 25 ps          slice alone could not meet both: hold -44 ps at FF on
                                                ``credit_sample`` and repair refused 305 ends
Slice window 160 ps, hold 10 ps, SLVT tree      slice meets both; insertion 247 ps at SS (was 269)
Bank lead asked 58 ps (was 50)                  46.3 to 59.3 ps at SS, inside the planned 40 to 60;
                                                insertion 281 ps at SS
Top trunk of BUFx16f and BUFx24, 150 um apart   slice pins 40 ps sooner at SS, but slice registers 21 ps
                                                after the top's at FF: credit hold -25 ps
Stock trunk, slice lag 20 then 10 ps            slice registers +8 to +39 ps after the top's, moving
                                                with every slice view
Slice window 175 ps, hold 20 ps, SLVT hold      slice setup +6.9 ps, credit hold -8.2 ps at FF (slice)
Lag corrected from the measured offset          -8.1 ps at SS, +6.3 ps at FF after the clock stage
Leaves and repeaters by both corners' slack     routed: credit setup -19 to -35 ps, hold -8.6 ps
=============================================== ==========================================================

3. Cause
========

The slice registers lost their balance against the top's between the clock
stage and routing, by 8 to 40 ps at SS, because the stock tree reached the
slice pins through 12 to 14 buffers that it had placed for the top's
registers and the routed wires moved them unevenly. The clock paths also
scale differently from FF to SS (1.43 to the slice pins, 1.48 inside the
slice, 1.50 to the top's registers), so the offset cannot be zero at both
corners. A review of the changes (design review, section 4) showed the
window about 27 ps short with every slice at its own budget. Reading the
port budgets again on the extracted wires, before the leaves and repeaters
are chosen, was a fault of the flow and is fixed.

4. Not checked
==============

No sign-off run was made on these layouts. The routed slack is the flow's
own report at 740.7 ps.
