.. ----------------------------------------------------------------------
.. 001_trial_synthesis.rst  First synthesis of both levels and the depth
.. ----------------------------------------------------------------------

===========================================
Run 001: trial synthesis and column depth
===========================================

1. Purpose
==========

The first full RTL of both levels was synthesized at the slow corner
against 714.3 ps with B0's uncertainty, at both legal column depths, to set
``COLUMN_DEPTH`` nearest the planned size. The RTL is that of commit
888e6a7, synthesized flat with registers kept and the slice a black box at
the top.

2. Results
==========

The cell and register counts of each level are listed below. The totals
count eight slices and the top's own cells. Slack is synthesis' own
estimate before placement and repair.

=================== ============ ============ ============ ============
Level               Cells        Registers    Worst slack  Planned
=================== ============ ============ ============ ============
kmb_slice, depth 8  52,170       14,791       -91.6 ps     36,000
kmb_slice, depth 4  43,742       12,147       -119.8 ps    36,000
kmb_top (own)       11,243       5,914        +3.4 ps      32,000
Total, depth 8      428,603                                320,000
Total, depth 4      361,179                                320,000
=================== ============ ============ ============ ============

3. Decision
===========

Depth 4 comes nearest the planned size: the total is 12.9% over 320,000
against 33.9% at depth 8, and the slice is 21.5% over 36,000 against
44.9%. ``COLUMN_DEPTH`` is therefore set to 4, which makes the banks
``fakeram_256x64`` (16.72 x 42 um). Neither level was padded or cut.

The slice stays over its estimate mainly because of the parts that do not
scale with depth: the 4,608 occupancy flops of the two buffers, the
search over 2,116 inner columns and the 27-slot select. The top is under its
estimate because the FIFO and feed registers are clock gated rather than
multiplexed, and the 2,440 pair-port repeaters are added by the layout, not
the RTL.

Both levels are well inside the locked cell limits (72,000 and 64,000) and
the size bar of 1.5 times those limits.

4. Not checked
==============

Timing here is synthesis' estimate with ideal clocks and fan-out wires, so
it says nothing final about S0, S1 or Q1. Placed timing follows in the
placement run records.
