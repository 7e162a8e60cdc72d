.. ----------------------------------------------------------------------
.. 018_credit_window.rst  Top clock changes for the south credit window
.. ----------------------------------------------------------------------

================================================
Run 018: top clock changes for the credit window
================================================

1. Purpose
==========

After run 017 the south credit inputs of the top missed setup at SS by
10.4 ps and hold at FF by 6.5 ps at sign-off. Because both miss together,
the window itself is short, and a shift of the slice clocks cannot close
it. Let W be the credit inputs' setup slack at SS plus their hold slack at
FF. It was -16.9 ps. This run sought the terms of W that the top's layout
can change. It is the fourth attempt on this miss, after runs 012 to 014.

2. Method
=========

Every variant was laid out from the placement of run 017 (the slice and the
top's placed database unchanged), through the top's clock and route stages,
and signed off with ``signoff run signoff/kmb_top.toml --only slack`` or
``--only timing`` in a folder of its own. The layout takes about 5 minutes
and the sign-off slack 2.

3. Variants and results
=======================

The variants are listed below, each with the sign-off's worst credit slack
and the flow's own routed report at 740.7 ps.

==== ================================================ =========== =========== =========== ===========
Var  Change                                           Sign-off    Sign-off    Flow        Flow
                                                      setup SS    hold FF     setup SS    hold FF
==== ================================================ =========== =========== =========== ===========
--   run 017 (BUFx24 trunk, RVT ICGx1 gates)          -10.4 ps    -6.5 ps     -2.4 ps     -4.2 ps
1    inverting trunk of SLVT INVx13                   not run     not run     -23.1 ps    -25.2 ps
2    as 1, trunk nets on M6 and M7 at double width    -32.2 ps    -26.6 ps    -26.2 ps    -24.3 ps
3    run 017 with SLVT ICGx2 clock gates              -11.4 ps    -3.3 ps     -5.4 ps     -5.0 ps
4    as 3, tree buffers BUFx12f alone                 not run     not run     -107.7 ps   -4.6 ps
5    as 3, SLVT credit repeaters, BUFx12f port stages -0.9 ps     -7.2 ps     +7.1 ps     -5.9 ps
6    as 5, trunk branches BUFx16f                     -1.2 ps     -2.4 ps     +4.3 ps     -4.5 ps
7    as 5, trunk branches BUFx12f                     +1.0 ps     -1.5 ps     +7.3 ps     -1.8 ps
8    as 7, port stages BUFx2 again                    -0.4 ps     -5.1 ps     +6.7 ps     -0.5 ps
9    as 7, scripts as committed (e533dc8)             +1.0 ps     -1.5 ps     +7.3 ps     -1.8 ps
10   as 9, leaves sized on sign-off's parasitics      +2.3 ps     +0.7 ps     +5.1 ps     -2.9 ps
     (bbc37a3)
==== ================================================ =========== =========== =========== ===========

Variant 9 gave the same DEF as variant 7 (sha256 f8821c6a...). Its timing
group passed every item but slack, which fails on one end:

.. code-block:: text

   FAIL  electrical  (variant 8 only) slew/func/SS: rebuffer295/A 0.3559 ns (at most 0.32)
   OPEN  slack       43 of 45 items passed
         fail hold/func/FF: -0.001517 ns, pair5_credit to u_slice_5/pair_credit;
         1 of 13483 endpoints miss
   PASS  clocks      16 of 16 items passed   (port skew 24.8 ps, clock slew 28.3 ps at TT)

W went from -16.9 ps to -0.5 ps. The mean clk_core arrival at the top's
registers fell from 592.0 to 546.0 ps at SS and from 402.5 to 369.7 ps at
FF, and the slice pins' early arrival at SS from 311.0 to 269.1 ps.

4. Causes
=========

W is paid by three things: the 5% derates on the reference register's and
the slice pin's clock paths, which part at the trunk's root and get no
common-path credit on a port delay; the difference in how much the top's
register clocks and the slice's registers slow from FF to SS; and the SS
delay of the data path less its FF delay. The changes that held act on
these as listed below.

* The RTL's clock gates are RVT ICGx1, which the top's repairs may not
  resize. They took 44.6 to 48.5 ps at SS against 19.2 to 24.0 ps at FF in
  run 017, about 2.2 times, where the other clock cells slow 1.4 to 1.8
  times. Most of the top's registers sit behind gates, so the top's mean
  slowed more than the slice registers from FF to SS. As SLVT ICGx2 they
  take 21.5 to 29.2 ps at SS and 11.5 to 16.0 ps at FF (variant 3).
* The Vt balance of the repeaters chose LVT for the credit repeaters in
  run 017 (31.6 ps at SS, 14.2 ps at FF) and RVT in variant 3 (41.1 and
  16.8 ps). SLVT takes 26.2 and 12.9 ps, which leaves 4 to 11 ps more of W
  (variant 5).
* A 100-um trunk stage of BUFx12f took 31 to 37 ps at SS against 38 to
  40 ps for the BUFx24, so the insertion and its derates fell (variants 6
  and 7).
* The port stages of BUFx12f add about 12 ps each at SS against 15 ps for
  the BUFx2. Variant 8 put the BUFx2 back and lost 1.4 ps of setup and
  3.6 ps of hold. The reports show no smaller FF-to-SS ratio for the
  BUFx12f stages (1.49 against 1.42 to 1.47), so the gain is measured but
  its cause is not shown.

The inverting trunk cut the insertion at SS by about 60 ps, but only by
about 20 ps at FF, and its wire-dominated stages made the two halves
differ by 21 ps at SS (east later) and 34 ps at FF (west later). One leaf
cell for each slice pin cannot follow a skew that changes sign between
corners. The router also wrote the double-width rule as tapered wire
throughout. The BUFx12f-only tree of variant 4 left 85 ps of skew between
the distributor's centre and west registers, and hold repair then broke
setup on that path.

5. Leaf sizing on sign-off's parasitics
=======================================

After variant 9, W was still short by 0.5 ps across the slices, but within
each slice it was wider (slice 5 kept more than 4.4 ps of setup while it
missed hold by 1.5 ps). The slice pins spread by about 4 ps at each corner,
and the leaf trims that place them read the router's own extraction, which
differs from sign-off by up to 3 ps a slice, as listed below for variant 7.

======= ============ ============ =============== ===============
Slice   Flow setup   Flow hold    Sign-off setup  Sign-off hold
======= ============ ============ =============== ===============
0       +11.0 ps     -0.7 ps      +1.0 ps         over +2.4 ps
1       +12.0 ps     -1.8 ps      +4.2 ps         +2.4 ps
3       +10.7 ps     -1.8 ps      +4.4 ps         +1.3 ps
5       +8.3 ps      -0.3 ps      over +4.4 ps    -1.5 ps
7       +14.3 ps     -1.5 ps      over +4.4 ps    +1.4 ps
======= ============ ============ =============== ===============

Setting the cut layers' via resistance in the router's extraction changed
none of its figures. The open extractor, given the kit's via resistances,
wrote the same SPEF as sign-off byte for byte apart from its header, and
the timer then read every slice's credit slack within 0.3 ps of sign-off.
Variant 10 adds a last step to the route stage that extracts the routed top
so, sizes each slice leaf for the best worst slack into and out of its
slice, and routes the changed leaves as edits. Seven of the eight leaves
changed, and the worst slack on those parasitics came out between 0.8 and
4.1 ps a slice. Sign-off then met every end.

6. Not checked
==============

These layouts had no DRC, LVS, power, IR, B0 round or B0 sign-off, and
variants 1 and 4 had no sign-off. The clean run 020 covers variant 10. How far a rebuild moves these figures was not measured beyond
variant 9 repeating variant 7.
