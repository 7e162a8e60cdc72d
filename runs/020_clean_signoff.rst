.. ----------------------------------------------------------------------
.. 020_clean_signoff.rst  Clean sign-off with the new top clock
.. ----------------------------------------------------------------------

==============================================
Run 020: clean sign-off with the new top clock
==============================================

1. Purpose
==========

Run 018 changed the top's clock cells and repeaters and added the sizing
of the slice clock leaves on sign-off's parasitics, which met the south
credit inputs at sign-off on run 017's placement. This run rebuilt both
levels and both revisions from a clean clone of commit 9728f93, with
``build/`` empty, by ``make signoff``, and signed them off. Run 019, a
clean build of the commit before the leaf sizing (fe2f689), was stopped
during the slice's sign-off to start this one, and decided nothing.

2. Sign-off verdicts (signoff 1.6d)
===================================

The clean make took 154 minutes, and its exit status was 2. The top's
routed DEF equals that of run 018's last variant (sha256 ceb47e67...).

============== ================ ==================================================================
Configuration  Verdict          Failed or open
============== ================ ==================================================================
kmb_slice      SIGNOFF PASS     29 passed; none
kmb_top        SIGNOFF FAIL     29 passed; failed: record (cell area against the old layout's)
kmb_slice_b0   SIGNOFF OPEN     28 passed; open: frozen, goals (the tool rows)
kmb_top_b0     SIGNOFF FAIL     29 passed; failed: record (cell area, touched share); open:
                                levels (behind the B0 slice's tool rows)
============== ================ ==================================================================

Excerpts of the reports::

    kmb_slice     setup_slack_ns=0.024353 hold_slack_ns=0.003591 power_mw=37.586 period_ns=0.7407
    kmb_top       PASS slack 45 of 45 items; setup_slack_ns=0.002301 hold_slack_ns=0.000674
                  fail cell_area_um2: 4568, recorded as 4793.4 (within 95.9)
                  power_mw=313.28 ir_drop_pct=1.72 port_skew_ns=0.0248 aspect_ratio=6.0772
    kmb_slice_b0  error run: frozen.start is the final layout itself
    kmb_top_b0    setup_slack_ns=0.002364 hold_slack_ns=0.000473 touched_share=0.00016132
                  fail cell_area_um2: 4568.1, recorded as 4793.4 (within 95.9)
                  fail touched_share: 0.00016132, recorded as 0.00024284 (within 4.86e-06)

The record check compares a run's main figures with ``runs/signoff.csv``,
which still held the figures of runs 016 and 017. Those records should
have been renewed with ``SIGNOFF_ARGS=--record`` in this run, as run 017
did. They were renewed afterwards from this run's layout with ``signoff
run --record --only`` of the checks that make them (placement, slack and
routing at A0, and placement, frozen, slack and routing at B0). The power
figure of A0 was left as recorded (312.755 mW, within 2% of this run's
313.28 mW), since a power check run alone counted each slice at the B0
slice's 38.14 mW. No whole sign-off has run against the renewed records.

3. Own checks
=============

The own checks gave the results listed below. The flat timing failed, so
make skipped ``check_flow.py``, which was then run by hand on this build.

============================ ======== ==========================================================
Check                        Result   Figures
============================ ======== ==========================================================
scan shift, slice and top    PASS     routed netlists, 8 and 68 chains, no error
four-state run               PASS     five starts
bank access, unit level      PASS     18 macros
SLVT share                   PASS     slice 17.3% of 52,683; top 15.8% of 30,994
clock tree, slice            PASS     insertion 243.6 ps SS, 162.2 ps FF; bank lead 44.6-56.3 ps
clock tree, top              PASS     clk_core mean 534.1 ps SS, 357.7 ps FF; port registers
                                      within 13.0 ps (SS) and 7.7 ps (FF)
flat timing, 740.7 ps        FAIL     SS met (setup +8.0 ps, hold +17.4 ps); FF hold -6.7 ps on
                                      the 8 credit inputs
flat timing, 714.3 ps        PASS     SS setup +7.9 ps
latency                      PASS     worst site 6 cycles, worst credit 2 cycles
ECO checks                   PASS     slice 0 of 52,701 and top 4 of 31,002 touched; macros,
                                      slices and grid unchanged
ECO equivalence              PASS     both B0 netlists equivalent to the RTL
views                        PASS     A0 and B0 at both levels
routed reports               PASS     slice +15.3 / +17.2 ps; top setup +5.1 ps, hold -2.9 ps
                                      (listed), 0 router markers
============================ ======== ==========================================================

The flat check and the router's routed report read the top on the
router's own extraction, which differs from sign-off's by more than 1% on
33,140 of its 33,909 nets (``tools/README.rst``). On sign-off's
parasitics the credit inputs meet hold at FF by 0.7 ps. CI passed 19 of
19 steps on commit 9728f93 in 24 minutes.

4. Not checked
==============

No release run (``--release``) was made of this build, and no whole
sign-off has yet run against the renewed records. How far another
placement would move the 0.7 ps of hold was not measured.
