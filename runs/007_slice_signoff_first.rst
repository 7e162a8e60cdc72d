.. ----------------------------------------------------------------------
.. 007_slice_signoff_first.rst  First whole sign-off of the slice
.. ----------------------------------------------------------------------

====================================
Run 007: first sign-off of the slice
====================================

1. Purpose
==========

The routed slice of run 005 was streamed to GDS and given to the whole
sign-off, to find what the flow leaves open. The RTL and flow are those of
commit 7208230. The testbench files were being changed in the working tree
during the run, so the function checks of this run do not count.

2. Results
==========

Of 28 checks, 18 passed and 6 had nothing to judge. The failures are listed
below with the report's lines.

============= ==========================================================================
Check         Report
============= ==========================================================================
structure     63 unread inputs not listed under [[allow]] what = "unread_input":
              feed_data[112], feed_data[113], ...
grid          24294 supply pins are on no net of their kind: u_compactor.credit_count[0]
              .../VDD, ...
electrical    slew/func/SS: worst u_tile_buffer.query_buffer/SE 0.3235 ns (at most 0.32);
              port_buffers: feed_abort, feed_valid, pair_credit meet logic with no buffer
slack         hold/func/FF: -0.006075 ns, ...g_port_bank[3].enable/QN to
              ...g_bank[3]...u_macro/ce_in; 17 of 25931 endpoints miss
ir            the current of 12,147 registers cannot be counted, since their supply
              pins are on no supply net
bench and     the dense run's input file, rewritten during the run, was longer than the
others        testbench's array
record        runs/signoff.csv has no row for kmb_slice
============= ==========================================================================

Placement, macros, routing, LVS, DRC (on 76 of 378 windows, with 53,441
markers in rules that stock blocks break too), parasitics, corners, clocks,
sdc, constrained, exceptions, crossings, equiv and rtl passed. Setup slack
was +42.8 ps at 740.7 ps, and the power of the workload 16.6 mW, of which
each bank drew 0.475 to 0.499 mW.

3. Fixes
========

The 63 unread inputs are the voxel lanes' reserved bits that the header
does not use, and ``test_mode``, which the slice does not need because its
reset comes synchronized from the top. They are listed with that reason.
The supply pins were those of cells that the scan swap, repair and the
clock tree added after the grid's global connection, so every stage now
connects supplies before it saves. Every slice input now gets its own
buffer, the scan enable is repaired again after the clock tree with a
5-ps slew margin, and hold is repaired with a 20-ps margin at the slow
corner to cover the fast one. Each bank is topped up by 1.13 mW for the IR
analysis, so that none is judged below 1.6 mW.

4. Not checked
==============

IR drop could not be computed, and the function checks did not run on a
stable testbench. Run 008 repeats the physical checks on the fixed slice.
