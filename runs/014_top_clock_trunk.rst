.. ----------------------------------------------------------------------
.. 014_top_clock_trunk.rst  Top clock trunk built by hand
.. ----------------------------------------------------------------------

==================================
Run 014: top clock trunk by hand
==================================

1. Purpose
==========

Run 013 showed the stock tree at the top delivering the slice pins late and
unevenly after routing. This run built the clk_core trunk by hand
(``flow/kmb_top/trunk.tcl``) as a balanced binary tree from the clock pin to
one tap above each slice, and made the slice's credit input faster.

2. Changes and results
======================

Each variant was judged on the flow's own routed report at 740.7 ps.

============================================== ========== ========== ============== ==============
Variant                                        Credit     Credit     Slice pins     Top registers
                                               setup SS   hold FF    SS / FF        SS / FF
============================================== ========== ========== ============== ==============
Stock tree (run 013)                           -34.8 ps   -8.6 ps    333-367 / 228  618 / 413 ps
Trunk BUFx16f, taps feed slice and region      -14.2 ps   -13.2 ps   287-290 / 205  536 / 362 ps
Trunk BUFx24 100 um apart, SLVT credit cone,   -11.8 ps   -12.3 ps   326-331 / 234  580 / 392 ps
no hold budget on the credit input
Slices alone on the trunk, top tree behind a   -121 ps    --         415 / 256      756 / 485 ps
delay chain, RVT trunk
Third variant, leaves aimed +12 / -10 ps       -9.5 ps    -5.6 ps    328-331 / 231  582 / 394 ps
As above, BUFx8 credit repeaters, BUFx4 port   -7.1 ps    -7.0 ps    331-334 / 236  582 / 394 ps
buffer in the slice's credit cone
============================================== ========== ========== ============== ==============

The taps spread the slice pins by under 4 ps at both corners, against 26 ps
for the stock tree. The last variant is the flow, at commit 0cba309. The
fourth set the chain length on estimated wires, and routing then moved
both trees by over 100 ps, so it was dropped.

3. Cause of the remaining miss
==============================

The credit inputs still miss setup at SS and hold at FF by about 7 ps each,
with the pair outputs at +15.1 ps of setup at SS. The top's registers sit
near 580 ps at SS: the tree builder balances them against the slice views'
longest clock path and the lag on the slice pins then moves both, so the
derates on about 580 ps of insertion take about 58 ps of the window at SS
and 39 ps at FF. A top tree set by the measured slice insertion alone
would save about 14 ps at SS and 9 ps at FF, which the fourth variant
tried and lost at routing.

4. Not checked
==============

No sign-off run was made on these variants.
