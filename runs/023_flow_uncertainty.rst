.. ----------------------------------------------------------------------
.. 023_flow_uncertainty.rst  The flow at sign-off's uncertainty, a probe
.. ----------------------------------------------------------------------

===========================================================
Run 023: the flow at sign-off's setup uncertainty, a probe
===========================================================

1. Purpose
==========

Synthesis, placement and repair of both levels work at B0's period of
714.3 ps with 21.4 ps of setup uncertainty, the B0 target, while the
locked limits make sign-off of both revisions use 22.3 ps. The top's
slice clock leaves are therefore sized about 0.9 ps kinder than
sign-off judges them (design review, finding L1). This run built the
layouts again with the flow at 22.3 ps, to see whether the flow should
work to sign-off's figure, and how far the south window moves with a new
placement, which finding L5 left unmeasured. Each build was a separate
work tree of commit 3930ec1 with the change below, at four threads a
tool as always.

============ ================================================== ===============================
Build        Change against commit 3930ec1                      Start
============ ================================================== ===============================
023a         ``FLOW_UNCERTAINTY_PS`` (slice) and                empty ``build/``
             ``TOP_UNCERTAINTY_PS`` (top) 22.3
023b         ``TOP_UNCERTAINTY_PS`` 22.3                        run 022's slice folder
023c         commit 9363b0c alone (an antenna check after the   run 022's slice and top folders
             leaf edits)
============ ================================================== ===============================

Builds 023a and 023b carried commit 9363b0c too. Its check found no
violation in any build, and cannot find one on this kit, whose LEFs
carry no antenna rules; sign-off reports its antenna check N/A for the
same reason. The commit was reverted (57539f7).

2. Results
==========

The figures are the route stage's own report on parasitics extracted as
sign-off extracts (``route_timing_A0.txt``), and the sign-off command's
slack check alone (``signoff run signoff/kmb_top.toml --only slack``,
signoff 1.6d), both at A0's 740.7 ps.

============================ ====================== ====================== ======================
Figure                       Run 022                023a                   023b
============================ ====================== ====================== ======================
slice synthesis              43,462 cells           40,424 cells           as run 022
route stage, setup / hold    +3.4 / +2.5 ps         -3.7 / +3.4 ps         +8.2 / -4.0 ps
sign-off slack, setup        +2.9 ps                -3.4 ps (pair3_credit, +2.5 ps
                                                    4 ends)
sign-off slack, hold         +2.3 ps                +3.3 ps                -4.0 ps (pair1_credit,
                                                                           5 ends)
============================ ====================== ====================== ======================

Build 023c gave run 022's routed DEF and netlist byte for byte, so the
route stage repeats exactly from the same inputs.

``make south-window`` (commit aa1c1bd) gives each slice's four bounding
slacks at 714.3 ps and 22.3 ps on the route stage's parasitics. The
worst of the four, slice by slice:

======== ====== ====== ====== ====== ====== ====== ====== ======
Build    0      1      2      3      4      5      6      7
======== ====== ====== ====== ====== ====== ====== ====== ======
run 022  +4.5   +3.8   +3.4   +4.7   +2.5   +3.6   +3.8   +3.6
023a     -3.3   -3.3   -3.7   -3.5   +3.4   +3.4   +4.5   +4.5
023b     -2.4   -4.0   -1.8   +1.2   +3.0   -2.0   -0.2   +3.3
======== ====== ====== ====== ====== ====== ====== ====== ======

3. Causes
=========

023b, top alone at 22.3 ps. The top's synthesis, placement and tree
came out different, and after detailed routing the clock reached the
leaves of slices 0, 1, 2, 5 and 6 4 to 10 ps later at FF than in run 022
(183 to 187 ps at the leaf input, against 175 to 180 ps), while the mean
of the top's port registers stayed at 367 ps. Those slices then miss
credit hold at FF by up to 4.0 ps while their credit setup at SS keeps
11 to 14 ps: the credit window (setup at SS plus hold at FF) is 9.4 to
12.3 ps wide, against 7.6 to 12.2 ps in run 022, but the slice clocks
sit late in it. The lateness grew along the hand-built trunk from its
root, not at the leaves: on slices 0 and 1, at FF, the clock reached the
root buffer's input 1 ps later than in run 022, the second stage 3 ps
and the fifth 8 ps later. Its cause in the trunk was not traced; the
trunk's long runs lie on M6 in both builds, with a few of 92 to 94 um on
M4 that differ between them. The leaf sizing chose BUFx6f in SLVT for every slice,
and no other size of its list (BUFx2 to BUFx16f, in each Vt) left more
slack. Making the credit repeater slower was tried in a
timing session on the same database: LVT instead of SLVT took 5.4 ps of
setup for 1.2 ps of hold, RVT 15.7 for 3.8, so the repeater is no knob
for this (specification 6.3).

023a, both levels at 22.3 ps. The slice's synthesis gave 3,038 fewer
cells, and a new slice. On slices 0 to 3 credit setup and pair-output
setup at SS miss together (-1.8 to -3.7 ps). The two move in opposite
directions with the slice clock, so no leaf can mend them; their sum is
-5.4 to -6.5 ps, against +39.7 to +48.8 ps in run 022 on the same
slices. Where those 46 ps went was not traced: the slice's pair ports
and the top's placement of the pair repeaters both changed.

4. Decision
===========

The flow stays at 21.4 ps, which rebuilds run 022's layouts, signed off
at 22.3 ps. Finding L1 stays open: working to the stricter figure alone
does not close it, since a new placement moves the south window by more
than the 0.9 ps at stake. Finding L5 is now measured: two other
placements moved the worst slack of single slices by up to 8.2 ps, and
missed by up to 4.0 ps. What would close both is a route stage that can move the slice
clocks earlier as well as later, or a slice that leaves its pair ports
more of the window; neither was tried in this run.

CI (``.ci/run`` on a clean clone with an empty home folder) passed 20 of
20 steps on commit 7f5336c in 26 minutes, the south-window report
among them. Its routed DEFs of both levels equal run 022's byte for
byte, so the comment added to the top's route script changed no layout.

5. Not checked
==============

No whole sign-off ran on builds 023a and 023b, whose layouts are not
kept: only the slack check. The new slice of 023a was not signed off
on its own.
