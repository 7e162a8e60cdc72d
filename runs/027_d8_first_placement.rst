.. ----------------------------------------------------------------------
.. 027_d8_first_placement.rst  Depth-8 slice, first synthesis and placement
.. ----------------------------------------------------------------------

=====================================================
Run 027: depth-8 slice, first synthesis and placement
=====================================================

1. Purpose
==========

The first synthesis of ``kmb8_slice`` counts its cells, and its first
timing-driven placement shows the query read's wire and slack at SS
before the outline is fixed. Two bank arrangements were placed in the
same outline of 229.392 x 274.32 um: the plan's two tiers of nine, with
bank b of both buffers in one column, and nine facing pairs in tiers of
five and four, with bank b of both buffers across one pin channel as in
the released slice. The RTL is the released RTL at depth 8 (commit
e97bec8), the flow that of commit f8c0e57 (``make place-slice-d8``), at
740.7 ps with 22.3 ps of setup uncertainty and ideal clocks.

2. Results
==========

Synthesis gave 52,997 cells (14,791 registers, 7,880 um2 of standard
cells), 1.6% above the trial synthesis of run 001 at depth 8. The placed
figures of both arrangements are listed below.

====================================== ====================== ======================
Figure                                 Two tiers              Facing pairs
====================================== ====================== ======================
Worst setup slack, TNS                 +35.1 ps, 0            +35.5 ps, 0
Worst group                            scatter                compaction
Query read (bank to query register)    +65.8 ps               +61.5 ps
Placed wire on a read path, max, mean  284 um, 206 um         279 um, 169 um
Read-data nets, half-perimeter         171 um, 53 um          161 um, 23 um
Compaction (Q3, Q4)                    +51.6 ps               +35.5 ps
Pair outputs                           +45.7 ps               +43.0 ps
Credit input                           +63.5 ps               +57.4 ps
Placed cells                           59,465, 10,018 um2     59,885, 10,040 um2
Utilization of the core                57.7%                  57.6%
Global route wire, M2 to M6            1,296 mm               1,001 mm
Die above detailed-route capacity      9.7% (worst 121%)      2.8% (worst 117%)
====================================== ====================== ======================

The slack of the two differs by less than the spread of one placement, and
a first pairs floorplan with its south tier 1.08 um further east gave
+28.7 ps overall and +77.9 ps on the read. The routing load does not
differ by noise: in two tiers each bank's buffer select takes its two
words from 60 to 134 um apart, so 18 words cross into the middle band,
and the shared write-data registers drive banks in both tiers.

3. Decision
===========

The facing pairs are kept (commit 6f2ba4c), and the outline with
them: 62,927 um2 of die against the goal of 65,000 um2, and a top of
1924.992 x 311.04 um (6.19:1, 0.599 mm2). The query read has +61.5 ps at
placement, with the clock lead of section 15.5 still to come, so no RTL
change is made for it now.

4. Not checked
==============

The clock tree, hold, routing and the bank clock lead are not built yet.
The credit register (``u_compactor.credit_sample``) stands 41 to 51 um up
a pin channel, with 48 to 68 um of wire from ``pair_credit``, where the
specification wants the credit cone at the south edge. The congestion
figures are from a trial global route whose routes are not kept.
