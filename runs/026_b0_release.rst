.. ----------------------------------------------------------------------
.. 026_b0_release.rst  B0 signed off, all four configurations as releases
.. ----------------------------------------------------------------------

=====================================================================
Run 026: clean rebuild, A0 and B0 signed off by release runs
=====================================================================

1. Purpose
==========

Until run 025 the B0 slice was OPEN on two 'tool:' rows: its
configuration compared the B0 layout with its A0 start in a ``[frozen]``
table, and the sign-off command refused to compare a layout with itself.
That refusal is correct (design review B1). The B0 slice is the A0
slice's routed layout, judged at 714.3 ps, so its configuration lost the
``[frozen]`` table and the touched-share goal and kept its period goal,
and ``make eco-check`` now shows that its routed DEF and GDS equal A0's
byte for byte. The rows of the B0 slice, the B0 top's levels row behind
them and the project row of B0's setup uncertainty (B2) were dropped
from ``signoff/pending``, and the lock was copied again. ``make signoff``
now runs all four configurations as release runs.

This run rebuilt commit 7420735 from a clean clone with ``build/``
empty (``make signoff``) on the machine of run 025.

2. Course of the run
====================

The layouts of both levels and both revisions took 19 minutes. The first
pass of sign-off was started with ``--release --record``, which the
command refuses ("CI and releases compare figures with the record; write
it in a run of its own"), so all four runs ended at once in SIGNOFF
ERROR. The Makefile's comment was corrected (commit 7420735, comments
only), and ``make signoff`` was run again on the same build. It redid no
layout stage and ran the four release runs and the own checks in 168
minutes, the top's DRC check taking 55 minutes at each revision.

3. Results
==========

The verdicts of signoff 1.6d are listed below.

============== ================ ==============================================================
Configuration  Verdict          Checks
============== ================ ==============================================================
kmb_slice      SIGNOFF PASS     release run; 29 passed; N/A: frozen, antenna, rebuilt,
                                levels, faults
kmb_top        SIGNOFF PASS     release run; 30 passed; N/A: frozen, antenna, rebuilt, faults
kmb_slice_b0   SIGNOFF PASS     release run; 29 passed; N/A: frozen, antenna, rebuilt,
                                levels, faults
kmb_top_b0     SIGNOFF PASS     release run; 31 passed; N/A: antenna, rebuilt, faults
============== ================ ==============================================================

Excerpts of the reports::

    kmb_slice     setup_slack_ns=0.024353 hold_slack_ns=0.003591 power_mw=37.586 ir_drop_pct=0.357
                  PASS record 16 of 16 items passed
    kmb_top       setup_slack_ns=0.007547 hold_slack_ns=0.006468 power_mw=313.10 ir_drop_pct=1.776
                  PASS drc 3 of 3 items passed, 3316 s; PASS record 18 of 18 items passed
    kmb_slice_b0  period_ns=0.7143 setup_slack_ns=0.024353 hold_slack_ns=0.003591
                  power_mw=38.144 ir_drop_pct=0.371; PASS goals 2 of 2; PASS record 16 of 16
    kmb_top_b0    setup_slack_ns=0.007317 hold_slack_ns=0.006625 power_mw=317.98 ir_drop_pct=1.800
                  touched_share=0.0021917; PASS frozen 6 of 6; PASS levels 1 of 1;
                  PASS record 19 of 19 items passed

The routed DEF and GDS of all four layouts have the sha256 of run 025's
(slice DEF c6f495f8..., top DEF d9b55f6a..., B0 top DEF e45823e1...), and
``runs/release_layouts.sha256`` now holds them (``make release-sums
RELEASE_RUN=026``), which CI checks with ``make release-layouts``. Every
own check passed with run 025's figures:

================================ ==================================================
Check                            Result
================================ ==================================================
Scan shift                       8 chains (slice) and 68 chains (top), no error
Four-state run                   no top output unknown, four-state and four random starts
Bank access                      pass
SLVT share                       slice 17.3%, top 16.6% (B0 top 16.7%)
Slice clock tree, SS             insertion 245.2 ps mean, bank lead 43.7 to 56.7 ps
Top clock tree, SS and FF        mean 512.7 and 354.0 ps, port registers within
                                 9.0 and 4.6 ps
Flat timing, 740.7 ps            setup +4.3 ps at SS, hold +3.6 ps at FF
Flat timing, 714.3 ps            setup +4.5 ps at SS
Latency                          5 of 5 runs, 0 assertion failures
ECO checks                       slice 0 of 52,701 touched, DEF and GDS equal to
                                 A0's; top 55 of 30,573 (0.18%)
Equivalence of the B0 netlists   both levels equivalent
Routed reports                   slice +15.3 / +17.2 ps, top +4.2 / +4.3 ps, no
                                 router marker
================================ ==================================================

4. Records
==========

The B0 figures were written to ``runs/signoff.csv`` by runs of their own
on this build (``signoff run signoff/kmb_slice_b0.toml --record --only
bench,size,placement,routing,power,slack,constrained,exceptions,goals``,
and the same with ``frozen`` for kmb_top_b0). Only two B0 figures moved:
the B0 top's power (317.641 to 317.984 mW) and its synthesized cells
(11,248 to 11,247), which run 024 had not renewed. The A0 records were not
renewed, since every A0 figure lies within its bar of them.

5. Not checked
==============

Antennas are not judged at any level (the kit's LEFs carry no antenna
rules, finding L7). The CI run on commit d504ead (23 of 23 steps passed)
took 37 minutes with this sign-off running beside it.
