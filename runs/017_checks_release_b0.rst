.. ----------------------------------------------------------------------
.. 017_checks_release_b0.rst  Bank access check, flat timing, B0 releases
.. ----------------------------------------------------------------------

=====================================================================
Run 017: bank access check, flat timing on the views, B0 releases
=====================================================================

1. Purpose
==========

Run 016 left three items of the project's own: a surviving mutant that
the testbench cannot see, a flat timing check whose port budgets counted
from another register than sign-off's, and the release runs of the two B0
configurations. This run adds a unit check for the mutant, moves the flat
check onto the hand-off constraints, runs ``signoff run --release`` on
kmb_slice_b0 and kmb_top_b0, and signs both revisions off again from a
clean clone of commit f4ba059, with ``build/`` empty, by ``make signoff
SIGNOFF_ARGS=--record``. No layout input changed after run 016.

2. Causes and fixes
===================

Mutant 101 holds the enable of a tile-buffer bank at 1
(``rtl/kmb_tile_buffer.v``, line 73). The banks then read in every cycle,
which no output shows, and the top-level testbench may not reach inside
the design. ``tests/tile_buffer_access_tb.sv`` drives the tile buffer
alone and compares every macro's enable and gated clock with its own writes
and reads through reset, traffic and 200 idle cycles (``make
bank-access``). It passes on the RTL and fails on
``tests/cases/bank_enable_stuck.patch`` with 126 enables during reset. A
mutant that only drops the reset term of the same enable is not caught,
since no port takes a transfer in reset and the check sends none there.
Sign-off's mutant check still counts 101 as a survivor, as it runs only the
testbench.

The flat check read the source constraints of the top, whose port delays
count from the register nearest the mean clock arrival. Read flat, that
mean took in the slices' registers too, 568.4 ps at SS against about 581 ps
for the top's own registers, so every top port budget counted from a register
12 ps early. The 714.3-ps run also read the A0 top netlist, which lacks the
B0 round. The check now reads the revision's hand-off SDC, which keeps the
top's own reference register, prints that register's flat arrival beside
the top session's, and takes the B0 top's netlist and extraction for B0.

The sign-off path of the worst credit input (run 016) was read for its
cause. It launches from the reference register
``u_events.evt_tile_done[7]`` at 630.4 ps (late, SS) and captures at the
slice clock pin at 311.0 ps (early). The two clock branches part at the
trunk's root, so the 5% derates take about 46 ps of the 250-ps window.
Sign-off's mean arrival of ``clk_core`` at SS is 592.0 ps, 11.1 ps later
than on the project's extraction (580.9 ps). Its reference register is
later by about as much, which costs setup that much against the flat
reading (-10.4 ps against -0.2 ps). In hold at FF the flat reading is the
worse one (-7.3 ps against -6.5 ps).

3. Sign-off verdicts (signoff 1.6d)
===================================

The clean make took 162 minutes, and its exit status was 2, since the top's
runs are open and the flat timing fails. The routed DEF and GDS of both
levels have the same sums as run 016's (slice DEF 3fad92e0, top DEF
4e3d0307, top B0 DEF 737b1b56), and every sign-off figure repeats.

============== ================ ==================================================================
Configuration  Verdict          Failed or open
============== ================ ==================================================================
kmb_slice      SIGNOFF PASS     28 passed; none
kmb_top        SIGNOFF OPEN     28 passed; open: slack (the 8 south credit inputs)
kmb_slice_b0   SIGNOFF OPEN     27 passed; open: frozen, goals (the tool rows)
kmb_top_b0     SIGNOFF OPEN     28 passed; open: slack (the same inputs), levels (behind the B0
                                slice's tool rows)
============== ================ ==================================================================

Excerpts of the reports::

    kmb_slice     setup_slack_ns=0.024353 hold_slack_ns=0.003591 power_mw=37.586 period_ns=0.7407
    kmb_top       fail setup/func/SS: -0.010384 ns, pair0_credit to u_slice_0/pair_credit;
                  8 of 13428 endpoints miss
                  fail hold/func/FF: -0.0065 ns, pair5_credit to u_slice_5/pair_credit;
                  8 of 13483 endpoints miss
                  power_mw=312.76 aspect_ratio=6.0772
    kmb_slice_b0  error run: frozen.start is the final layout itself
    kmb_top_b0    setup_slack_ns=-0.010384 hold_slack_ns=-0.00649 touched_share=0.00024284

4. Release runs
===============

``signoff run --release`` was run on the B0 configurations of the working
build, whose routed DEF and GDS sums equal run 016's, one at a time before
the clean build, with the results listed below.

============== ================ ==================================================================
Configuration  Verdict          Failed
============== ================ ==================================================================
kmb_slice_b0   SIGNOFF FAIL     28 passed; failed: frozen, goals (the tool rows: "frozen.start is
                                the final layout itself", so touched_share has no figure)
kmb_top_b0     SIGNOFF FAIL     29 passed; failed: slack (the 8 south credit inputs, -10.4 ps
                                setup at SS, -6.5 ps hold at FF), levels (the B0 slice's run)
============== ================ ==================================================================

With run 016's release runs of kmb_slice (PASS) and kmb_top (FAIL on the
same slack), every configuration has now been run with ``--release``.

5. Own checks
=============

The own checks of the clean make gave the results listed below.

============================ ======== ==========================================================
Check                        Result   Figures
============================ ======== ==========================================================
scan shift, slice and top    PASS     no error in any chain
four-state run               PASS     five starts
bank access, unit level      PASS     18 macros, enables only after their accesses
SLVT share                   PASS     slice 17.3% of 52,683; top 14.5% of 32,943
clock tree, slice            PASS     insertion 243.6 ps SS, 162.2 ps FF; bank lead 44.6-56.3 ps
clock tree, top              PASS     port registers within 13.5 ps (SS) and 8.0 ps (FF)
flat timing, 740.7 ps        FAIL     SS setup -0.2 ps on 1 credit input; FF hold -7.3 ps on
                                      the 8 credit inputs
flat timing, 714.3 ps        FAIL     SS setup -0.2 ps on the same credit input
latency at the top's pins    PASS     5 of 5 runs, no assertion failure
B0 ECO check                 PASS     slice 0 of 52,701 touched; top 8 of 32,951; grid and
                                      placement unchanged
B0 equivalence               PASS     both levels, exit 0
hand-off views               built    build/views/a0 and build/views/b0
routed slack and DRC         open     slice +15.3 ps setup, +17.2 ps hold, 0 markers; top
against the pending list              -2.4 and -4.2 ps (listed), 0 markers
============================ ======== ==========================================================

The flat runs read sign-off's slice netlist and SPEF, as the recipe does
when the sign-off run read the same DEF. Hand runs on the project's own
slice extraction, made before the clean build, gave -2.3 ps of setup at SS
(4 ends) and -4.3 ps of hold at FF, so the slice's extraction moves the
credit paths by 2 to 3 ps. The reference register of the hand-off SDC
(``u_events.evt_tile_done[1]``) arrives at 579.6 ps flat against 579.8 ps
in the top's own session.

The routed-report step (``scripts/check_flow.py``) did not run in the make,
because the flat timing failed before it, and was run by hand on the same
build with the figures above.

A review of the new checks after the build found three faults, which the
two commits after f4ba059 mend without changing any figure above. The
bank access target passed on the simulator's exit status alone, without
the bench's PASS line, and its CI step on the bad input passed on any
failure, a patch that no longer applies among them. The flat check
depended on the whole views target, which reaches the layout rules, where
it needs only the SDC files, and its B0 run read the A0 slice without
checking that the B0 slice is the same.

6. Not run
==========

The frozen check of kmb_slice_b0 still refuses the unchanged layout, so the
touched share of the B0 slice has no sign-off figure. The flat check at
714.3 ps runs only functional mode at SS. A mutant that drops only the
reset term of the bank enable is caught by neither the testbench nor the
bank access check.
