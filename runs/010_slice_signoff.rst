.. ----------------------------------------------------------------------
.. 010_slice_signoff.rst  Whole sign-off of the slice
.. ----------------------------------------------------------------------

==============================
Run 010: sign-off of the slice
==============================

1. Purpose
==========

The slice of commit 323c2ef (RTL of commit 2853096, depth 4, pair grid,
the bench at depth 4) was routed, streamed and given the whole sign-off.

2. Results
==========

Of 31 checks, 25 passed, 6 had nothing to judge and 3 failed. The failures
are listed below with the report's lines.

.. code-block:: text

   FAIL  electrical   11 of 13 items passed
     fail slew/func/SS: 33 pins over; worst rebuffer422/A 0.3951 ns (at most 0.32)
   FAIL  slack        34 of 36 items passed
     fail hold/func/FF: -0.003294 ns, u_scatter.a_row[48]/QN to
          u_scatter.g_entry[4].data[163]/SI; 1 of 25931 endpoints miss
   ERROR record       runs/signoff.csv has no row for kmb_slice

The main figures of the run are listed below.

=============================== ====================================
Figure                          Value
=============================== ====================================
Synthesized cells               43,254 (limit 72,000)
Placed cells                    49,441
Utilization                     59.0%
Setup slack, func, SS           +16.6 ps at 740.7 ps
Hold slack, func, SS / TT       +12.4 ps / +7.0 ps
Clock latency, skew, slew       269.9 ps, 22.1 ps, 31.5 ps
Power, workload                 37.2 mW, of which banks 29.1 mW
Static IR drop                  0.438% (3.07 mV), limit 0.5%
Router violations, DRC          0, no marker outside the stock rules
Coverage, lines and branches    100%, 100%
Mutants, all and control        30 of 30, 20 of 20
Bench                           1.000 sites per cycle
=============================== ====================================

3. Causes of the misses
=======================

The slew misses are on the scan-enable tree, behind inverters that the
routed hold repair added. The slew repair after it leaves nets held by case
analysis alone, as ``scan_en`` is in both modes' constraints, so the
routed stage needs the same case-held repair as the clock stage. The hold
miss is one scan input at the fast corner, where the 20-ps margin at the
slow corner fell 3.3 ps short. Both are listed as open.

4. Not checked
==============

DRC ran on 76 of the 378 windows of 10 um, as the command samples them. The
bank timing rests on the typical-only view with a 10% derate.
