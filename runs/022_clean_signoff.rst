.. ----------------------------------------------------------------------
.. 022_clean_signoff.rst  Clean sign-off on views from sign-off's parasitics
.. ----------------------------------------------------------------------

===========================================================
Run 022: clean sign-off on views from sign-off's parasitics
===========================================================

1. Purpose
==========

Run 021 moved the views, the hand-off SPEF, the flat check and the top's
last route figures onto parasitics extracted as sign-off extracts them,
rebuilt the top on the new views and renewed the records of both tops.
This run rebuilt both levels and both revisions from a clean clone of
commit 0b1d1ae, with ``build/`` empty, by ``make signoff``, and signed
them off. The checks changed by later commits were then run again on the
same build, with the release runs of both A0 levels.

2. Sign-off verdicts (signoff 1.6d)
===================================

The clean make took 140 minutes, and its exit status was 0. The top's
routed DEF equals that of run 021's build, and the slice's that of run
020.

============== ================ ==================================================================
Configuration  Verdict          Failed or open
============== ================ ==================================================================
kmb_slice      SIGNOFF PASS     29 passed; none
kmb_top        SIGNOFF PASS     30 passed; none
kmb_slice_b0   SIGNOFF OPEN     28 passed; open: frozen, goals (the tool rows)
kmb_top_b0     SIGNOFF OPEN     30 passed; open: levels (behind the B0 slice's tool rows)
============== ================ ==================================================================

Excerpts of the reports::

    kmb_slice     setup_slack_ns=0.024353 hold_slack_ns=0.003591 power_mw=37.586 ir_drop_pct=0.357
    kmb_top       setup_slack_ns=0.002914 hold_slack_ns=0.002315 power_mw=313.39 ir_drop_pct=1.861
                  port_skew/func/SS/clk_core 0.01129 ns (at most 0.037035); 0 of 16 port registers over
                  PASS record 18 of 18 items
    kmb_slice_b0  error run: frozen.start is the final layout itself
    kmb_top_b0    setup_slack_ns=0.002914 hold_slack_ns=0.002315 touched_share=3.2e-05
                  levels: build/signoff/kmb_slice_b0/report.json says OPEN

The mutant check of the top caught 30 of 30 mutants drawn over all
modules and 19 of 20 in control logic. The survivor is mutant 101, the
tile buffer's bank enable stuck at 1, which the unit bench catches.

3. Own checks
=============

``make signoff`` ran the own checks of commit 0b1d1ae, with the results
listed below.

============================ ======== ==========================================================
Check                        Result   Figures
============================ ======== ==========================================================
scan shift, slice and top    PASS     routed netlists, 8 and 68 chains, no error
four-state run               PASS     five starts
bank access, unit level      PASS     18 macros
SLVT share                   PASS     slice 17.3% of 52,683; top 15.8% of 31,270
clock tree, slice            PASS     insertion 245.2 ps SS, 164.7 ps FF; bank lead 43.7-56.7 ps
clock tree, top              PASS     clk_core mean 540.9 ps SS, 367.0 ps FF; port registers
                                      within 11.3 ps (SS) and 5.4 ps (FF)
flat timing, 740.7 ps        PASS     func SS setup +3.6 ps, hold +17.4 ps; func FF hold +2.3 ps;
                                      shift SS and FF met
flat timing, 714.3 ps        PASS     SS setup +3.6 ps
latency                      PASS     worst site 6 cycles, worst credit 2 cycles
ECO checks                   PASS     slice 0 of 52,701 and top 1 of 31,278 touched; macros,
                                      slices and grid unchanged
ECO equivalence              PASS     both B0 netlists equivalent to the RTL
views                        PASS     A0 and B0 at both levels
routed reports               PASS     slice +15.3 / +17.2 ps; top +3.4 / +2.5 ps; 0 router
                                      markers
============================ ======== ==========================================================

4. Later commits on the same build
==================================

Commits ef9a284 to 207055a change the unit bench of the bank enables, the
checks' file names, the flat check's parasitic annotation test, the B0
rounds' reports and documents, and no layout. At commit 207055a, on run
022's build, the bank access bench passed on the RTL and failed on both
bad inputs (50 and 198 enables during reset), the B0 rounds ran again
and gave the same layouts (the top's round now reports setup +3.4 ps at
SS and hold +2.5 ps at FF on sign-off's parasitics), and the ECO checks,
the clock-tree checks and flat timing at both periods passed with the
figures of section 3.

``signoff run --release`` was then run at commit 207055a on run 022's
build, one configuration at a time:

============== ================ ==========================================
Configuration  Release verdict  Figures
============== ================ ==========================================
kmb_slice      SIGNOFF PASS     29 passed; setup +24.4 ps, hold +3.6 ps
kmb_top        SIGNOFF PASS     30 passed; setup +2.9 ps, hold +2.3 ps
============== ================ ==========================================

The B0 configurations were run with the release bars later, at commit
aa1c1bd on the same build (its later commits change reports and
documents only), one at a time. Under those bars nothing may be open,
so their open rows fail:

============== ================ ==========================================
Configuration  Release verdict  Figures
============== ================ ==========================================
kmb_slice_b0   SIGNOFF FAIL     28 passed; failed: frozen, goals (the tool
                                rows); setup +24.4 ps, hold +3.6 ps
kmb_top_b0     SIGNOFF FAIL     30 passed; failed: levels (behind the B0
                                slice); setup +2.9 ps, hold +2.3 ps,
                                touched share 3.2e-05
============== ================ ==========================================

CI (``.ci/run`` on a clean clone with an empty home folder) passed 19 of
19 steps on commit d7be76e in 27 minutes.

At commit c709172, ``make south-window`` on this build added the widths
that no move of a slice clock changes (714.3 ps, 22.3 ps of setup
uncertainty, on the route stage's parasitics extracted as sign-off
extracts them):

===== ========== ========== ============ ==========================
Slice Worst      Credit W   Output W     Best worst by a clock move
===== ========== ========== ============ ==========================
0     4.5 ps     12.2 ps    46.9 ps      6.1 ps
1     3.8 ps     8.3 ps     50.5 ps      4.2 ps
2     3.4 ps     7.6 ps     71.1 ps      3.8 ps
3     4.7 ps     12.1 ps    58.8 ps      6.1 ps
4     2.5 ps     9.2 ps     21.8 ps      4.0 ps
5     3.6 ps     8.7 ps     22.3 ps      4.0 ps
6     3.8 ps     10.7 ps    21.8 ps      4.0 ps
7     3.6 ps     11.3 ps    19.5 ps      3.8 ps
===== ========== ========== ============ ==========================

The credit window W (credit setup at SS plus credit hold at FF) is 7.6
to 12.2 ps wide, and the leaves place every slice within 1.6 ps of the
best worst slack that moving its clock alone could give. The south
margin is therefore bounded by W, which the clock derates, the corner
scaling and the credit path's own delay set (specification, 6.3), and
not by the leaf choice.

5. Not checked
==============

How far another placement would move the top's 2.3 ps of hold at the
credit inputs was not measured here; run 023 measured it.
