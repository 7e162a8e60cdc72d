.. ----------------------------------------------------------------------
.. 028_d8_slice_route.rst  Depth-8 slice through routing, views and GDS
.. ----------------------------------------------------------------------

=================================================
Run 028: depth-8 slice to routing, views and GDS
=================================================

1. Purpose
==========

The depth-8 slice of run 027 (facing bank pairs, 229.392 x 274.32 um)
was taken through the clock tree, routing, its views at SS, TT and FF
(each in a session of its own) and the GDS, with ``make gds-slice-d8
views-slice-d8`` at commit 8e40451, at 740.7 ps with 22.3 ps of setup
uncertainty. The sign-off command was not run on it.

2. Results
==========

The figures of each stage are listed below. Setup is at SS, hold at FF,
from the layout tool's timer. The routed row reads parasitics extracted
as sign-off extracts them.

=============== ============== ============== ============== ==========
Stage           Setup, SS      Hold, SS       Hold, FF       DRC
=============== ============== ============== ============== ==========
place (ideal)   +35.5 ps       +12.9 ps       --             --
clock           -1.8 ps        +19.9 ps       +9.5 ps        --
route           +0.2 ps        +15.4 ps       -6.7 ps        0
=============== ============== ============== ============== ==========

The hold miss at FF is on 39 pair outputs (TNS -65.9 ps). Those ports'
delays count from a reference register, which the layout tool's timer
takes as a capture (specification 6.3, design review T13). OpenROAD's
timer, which sign-off uses, reads the same routed layout and parasitics
at +7.1 ps of hold at FF and +4.9 ps of setup at SS, both on the credit
input. Global routing overflowed 17,980 tracks on its first pass and
cleared in three more. The routed slice holds 66,985 cells (10,777 um2
of standard cells, 58.7% of the core), of which about 6,900 are hold
buffers, and 19.2% SLVT cells.

The released clock script alone put the bank clocks 45.7 to 61.2 ps
ahead of the registers at SS after the tree. The route stage therefore
sets each bank's own clock gate to the threshold voltage whose delay
comes nearest the 54-ps aim on sign-off's parasitics, which changes no
route, and the routed leads are 40.7 to 56.2 ps at SS and 30.0 to
41.2 ps at FF.

The slice's mean register insertion, as its views write it, is 307.4 ps
at SS and 207.5 ps at FF, against 236.1 and 160.5 ps in the released
slice's views (run 026), so the tree is about 30% deeper.

3. Finding
==========

The south window of specification 15.4 was derived with the released
slice's insertion. The top balances its port registers against the
slice registers, so 71 ps more of insertion at SS and 47 ps at FF
lengthen both clock branches that the credit inputs' derates act on,
which costs about 7.1 and 4.7 ps more. The estimated credit window falls
from 13.2 to 18.8 ps to about 1.4 to 7.0 ps. The slice's insertion is therefore the
first thing to lower before the top is built: the tree's depth, its
buffer sizes and the 6,900 hold buffers, whose placement was not yet
analysed.

4. Not checked
==============

Sign-off, equivalence and the scan chains of the routed netlist are not
run. Shift mode was not timed in OpenROAD's timer. The GDS holds the
banks as empty cells, as the released GDS does.
