.. ----------------------------------------------------------------------
.. 025_new_machine.rst  Clean rebuild on a new machine, A0 releases
.. ----------------------------------------------------------------------

=====================================================================
Run 025: clean rebuild on a new machine, A0 releases, flow at 22.3 ps
=====================================================================

1. Purpose
==========

The build machine was replaced between sessions: ``build/`` and every
earlier result were gone. This run rebuilt commit 3ab0d15 from a clean
clone with ``build/`` empty (``make signoff``), to show that the
committed files alone give run 024's layouts and verdicts, and ran the
two A0 configurations as release runs (``--release``) in the same pass.
The B0 configurations ran as usual, which tried their tool rows again, as
the machine's notes asked. The command line was::

    make signoff 'signoff_run=signoff run signoff/$(1).toml -j 8 \
        --out build/signoff/$(1) $(if $(findstring _b0,$(1)),,--release)'

The machine's notes on the sign-off command were corrected to say that a
partition's timing view must be written for each corner in a session of
its own, since with several corners loaded the fast view gets the slow
delays. Both views scripts already do so (``flow/kmb_slice/views.tcl``,
``flow/kmb_top/views.tcl``, one layout-tool session for each of SS, TT and
FF, from constraints without driving cells).

Beside it, build 025a took up finding L1 again, on the wide trunk of run
024: the flow at sign-off's 22.3 ps of setup uncertainty instead of
21.4 ps, at both levels; builds 025b and 025c tested the cause that
025a showed.

2. Clean rebuild and release runs
=================================

The clean run took 195 minutes. The slice's routed DEF has the
sha256 that run 016 recorded for it (c6f495f8...). Run 024's top DEF
was not kept, so the top is compared by its figures: every figure that
run 024's record gives came out the same, to the last digit printed. The
61 figures of ``runs/signoff.csv`` agree to the six digits that it keeps,
but for two that run 024 did not renew, the A0 and B0 tops' power
(312.755 and 317.641 mW recorded, 313.10 and 317.98 mW in runs 024 and
025) and synthesized cells (11,248 recorded, 11,247), which the record
check allows within its 2%. A renewal of those two after the clean run
(``--record --only size,power`` on its build) was discarded: run after
the B0 slice's sign-off, the A0 top's power check counted each slice at
the B0 slice's 38.14 mW, not the A0 slice's 37.59 mW, and read
317.57 mW. In ``make signoff`` the A0 top runs before the B0 slice and
reads 313.10 mW. The recorded values stay. The verdicts of signoff 1.6d are listed below.

============== ================ ==================================================================
Configuration  Verdict          Failed or open
============== ================ ==================================================================
kmb_slice      SIGNOFF PASS     release run; 29 passed; none
kmb_top        SIGNOFF PASS     release run; 30 passed; none
kmb_slice_b0   SIGNOFF OPEN     28 passed; open: frozen, goals (the tool rows)
kmb_top_b0     SIGNOFF OPEN     30 passed; open: levels (behind the B0 slice)
============== ================ ==================================================================

Excerpts of the reports::

    kmb_slice     release true; setup_slack_ns=0.024353 hold_slack_ns=0.003591 power_mw=37.586
                  ir_drop_pct=0.357; PASS record 16 of 16 items passed
    kmb_top       release true; setup_slack_ns=0.007547 hold_slack_ns=0.006468 power_mw=313.10
                  ir_drop_pct=1.776; PASS record 18 of 18 items passed
    kmb_slice_b0  OPEN frozen: error run: frozen.start is the final layout itself
                  OPEN goals: error touched_share: this run measured no figure cells_added
    kmb_top_b0    setup_slack_ns=0.007317 hold_slack_ns=0.006625 power_mw=317.98 ir_drop_pct=1.800
                  touched_share 0.0021917 (5 added, 50 resized, 12 moved); PASS record
                  OPEN levels: build/signoff/kmb_slice_b0/report.json says OPEN

The tool rows were tried again by this run and refused as before: the
B0 round changes nothing in the slice, so its layout equals the A0
start, and the command does not compare a layout with itself. They stay
in ``signoff/pending``, with ``make eco-check`` standing in.

The own checks of ``make signoff`` passed, with the figures of run 024
(``runs/024_wide_trunk.rst``, section 4) in every line: scan shift
through 8 and 68 chains with no error, the four-state run from five
starts, the bank access check, SLVT 17.3% and 16.6%, the clock trees
(slice bank lead 43.7 to 56.7 ps; top mean 512.7 ps at SS and 354.0 ps
at FF, port registers within 9.0 and 4.6 ps), flat timing at 740.7 ps
(setup +4.3 ps at SS, hold +3.6 ps at FF) and at 714.3 ps (setup
+4.5 ps), latency (5 of 5 runs), the ECO checks (slice 0 of 52,701 and
top 55 of 30,573 instances touched), equivalence of both B0 netlists,
the views of A0 and B0, and the routed reports (slice +15.3 / +17.2 ps,
top +4.2 / +4.3 ps, no router marker). ``make south-window`` gives run
024's table (specification, 6.3).

3. Builds 025a to 025c: the flow at 22.3 ps on the wide trunk
=============================================================

A second clone of commit 3ab0d15, with ``build/`` empty, was built with
``make route-top south-window views-slice FLOW_UNCERTAINTY_PS=22.3
TOP_UNCERTAINTY_PS=22.3`` (four threads a tool), and judged by the
sign-off command's slack and clock checks (``signoff run
signoff/kmb_top.toml --only slack,clocks``, signoff 1.6d, A0 at
740.7 ps). Run 023 had tried the same on run 022's trunk (its build
023a).

================================== ======================== ========================
Figure                             Run 025 (flow at 21.4)   025a (flow at 22.3)
================================== ======================== ========================
Slice, synthesized cells           43,444                   40,424
Top, route stage setup / hold      +4.2 / +4.3 ps           +1.1 / +6.1 ps
Sign-off slack, setup / hold       +7.5 / +6.5 ps           +1.1 / +9.7 ps
South window, worst per slice      4.2 to 9.1 ps            1.1 to 6.2 ps
Credit window W                    14.1 to 19.7 ps          18.7 to 22.1 ps
Pair-output window, slices 0-3     38.3 to 58.9 ps          7.7 to 11.9 ps
Slice clock pins, late at SS       271 to 276 ps            278 to 283 ps
================================== ======================== ========================

025a passes the slack and clock checks, but with 1.1 ps of setup where
run 025 keeps 7.5 ps. The worst setup is again on the south ports, as in
023a: on slices 0 to 3 the pair outputs lost most of their window. The
cause was traced at 714.3 ps and 22.3 ps, on parasitics extracted as
sign-off extracts them, with the two reports that commit them as
``make south-paths-slice`` (the slice's pair outputs against their
share) and ``make south-paths`` (the south paths of slice 1 at the
top), in ``scripts/south_paths_slice.tcl`` and
``scripts/south_paths.tcl``. The top's figures of the builds below come
from ``make south-paths`` and ``make south-window``. The slice synthesized at 22.3 ps is a different netlist,
and its slowest pair output (``pair_kernel[22]``, from
``u_compactor.head[30]`` through three hold buffers) arrives at 430.3 ps,
2.7 ps after its budget; in run 025's slice the slowest
(``pair_in_row[70]``, two hold buffers) arrives at 402.6 ps, 10.7 ps
inside it. Of the 27.7 ps, 14 ps are the slice's mean clock insertion,
which the budget follows, and 13 ps are lost slack. At the top, slice
1's arc from clock pin to ``pair_in_row`` reads 416.8 ps against
382.3 ps, and the top's pair-output setup at SS falls from +25.9 to
+1.6 ps. The credit window moved the other way: the register to which
the credit input's port delay refers was clocked 15 ps later at SS and
the slice pin 5 ps later, and the window widened to 18.7 to 22.1 ps.

The top's south margin thus follows the slice's pair-output timing:
run 024's slice leaves its pair outputs 10.7 ps inside their 175-ps
share, and the top's window was closed with that slack, which neither
level's sign-off asks the slice to keep. The flow stays at 21.4 ps, and
finding L1 stays open: on both trunks the flow at 22.3 ps gave a new
slice and a new placement that moved the south window by far more than
the 0.9 ps at stake, and left less margin at sign-off.

Builds 025b and 025c tested that cause. Each is 025a with one more
change to the slice's flow constraints (``constraints/kmb_slice_func.sdc``;
sign-off's budgets unchanged), so that synthesis and repair leave slack
for the top: 025b holds the pair outputs 10 ps inside their share
(``set_output_delay -max`` raised by 10 ps), and 025c holds the credit
input 10 ps inside its share as well (``set_input_delay -max`` on
``pair_credit`` raised by 10 ps). The slice view's credit arcs below are
as the top reads them on slice 1, at SS for setup and FF for hold.

================================== ============== ============== ============== ==============
Figure                             Run 025        025a           025b           025c
================================== ============== ============== ============== ==============
Slice, synthesized cells           43,444         40,424         40,705         42,859
Slice mean insertion, SS / FF      236.1 / 160.5  247.4 / 163.1  230.8 / 159.8  271.5 / 181.4
View setup at pair_credit, SS      -120.2 ps      -122.6 ps      -102.8 ps      -142.0 ps
View hold at pair_credit, FF       133.3 ps       131.0 ps       127.2 ps       149.7 ps
Credit reference clock, SS / FF    547 / 331 ps   562 / 342 ps   546 / 329 ps   596 / 359 ps
Credit window W                    14.1-19.7 ps   18.7-22.1 ps   8.4-9.3 ps     5.5-6.8 ps
Pair-output window, slices 0-3     38.3-58.9 ps   7.7-11.9 ps    39.9-55.6 ps   38.8-57.7 ps
South window, worst per slice      4.2 to 9.1 ps  1.1 to 6.2 ps  -1.6 to 3.6 ps -8.8 to -5.0
                                                                                ps
Sign-off slack, setup / hold       +7.5 / +6.5    +1.1 / +9.7    -1.8 / +6.4    -8.9 / +8.9
                                   ps             ps             ps (3 ends)    ps (8 ends)
================================== ============== ============== ============== ==============

In 025b the pair outputs got their window back, but the slice's credit
cone came out slower (view setup -102.8 ps against -120.2 ps), and the
top missed credit setup by 1.8 ps. In 025c the slice met both stricter
budgets, its credit setup by 22 ps more than run 025's, but its clock
tree came out 35 ps deeper at SS (mean insertion 271.5 ps). The top
balances its port registers against the slice registers, so it clocked
them about 49 ps later at SS and 28 ps later at FF, and the derates and
corner scaling of that longer insertion took W to 5.5 to 6.8 ps: the
credit inputs missed setup on all eight slices, by up to 8.9 ps.

The four slices of this run, all of the same RTL, differ by 13 ps in
where their slowest pair output ends against its share (run 025 against
025a), by 17.5 ps in the credit setup of their view (run 025 against
025b) and by 35 ps in their mean insertion at SS (run 025 against 025c),
and the top's south margin moves with each. A stricter flow budget on
one port group moved the loss elsewhere in both tries. This is recorded
as a weakness. A change of the split between the levels, or a bound on
the slice's insertion, would be an architecture change with its own
review, and was not made in this run.

4. Continuous integration
=========================

CI (``.ci/run`` on another clean clone of commit 3ab0d15, with an empty
home folder) passed 20 of 20 steps in 29 minutes, beside the B0 part of
the clean run. Its routed DEFs of both levels equal the clean run's byte
for byte (slice sha256 c6f495f8..., top d9b55f6a...). CI passed 20 of
20 steps again on commit 5d968ef (tag v1.2, which adds the records and
two reports) in 26 minutes, with the same routed DEFs.

5. Not checked
==============

Builds 025a to 025c were judged by the slack and clock checks alone,
without a whole sign-off, and their slices were not signed off on their
own. Their layouts are not kept. 025c's slice tree came out of the tree
builder one level deeper on the new placement (615 buffers, path depth 7
to 11, latency 253 to 317 ps, against 545, 6 to 10 and 210 to 277 ps in
run 025); why the builder chose it there was not traced. The dependence of the top's south margin on the slice's
port timing and insertion is recorded as a weakness in the README.

6. Later reading
================

The pair-output figures of this record (the pair-output windows and the
top's pair-output setup of 025a) are the layout tool's reading. Its timer
takes the reference register of an output delay as a capture, and
sign-off's timer reads the same paths 40 to 64 ps more leniently
(specification 6.3). In sign-off's slack check of build 025a the worst
setup, +1.1 ps, is on ``pair0_credit``, and the pair outputs keep
+60.9 ps of setup at SS and +50.8 ps of hold at FF. The worst setup of
025b and 025c is on ``pair1_credit`` and ``pair7_credit``. The loss in
025a thus reached sign-off through the credit inputs, where the route
stage's leaf trims had placed the slice clocks for the tighter reading of
the pair outputs (design review, T14).
