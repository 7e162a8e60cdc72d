.. ----------------------------------------------------------------------
.. 029_d8_slice_clock.rst  Depth-8 slice, bank lead off the register tree
.. ----------------------------------------------------------------------

=======================================================
Run 029: depth-8 slice, bank lead off the register tree
=======================================================

1. Cause
========

Run 028's slice registers sat 307.4 ps behind the clock pin at SS. A tree
built once without the bank lead put them 54 ps earlier (290.7 against
344.8 ps at the clock stage): the tree builder made the 54-ps lead as
skew towards the south tier's bank clock pins, the sinks farthest from
the clock pin, and delayed every register by it. The rest is a tree 8 to
10 levels deep over a die 274 um tall.

2. Fix
======

``flow/kmb8_slice/clock.tcl`` takes the 18 bank clock gates off the tree,
builds the register tree with no lead, and gives each bank pair a branch
of two SLVT buffers from an early tree buffer, whose tap and sizes are
chosen on the timer for the lead nearest 54 ps. The route stage keeps its
gate trim, and adds one SLVT buffer in front of the credit cone while its
hold is under 5 ps with setup over 15 ps at global routing. Two other
attempts were dropped: gates hung straight on tree nets missed the lead
(-18.3 to 61.9 ps), and larger tree buffers saved 5.6 ps for nearly twice
the hold buffers.

3. Results
==========

The routed figures (commit aa98ec4, ``make gds-slice-d8 views-slice-d8``) are listed below, on sign-off's parasitics.

================================== ==================== ====================
Figure                             Run 028              Run 029
================================== ==================== ====================
Views' insertion, SS / FF          307.4 / 207.5 ps     263.0 / 179.3 ps
Bank leads, SS                     40.7 to 56.2 ps      50.4 to 58.2 ps
Setup, SS                          +0.2 ps              +3.3 ps
Hold, FF, layout tool's timer      -6.7 ps              +7.7 ps
Hold buffers                       about 6,900          6,145
Router DRC                         0                    0
================================== ==================== ====================

With specification 15.4's method, the estimated credit window of the top
rises from 1.4 to 7.0 ps to about 8.6 to 14.2 ps. The insertion is still
about 27 ps (SS) and 19 ps (FF) above the released slice's.

4. Not checked
==============

Sign-off, equivalence and the scan check of the routed netlist, and
shift mode in OpenROAD's timer.
