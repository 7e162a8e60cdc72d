.. ----------------------------------------------------------------------
.. 008_slice_signoff_physical.rst  Physical sign-off of the fixed slice
.. ----------------------------------------------------------------------

========================================
Run 008: physical sign-off of the slice
========================================

1. Purpose
==========

The slice was rebuilt with the fixes of run 007 (supplies connected after
every stage, input buffers, scan-enable slew repair, a 20-ps hold margin
and a south window of 178.6 ps) at the flow of commit 1ff2fae, and the logic,
timing, layout and deck groups of the sign-off were run on it. The function
group was left out while the testbench was being changed.

2. Results
==========

Of 22 checks, 20 passed and 2 had nothing to judge. One failed:

.. code-block:: text

   FAIL  electrical   10 of 13 items passed
     fail slew/func/SS: 49 pins over; worst rebuffer764/A 0.3917 ns (at most 0.32)
     fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out[0]

The main figures of the run are listed below.

============================== =================================
Figure                         Value
============================== =================================
Setup slack, func, SS          +13.1 ps at 740.7 ps
Hold slack, func, FF           +0.01 ps
Hold slack, func, SS           +9.9 ps
Clock latency, skew            337.7 ps, 29.7 ps
Clock slew at the registers    32.7 ps
Utilization                    59.2%
Power, workload                38.6 mW, of which banks 29.1 mW
Static IR drop                 0.234% (1.64 mV), limit 0.5%
DRC                            no marker outside the stock rules
============================== =================================

The bank power includes the 1.13 mW per bank that takes each to 1.6 mW.

3. Fixes
========

The slew misses sat behind buffers that the routed timing repair added
after the last slew repair, so the slews are now repaired again after it.
Each scan output gets a buffer of its own, because a chain can end on a
register that drives its scan output directly. A first attempt buffered
every output, which added a buffer to the pair outputs as well and cost the
top about 30 ps on its south ports, so only the scan outputs are buffered.

4. Not checked
==============

Bench, coverage, mutants and gate simulation were not run here.
