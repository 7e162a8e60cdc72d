.. ----------------------------------------------------------------------
.. 012_top_signoff.rst  Whole sign-off of the top
.. ----------------------------------------------------------------------

============================
Run 012: sign-off of the top
============================

1. Purpose
==========

The top of commit 65f1cc2, with the reset synchronizer's test mode fixed
and its port nets named after their ports, was routed on the slice of run
010, streamed with the slice's GDS and given the whole sign-off with
``--record``.

2. Results
==========

Of 33 checks, 25 passed, 4 had nothing to judge and 4 failed. The failures
are listed below with the report's lines.

.. code-block:: text

   FAIL  electrical   6 of 13 items passed
     fail slew/func/SS: 688 pins over; worst u_slice_7/test_mode 7.152 ns (at most 0.32)
     fail port_buffers: 2 ports meet logic with no buffer or pad between: rst_core_n, rst_fe_n
   FAIL  slack        38 of 45 items passed
     fail setup/func/SS: -0.001624 ns, pair2_credit to u_slice_2/pair_credit; 1 of 13428 endpoints miss
     fail hold/func/FF: -0.033814 ns, pair1_credit to u_slice_1/pair_credit; 8 of 13483 endpoints miss
   FAIL  gatesim      0 of 22 items passed
     fail synth/test=workload: %Error: kmb_query.v:511: Assertion failed in kmb_tb.dut.u_u_slice_6.u_query
   FAIL  levels       0 of 1 items passed
     fail kmb_slice: build/signoff/kmb_slice/report.json says FAIL, but changed since: ...

The main figures are listed below.

=============================== =============================================
Figure                          Value
=============================== =============================================
Synthesized cells, top's own    11,250 (limit 64,000); all levels 355,636
Placed cells, top's own         25,067
Setup slack, func, SS           -1.6 ps at 740.7 ps (1 endpoint)
Hold slack, func, SS / FF       -10.4 ps / -33.8 ps (5 and 8 endpoints)
Clock latency, skew, slew       639.4 ps, 50.1 ps, 27.5 ps
Power, workload                 308.2 mW, each slice at 37.2 mW of its run
Static IR drop                  1.539% (10.77 mV), limit 2.5%
Router violations, DRC, LVS     0, no marker outside the stock rules, pass
Coverage, lines and branches    99.76%, 99.33%
Mutants, all and control        30 of 30, 19 of 20
=============================== =============================================

3. Causes and fixes
===================

The gate simulation simulates the slices as RTL, and from a random start
the RTL's concurrent latency assertions fired at the first clock edge, on
the state a slice holds before its reset arrives. The checks moved out of
the RTL into ``tests/latency_checks.sv``, which only the latency check
binds (commit a1acd67), and the gate simulation then passed 22 of 22
items in a run of that check alone. The levels check fails because the
slice's run 010 fails and its RTL has changed since, in its assertions
only. The south-port slack, the slew of the case-held nets and the reset
port buffers are open, with their causes in ``signoff/pending``.

4. Not checked
==============

DRC ran on 750 of the die's windows of 10 um, as the command samples them.
The bank timing inside the slices rests on the typical-only view.
