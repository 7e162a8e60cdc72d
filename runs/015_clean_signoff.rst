.. ----------------------------------------------------------------------
.. 015_clean_signoff.rst  Clean build and sign-off of A0 and B0
.. ----------------------------------------------------------------------

===============================================
Run 015: clean build and sign-off of A0 and B0
===============================================

1. Purpose
==========

``make signoff SIGNOFF_ARGS=--record`` from a clean clone of commit
6d8bc63, with ``build/`` empty: both levels synthesized, laid out and
streamed to GDS, the B0 rounds applied to copies of the routed A0
databases, the sign-off command run on kmb_slice, kmb_top, kmb_slice_b0
and kmb_top_b0 in that order, then the project's own checks. The make
took 144 minutes; the exit status was 2, since the top's runs failed.
The rows that the four runs wrote are in ``runs/signoff.csv``.

2. Sign-off verdicts (signoff 1.6d)
===================================

============== ================ ==================================================================
Configuration  Verdict          Failed or open
============== ================ ==================================================================
kmb_slice      SIGNOFF PASS     28 passed; none
kmb_top        SIGNOFF FAIL     failed: clocks, electrical; open: slack
kmb_slice_b0   SIGNOFF OPEN     open: frozen, goals (tool rows: an unchanged layout is refused)
kmb_top_b0     SIGNOFF FAIL     failed: clocks, electrical; open: slack, levels
============== ================ ==================================================================

Excerpts of the reports::

    kmb_slice     setup_slack_ns=0.024353 hold_slack_ns=0.003591 power_mw=37.59 period_ns=0.7407
    kmb_top       FAIL clocks port_skew/func/SS/clk_core: 0.13335 ns (at most 0.037035),
                  u_events.evt_tile_done[7]$_SDFF_PP0_/CLK at 0.4534, mean 0.5867; 16 of 16 port registers over
                  FAIL clocks port_skew/func/SS/clk_fe: 0.10712 ns (at most 0.05),
                  u_ingress.input_data[138]$_DFF_P_/CLK at 0.06057, mean 0.1677; 260 of 260 port registers over
                  FAIL electrical slew/func/SS: 38 pins over; worst rebuffer4162/A 0.3588 ns (at most 0.32)
                  OPEN slack setup/func/SS: -0.011799 ns, pair7_credit to u_slice_7/pair_credit; 8 ends
                  OPEN slack hold/func/FF: -0.008295 ns, pair4_credit to u_slice_4/pair_credit; 8 ends
                  PASS drc, lvs, ir, power (311.2 mW), mutants, coverage, equiv, rtl, levels, goals
    kmb_slice_b0  setup_slack_ns=0.024353 at period_ns=0.7143; frozen refused: the start is the final layout
    kmb_top_b0    frozen PASS, touched_share 3.0e-05; clocks, electrical and slack as at A0

The slice's worst setup end is a port path with a fixed budget in ps,
so its slack is the same at 740.7 and 714.3 ps, and the B0 slice round
changed no cell. The top's B0 round resized one cell.

3. Own checks
=============

============================ ======== ==========================================================
Check                        Result   Figures
============================ ======== ==========================================================
scan shift, slice and top    PASS     8 and 68 chains, no error
four-state run               PASS     five starts
SLVT share                   PASS     slice 17.3% of 52,683; top 7.7% of 33,225
clock tree, slice            PASS     insertion 243.6 ps SS, 162.2 ps FF; bank lead 44.6-56.3 ps
clock tree, top              FAIL     port registers 130.6 ps (SS) and 81.1 ps (FF) from the mean
flat timing, 740.7 ps        FAIL     SS setup +1.2 ps; FF hold -10.5 ps on 8 credit inputs
flat timing, 714.3 ps        FAIL     SS setup -1.7 ps on 3 ends
latency at the top's pins    PASS     5 of 5 runs; worst site 6 cycles, worst credit 2
B0 ECO check                 PASS     slice 0 of 52,701 touched; top 1 of 33,233; grid and
                                      placement unchanged
B0 equivalence               PASS     both levels, exit 0
hand-off views               built    build/views/a0 and build/views/b0
============================ ======== ==========================================================

4. Causes and next steps
========================

* Top clocks: the hand-built trunk of run 014 feeds the top's own
  registers from the taps. The 16 event-output registers of clk_core sit
  133 ps ahead of the mean, which the slices' registers set, and the 260
  ingress input registers of clk_fe 107 ps ahead of theirs. Their leaf
  nets need delay towards the mean (insert_buffer -load_pins after the
  tree), judged with ``signoff run --only clocks`` on a new layout.
* Top electrical: routed timing repair adds BUFx2 rebuffers on the held
  scan_en net after the held-net repair has run. The held-net repair has
  to run again after the last timing repair.
* South credit inputs: as in runs 012 to 014.
* ``make signoff`` built the slice's TT view after the top's synthesis, so
  the own checks rebuilt the top (synthesis to route) before they ran. The
  top's own-check figures above come from that rebuild, at the same
  commit and thread count; the sign-off runs read the first build.

5. Not run
==========

No ``signoff run --release`` was made: the top's failures would fail it,
and no time was left. The routed pictures in doc/images were not redrawn
from this run.
