.. ----------------------------------------------------------------------
.. 016_port_clocks_signoff.rst  Port-register clocks, held nets, clean sign-off
.. ----------------------------------------------------------------------

=====================================================================
Run 016: port-register clocks, held-net repair and clean sign-off
=====================================================================

1. Purpose
==========

Run 015 failed the top's ``clocks`` and ``electrical`` checks at A0 and B0.
This run closes both at the top's route stage and signs both revisions off
again from a clean clone of commit ef8d38a, with ``build/`` empty, by
``make signoff SIGNOFF_ARGS=--record``. The make took 165
minutes, and its exit status was 2, since the top's runs are open and
the flat timing fails. The routed slice and top of the clean build have the same DEF and
GDS sums as the working build from which the partial sign-offs below were
made (top route.def bfd1fba7, slice route.def c6f495f8).

2. Causes and fixes
===================

The mean clock arrival that the port budgets and the port-skew check use
is that of the top's own registers, since sign-off leaves the slices out.
Most of those registers sit behind clock gates, whose branches start after
the gate and run deeper. The port registers (16 event outputs of
``clk_core``, 260 ingress inputs of ``clk_fe``) are ungated and hang on the
trunk taps, so they came 133 ps and 107 ps ahead of the mean at SS. Run 015
had put the cause at the slices' registers, which was wrong. After the tree,
``flow/kmb_top/port_clocks.tcl`` now puts SLVT buffer stages in front of
each leaf net of port registers until they reach the mean at SS (203
stages).

The scan_en and test_mode trees are held by case analysis in both modes.
The timer gives them no slew, so no repair that follows timing sees them,
and routing read them about a third above the estimates (flow 430 ps, sign-off
398 ps, limit 320 ps). The route stage now repairs the two trees on
extracted wires with the case analysis lifted, holds every other net
meanwhile and routes the changes (12 buffers, 13 resizes). A first version
that left the other nets free also sharpened 26 nets into the slices and
took the routed report at 714.3 ps from -2.8 to -11.6 ps, which a review of
the change found (design review, section 5). The trims of slice leaves and
pair repeaters now extract for timing, which a plain extraction did not
reach.

The partial sign-offs (``--only clocks,electrical,slack``) of the
working layouts gave the figures below.

=========================== ============================= ==============================
Item                        Before (same-day build of     After (commit ef8d38a)
                            commit 5eb4742)
=========================== ============================= ==============================
Port skew, clk_core, SS     132.3 ps (limit 37.0)         within 22.4 ps at every corner
Port skew, clk_fe, SS       113.4 ps (limit 50)           as above
Slew at SS                  71 pins over, to 398 ps       none over
Setup, SS                   -11.7 ps, 8 credit inputs     -10.4 ps, 8 credit inputs
Hold, FF                    -9.7 ps, 8 credit inputs      -6.5 ps, 8 credit inputs
=========================== ============================= ==============================

3. Sign-off verdicts (signoff 1.6d)
===================================

============== ================ ==================================================================
Configuration  Verdict          Failed or open
============== ================ ==================================================================
kmb_slice      SIGNOFF PASS     28 passed; none
kmb_top        SIGNOFF OPEN     28 passed; open: slack (the 8 south credit inputs)
kmb_slice_b0   SIGNOFF OPEN     27 passed; open: frozen, goals (tool rows: an unchanged layout is
                                refused, so the touched share has no figure)
kmb_top_b0     SIGNOFF OPEN     28 passed; open: slack (the same inputs), levels (behind the B0
                                slice's tool rows)
============== ================ ==================================================================

Excerpts of the reports::

    kmb_slice     setup_slack_ns=0.024353 hold_slack_ns=0.003591 power_mw=37.586 period_ns=0.7407
    kmb_top       OPEN slack setup/func/SS: -0.010384 ns, pair0_credit to u_slice_0/pair_credit; 8 ends
                  OPEN slack hold/func/FF: -0.0065 ns, pair5_credit to u_slice_5/pair_credit; 8 ends
                  port_skew_ns=0.022362 clock_slew_ps=24.483 power_mw=312.76 ir_drop_pct=1.554
                  PASS clocks, electrical, drc, lvs, ir, power, mutants, coverage, equiv, rtl, levels
    kmb_slice_b0  setup_slack_ns=0.024353 at period_ns=0.7143;
                  frozen: "frozen.start is the final layout itself"
    kmb_top_b0    frozen PASS, touched_share 0.00024 (8 cells resized); clocks, electrical
                  and slack as at A0; power_mw=317.64 ir_drop_pct=1.578

4. Own checks
=============

============================ ======== ==========================================================
Check                        Result   Figures
============================ ======== ==========================================================
scan shift, slice and top    PASS     8 and 68 chains, no error
four-state run               PASS     five starts
SLVT share                   PASS     slice 17.3% of 52,683; top 14.5% of 32,943
clock tree, slice            PASS     insertion 243.6 ps SS, 162.2 ps FF; bank lead 44.6-56.3 ps
clock tree, top              PASS     port registers within 13.5 ps (SS) and 8.0 ps (FF) of
                                      the mean, clk_fe 13.6 and 5.0 ps
flat timing, 740.7 ps        FAIL     SS setup -3.9 ps (275 ends, pair outputs); FF hold
                                      -7.3 ps on 8 credit inputs
flat timing, 714.3 ps        FAIL     SS setup -12.0 ps on 165 ends
latency at the top's pins    PASS     5 of 5 runs; worst site 6 cycles, worst credit 2
B0 ECO check                 PASS     slice 0 of 52,701 touched; top 8 of 32,951; grid and
                                      placement unchanged
B0 equivalence               PASS     both levels, exit 0
hand-off views               built    build/views/a0 and build/views/b0
routed slack and DRC         open     slice +15.3 ps setup, +17.2 ps hold, 0 markers; top
against the pending list              -2.4 and -4.2 ps (listed), 0 markers
============================ ======== ==========================================================

The flat check counts the port budgets from the mean arrival of all
registers, the slices' included (568.4 ps at SS), where sign-off counts
from the top's own registers (592.0 ps). The pair outputs lose the
difference of 24 ps in the flat check, while sign-off passes them. The trims
of run 016 moved the slice registers ahead of the top's, which widened that
difference. The 165 ends that miss at 714.3 ps were not traced in this
run.

The make stopped the own checks' last step (``scripts/check_flow.py``),
because the flat timing had failed and the step's routed reports were no
prerequisite of it. The step was run by hand on the same build afterwards,
with the figures above, and the Makefile now builds those reports first.
The top's synthesis ran a second time in the own checks, since its input
sums include the slice's view once that exists, and gave the same netlist,
so no later stage ran again.

The mutant run at both levels passes its bar, but mutant 101 survives: the
enable of a tile-buffer bank stuck at 1 (``rtl/kmb_tile_buffer.v``, line
73), which only makes the bank read more often. The testbench needs a check
that catches it, such as a bound on the banks' access rate in the sustained
workload. None was written in this run.

5. Release runs
===============

``signoff run --release`` was run on the same build after the record,
one configuration at a time, with the results listed below.

============== ================ ==================================================================
Configuration  Verdict          Note
============== ================ ==================================================================
kmb_slice      SIGNOFF PASS     29 passed, the record check among them
kmb_top        SIGNOFF FAIL     29 passed, the record check among them; failed: slack, since the
                                release bar counts the credit inputs' pending row as a failure
kmb_slice_b0   not run          no session time left; open on its tool rows
kmb_top_b0     not run          no session time left; open on the credit inputs and its levels
                                check
============== ================ ==================================================================

6. Not run
==========

No better test for mutant 101 was written, and the 165 ends of the flat
timing at 714.3 ps were not traced.
