.. ----------------------------------------------------------------------
.. 009_top_signoff_physical.rst  First physical sign-off of the top
.. ----------------------------------------------------------------------

===========================================
Run 009: first physical sign-off of the top
===========================================

1. Purpose
==========

The routed top of commit 8e54f1f, built on the slice with scan-output
buffers only, was streamed to GDS and given the logic, timing, layout and
deck groups of the sign-off. The run was stopped during DRC once its other
results were read.

2. Failing checks and causes
============================

The failures are listed below with the report's lines.

============= ==============================================================================
Check         Report
============= ==============================================================================
structure     2501 combinational loops, 2840 nets with drivers that can fight,
              unread inputs rst_core_n, rst_fe_n, scan_in[66], scan_in[67]
equiv, rtl    2447 of 2449 outputs differ, loops only in the final netlist
power, ir     the bench does not build: wire inputs its own output (wire x=x)
crossings     2141 crossings with no entry: FIFO words, Gray pointers, handshake
              flags, the core reset into clk_fe and the slices' scan inputs
electrical    u_slice_7/test_mode 10.05 ns slew (at most 0.32); rst_core_n and
              rst_fe_n meet logic with no buffer
slack         setup -32.6 ps pair5_credit to u_slice_5/pair_credit; hold -40.1 ps
              at FF pair0_credit to u_slice_0/pair_credit
clocks        port_skew 39.2 ps (at most 37.0), u_events.evt_tile_done[0]
============= ==============================================================================

The top's own port buffers and pair repeaters left the inner net with the
port's name. The netlist written from the layout then joined that net to
the port, which gave the loops, the fighting drivers, the unread reset
inputs and the failed comparisons, and stopped the power simulation.
``test_mode`` and ``scan_en`` are held by case analysis, so the slew repair
left their nets to the eight slices unbuffered.

3. Fixes
========

The inner nets are renamed after the port buffers and repeaters are
placed, nets held by case analysis are repaired too, and the crossings are
listed with their schemes: the Gray pointers and handshake flags as
synchronizers, the FIFO words as qualified by them, the core reset's
second crossing as a reset, and the slices' scan inputs as static in
functional mode. The south-port slack and the port skew are open (run 011).

4. Not checked
==============

DRC was not finished, and levels, bench, coverage, mutants and gate
simulation were not run.
