.. ----------------------------------------------------------------------
.. specification.rst  Kirkbean-KMB specification
.. ----------------------------------------------------------------------

==============================
Kirkbean-KMB specification
==============================

1. Design
=========

Kirkbean-KMB builds the kernel map for the eight sparse-convolution engines
of a lidar detector. The voxelizer sends voxels tile by tile on a 256-bit
AXI4-Stream at 1.0 GHz. Each tile of 48 x 48 columns is loaded into one of
eight slices, and the slice emits, for every occupied site of the tile, the
(kernel offset, input row, output row) triples of the active neighbours in
the 3 x 3 x 3 window around it. Slice s feeds engine s through pair port s.

The design has two levels. ``kmb_slice`` is a hardened partition, built once
and placed eight times as ``u_slice_0`` to ``u_slice_7``. ``kmb_top`` holds
the ingress, the configuration registers, the distributor, the event logic,
the pair-port repeaters and the eight slice instances. The kit is ASAP7 with
its SS, TT and FF corners. The clock targets hold at SS, 0.63 V, 100 C, and
timing is signed off at the slow and fast corners.

Data flows as follows. The ingress accepts beats in ``clk_fe`` and passes
them through an asynchronous FIFO into ``clk_core``. Configuration packets
load the grid extent, the next tile's origin and its feature-row bases. Each
data packet is one tile, and the distributor sends it along a pipelined feed
bus to the next slice that has a free tile buffer. In the slice the scatter
merges the voxels of each column into one word and writes it into the filling
buffer. When the tile is complete the buffers swap, and the query reads a
3 x 3 window of columns for every occupied column, selects the 27 neighbour
slots of each site and hands them to the compactor. The compactor packs the
active neighbours into beats of eight triples and sends them on the pair
port, spending one credit per beat. The pair signals pass the top through
repeaters only.

The ports, packet formats, events and the outcome of every conflict are given
in the interface specification.

2. Parameters
=============

``COLUMN_DEPTH`` is a parameter of ``kmb_slice``, and ``kmb_top``
instantiates the slice without overriding it. Only depths 4 and 8 have a bank
macro. The quantities that follow from the depth are listed below, with the
cell counts of the first synthesis of the full RTL (run 001).

=========================== ================== ==================
Quantity                    COLUMN_DEPTH = 8   COLUMN_DEPTH = 4
=========================== ================== ==================
Slots per column            8                  4
Bank word                   128 bits           64 bits
Bank macro                  fakeram_256x128    fakeram_256x64
Macro size                  16.72 x 84 um      16.72 x 42 um
Slice cells, synthesized    52,170             43,742
Cells, whole design         428,603            361,179
=========================== ================== ==================

The planned size is about 36,000 cells a slice and 320,000 in all. Depth 4
comes nearer on both counts, so the delivered design uses depth 4, and every
size in this document is for depth 4. ``LINK_DEPTH`` and ``FEED_CREDITS`` are
given in the interface specification, section 1.

Depth 4 still leaves the design above the estimate. The synthesized slice has
about 43,000 cells and the top about 11,000 of its own, about 359,000 in all
against 320,000 (run 013, table in section 11). The requirements expect the
total to fall to about 210,000 at depth 4, and the design is 71% above that
figure. Halving the depth halves the
banks' words, but most of the slice's logic does not shrink with it. The
4,608 occupancy flops, the search over 2,116 inner columns, the query's
rotation and 27-slot select, the compactor and the scatter's queues are sized
by the tile and the window, not by the slots of a column. The top is under
its estimate because the FIFO and feed registers are clock gated rather than
multiplexed, and its 2,440 pair repeaters are added by the layout. Layout
adds hold buffers to the slice: the routed slice has about 53,700 cells,
about 4,400 of them hold buffers (run 013).

3. Clocks, resets and modes
===========================

3.1 Clocks and modes
--------------------

The design has two asynchronous clocks and two modes. The clocks are listed
below with their periods, uncertainties and the time that is left in a
period.

=================== ========= ============= ======= ========= ==========================
Clock               Period    Setup uncert. Hold    Usable    Domain
=================== ========= ============= ======= ========= ==========================
clk_core, A0        740.7 ps  22.3 ps       8 ps    718.4 ps  all but the ingress write
                                                              side
clk_core, B0        714.3 ps  22.3 ps       8 ps    692.0 ps  as A0
clk_fe              1000 ps   30 ps         8 ps    970 ps    ingress write side
shift, both clocks  5000 ps   150 ps        8 ps    4850 ps
=================== ========= ============= ======= ========= ==========================

The setup uncertainty of ``clk_core`` is 3% of the period. At A0 that is
22.2 ps, constrained as 22.3 ps. At B0 it would be 21.4 ps, but the locked
sign-off limits require at least 22.3 ps of every ``clk_core``
configuration, so B0 is signed off with 22.3 ps as well. A0 is synthesized,
placed, clocked and repaired against 714.3 ps with 21.4 ps, and signed off at
740.7 ps (section 12).

In mode ``func``, ``scan_en`` and ``test_mode`` are 0. In mode ``shift`` both
clock pins run at 200 MHz, ``scan_en`` is 1 and ``test_mode`` is 1. The paths
between the two clocks are the FIFO entries, the Gray pointers and the reset
handshake bits. Each pointer and handshake bit enters its new domain through
a two-stage ``kmb_sync``, and an entry is read only after its write pointer
has crossed. Each crossing is bounded by a maximum delay of 714.3 ps without
clock latency, with no hold check.

3.2 Resets
----------

Each domain has its own active-low reset, ``rst_core_n`` and ``rst_fe_n``.
A reset is asserted asynchronously at the pin and released through a
two-stage ``kmb_reset_sync`` in its domain. The logic behind the synchronizer
uses the reset synchronously, because the ASAP7 scan flops have no
asynchronous clear. The top registers the core reset once more for each
slice, so the slice port ``rst_core_n`` is synchronous to ``clk_core``.

No port accepts a transfer while the logic behind it is in reset. Behind
``s_axis_*`` that logic is the ingress write side in ``clk_fe``. After
``rst_core_n`` that side takes and discards beats until ``s_axis_tready``
falls, so that the voxelizer and the ingress agree on every transfer
(interface specification, section 3.5). The two sides of the ingress FIFO
reset each other through a closed four-phase handshake. A side in reset stops
and freezes its pointer, clears it only after the other side has acknowledged
that it stopped, and neither the read enable nor ``s_axis_tready`` rises until
both clears are acknowledged. This holds for a reset pulse of any width. Each
handshake discards the FIFO contents and clears the configuration valid flag,
whichever domain was reset. What each reset shows at the ports is given in the
interface specification, section 3.5. The two subsections below give what it
does inside.

3.3 Reset of clk_core alone
---------------------------

A core reset clears the FIFO read side, the configuration valid flag, the
distributor, the event registers and all eight slices. In
each slice it clears the occupancy bits, the write queues, the pipeline
valid bits and the output queue, and it sets the credit counter to
``LINK_DEPTH``. The bank contents are kept and are masked by the cleared
occupancy bits.

``s_axis_tready`` is a ``clk_fe`` register. The core reset reaches it through
a two-stage synchronizer in ``clk_fe``, so it falls on the ``clk_fe`` edge
given in the interface specification, section 3.5. The write side keeps
counting the beats it accepts until then, for packet tracking only, and
discards them. Its in-packet flag is not cleared by a core reset, so the rest
of a packet that the reset cut is dropped up to ``s_axis_tlast`` and the next
packet starts clean. Because the configuration valid flag is clear, data
packets are dropped until a configuration packet arrives. The engines must be
reset with ``rst_core_n``, as given in the Kirkbean-KMB integration notes,
section 3.

3.4 Reset of clk_fe alone
-------------------------

``rst_fe_n`` clears ``s_axis_tready`` asynchronously, through the asynchronous
assertion of its synchronizer. It clears the in-packet flag at once and the
write pointer after the handshake. The read side stops, acknowledges and
clears its pointer, and the configuration valid flag is cleared. The
voxelizer restarts at a packet boundary.

The core domain otherwise keeps running. Tiles that were completely fed are
queried and their pairs are sent, and the credit counters are untouched. A
tile that the distributor was passing to a slice when the reset came is
aborted. The distributor raises ``feed_abort`` to that slice, which clears
the filling buffer's occupancy bits, drains its write queues, sends no pairs
for the tile and answers with ``tile_done`` and ``tile_error`` bit 2. The
distributor counts the buffer free only after that answer.

3.5 Tile completion
-------------------

A slice gives exactly one ``tile_done`` per tile, in the order in which the
tiles were fed, and never two in one cycle. An aborted tile is always the one
being filled. When the other buffer still holds an older tile, the abort's
``tile_done`` is held until the older tile's has been given, and it follows
in a later cycle.

4. Top
======

The top contains the units below. It has no SRAM.

================= ===================================================================
Module            Function
================= ===================================================================
kmb_ingress       AXI4-Stream slave in clk_fe, eight-entry asynchronous FIFO of
                  258-bit beats in flops with Gray pointers, reset handshake
kmb_config        two-beat configuration packets into the grid and tile registers,
                  valid flag, malformed-packet events
kmb_distributor   round-robin assignment of data packets to slices with a free
                  buffer, header beat with the tile's fields, feed credits, abort
kmb_events        registered evt_tile_done and evt_error
kmb_sync          two-stage synchronizer
kmb_reset_sync    reset synchronizer, asynchronous assertion, synchronous release
kmb_clock_gate    clock gate around the kit's ICG cell, test enable on scan_en
================= ===================================================================

The feed is a pipelined bus that runs along the north strip from the centre
outward. It has a register stage about every 400 um and a feed register above
each slice, so every wire between the distributor and a slice is registered
at both ends. Every output of the top is driven by a register, or by a
repeater from a slice register, and every input is registered in its own
domain.

5. Slice
========

5.1 Units
---------

A slice contains the units below.

================= ===================================================================
Module            Function
================= ===================================================================
kmb_scatter       feed input queue, merge of a column's voxels into one word, one
                  write queue per bank, order and range checks
kmb_tile_buffer   two buffers of nine banks, occupancy bits, fill and query swap
kmb_bank_ram      SRAM macro wrapper with its clock gate
kmb_query         occupied-column search, window read, rotation and select
kmb_compactor     packing into beats of eight, row bases, output queue, credits
================= ===================================================================

5.2 Tile buffers
----------------

A bank word holds one column of ``COLUMN_DEPTH`` slots. Slot z holds a valid
bit and a 15-bit feature-row offset. Local column (x, y) is stored in bank
3(x mod 3) + (y mod 3) at address 16(x div 3) + (y div 3). The 2,304 columns
of a tile fill nine banks of 256 words exactly, and a 3 x 3 window of columns
hits each bank once. Sites lie in the inner 46 x 46 columns. The outer ring
is halo, read as neighbours and never queried, and adjacent tiles overlap by
two columns.

Each slice has two buffers. One fills while the other is queried, and they
take tiles alternately from buffer 0 after reset. The banks are never cleared.
Instead, each buffer has one occupancy bit per column in flops, set when the
column is written for the current tile and cleared when the next tile starts
filling the buffer or its tile is aborted. A word whose bit is clear reads as empty.

Each bank is an SRAM macro behind ``kmb_bank_ram``. The kit's simulation model
ORs a write into the old word and drives X while the enable is low. The
project therefore simulates the macros with its own models
(``fakeram_256x128`` and ``fakeram_256x64``), in which a write replaces the
word, and these models are the ones named to sign-off. Read data is used only
in the cycle after the read. The wrapper gates the macro clock with the chip
enable through ``kmb_clock_gate``, so an idle bank draws only leakage
(section 8.3).

5.3 Query and compaction pipeline
---------------------------------

The pipeline is listed below with the register at the end of each stage.

========== ============================================================ ================================
Stage      Work                                                         Register
========== ============================================================ ================================
S0 search  next occupied column after the current one, from the         column register
           2,116 occupancy bits of the inner columns
S1 address nine bank addresses, selected against the scatter's address  macro inputs
Q1 read    macro read, buffer select, occupancy mask, rotation by       window register, three entries
           (x mod 3, y mod 3)
Q2 select  slots z-1, z and z+1 of the nine columns, active mask        neighbour register, 27 x 16 bits
Q3 count   running count of active neighbours, choice of the next eight lane map
Q4 pack    eight lanes of kernel offset and row offset                  packed beat
Q5 rows    input row from the input base, output row from the output    output queue, its head being
           base                                                         the pair register
========== ============================================================ ================================

S0 runs one column ahead of S1, so the search has a cycle of its own and the
macro inputs come from registers through the address select alone. Every read
is captured into a free window entry in the cycle after it, whether or not
the pipeline is stalled. S1 starts a read only when an entry is free,
counting reads in flight. With three entries the next columns are read while
the sites of the current one are selected.

A site with more than eight active neighbours holds Q3 and Q4 for one more
cycle per further eight. The output queue raises a registered almost-full
flag early enough to cover every beat in flight. The stages hold under one
stall signal, which drives their clock gates. When the queue is empty a beat
enters the head register directly. Each beat spends one credit.

5.4 Latency and throughput
--------------------------

Latency counts as in the interface specification, section 5. The edges of a
site with a single beat are listed below.

========= ================================================
Edge      Event
========= ================================================
0         macros take the window address (end of S1)
1         window entry written (end of Q1)
2         neighbour register written (end of Q2)
3         lane map written (end of Q3)
4         packed beat written (end of Q4)
5         beat in the pair register, at the pins
========= ================================================

A site of one beat thus takes 5 cycles. A site of 27 neighbours takes four
beats, which leave at edges 5 to 8, so the longest latency is 8 cycles
against a limit of 8. A credit sampled at the pin is added at the next edge
and can release a beat at the edge after that, 2 cycles against a limit of 3.

A site's latency starts inside the slice, so the latency check of the top
measures both figures between pins, as listed below. A site is timed from
the edge at which the bank macros take its column's address, seen at the
macros' pins, to the edge that puts its last beat on the pins of
``pair<s>``. One cycle is taken off for every beat of another site that the
pair pins carry in between. For a site that meets no beat of an earlier site
this is the latency of the interface specification. For any other site it
leaves out the time spent behind earlier sites, which that specification does
not bound. A site is not measured if its slice held no credit at any edge in
between. The check counts the sites of a column from the valid slots of the
centre column in the read data, and finds the end of a site at the pair pins
from a partial beat or from a kernel offset that does not rise.

A credit is timed from the edge that samples ``pair<s>_credit`` to the edge
that puts the next beat on the pair pins. It is measured only if it finds the
slice without credit and a beat in the output queue. The check counts the
slice's credits from its pair pins, as the interface specification gives
them in section 4.4.

============== ============================== =============================== ========= ===========
Latency        Start                          End                             Checked   Required
============== ============================== =============================== ========= ===========
Site to pairs  macros take the column's       last beat of the site on the    4 + beats 8
               address                        pair pins, less the beats of
                                              other sites
Credit to use  ``pair<s>_credit`` sampled     next beat on the pair pins      2         3
============== ============================== =============================== ========= ===========

Each checked limit is the figure derived above, which is never above the
requirement. The check fails at that figure rather than at the requirement
because no run has a site of four beats that meets an empty pipeline, so a
stage made one cycle late would still pass every run at 8 cycles.

A slice retires one site per cycle while every site has at most eight active
neighbours and credits return at once. The testbench measures this as sites
retired over the cycles from each tile's first pair beat to its last, summed
over the tiles of the workload run. The goal is at least 0.98 sites per
cycle.

6. Timing budgets
=================

6.1 Slice stages
----------------

The budgets of the three hardest stages are derived below. Budgets are set
at B0 wherever B0 is the tighter case, and the clock-to-output and setup of a
register are taken together as about 100 ps.

=========== ================================================================ ==========
Stage       Derivation                                                       Left
=========== ================================================================ ==========
S0 at B0    714.3 - 22.3 uncertainty - 100 register,                         about 590
            for a find-first over 2,116 bits and its encode
S1 at B0    714.3 - 22.3 uncertainty - 55 macro setup (derated)              about 490
            - 50 early macro clock - 100 clock-to-output, for the select,
            the fan-out and up to 180 um of wire
Q1 at A0    740.7 - 240 SRAM clock-to-output (218 x 1.10) - 130 select,      about 240
            mask and rotation - 80 wire - 50 setup and uncertainty
Q1 at B0    714.3 - 240 - 130 - 80 - 50                                      about 215
=========== ================================================================ ==========

All figures are in ps. The SRAM delay rests on the macro's typical-only view
with a 10% derate, so the Q1 figures are estimates. The macros' early clock,
40 to 60 ps ahead of the registers (section 9), adds to Q1 and is not counted
above. The compaction (Q3 and Q4) is the deepest logic and has no
sub-budget. It must close at 714.3 ps in every A0 run.

6.2 Ports
---------

Port budgets count from the mean clock arrival at the port registers. The
share outside the design is set by the specification's limits. The time left
inside is listed below.

==================== ========================= =====================================
Ports                Outside share             Inside, after uncertainty
==================== ========================= =====================================
s_axis_*, in and out 40% of clk_fe             600 - 30 = 570 ps
evt_* out            45% of clk_core           A0: 407.4 - 22.3 = 385.1 ps,
                                               B0: 392.9 - 22.3 = 370.6 ps
pair* out            65% of clk_core           A0: 259.2 - 22.3 = 236.9 ps,
                                               B0: 250.0 - 22.3 = 227.7 ps
pair*_credit in      65% of clk_core           as pair* out
==================== ========================= =====================================

The south window is the tight one. For the pair outputs it holds the pair
register's clock-to-output, the slice's output buffer, about 8 um of wire and
one repeater. For the credit it holds the repeater, the wire and the cone
into the credit register at the slice's south edge. The top's constraints
leave only B0's window at the south ports, at both periods, so the ECO has no
south path that A0 did not already close. The south port delay at A0 is
therefore 740.7 - 250.0 = 490.7 ps (66.2% of the period), which leaves
250.0 - 22.3 = 227.7 ps inside in the flow's own reports. Sign-off of A0
counts the 65% of the requirement and leaves 236.9 ps. The split of this
window between slice and top is derived in section 6.3.

6.3 South window
----------------

The south window is shared by the two levels. The slice owns 175 ps of it,
counted from its own mean clock arrival, and its pair outputs must hold
20 ps past the edge (``-max`` and ``-min -20`` in
``constraints/kmb_slice_func.sdc``). The credit input has no hold budget of
its own: with one, its hold and setup could not both be met inside the
slice (run 013). The top gets the rest of the window, as listed below.

=============================== ================== ==================
Item                            A0, sign-off       B0, sign-off
=============================== ================== ==================
Period                          740.7 ps           714.3 ps
Window, 35% of the period       259.2 ps           250.0 ps
Setup uncertainty               22.3 ps            22.3 ps
Window inside                   236.9 ps           227.7 ps
Slice share                     175.0 ps           175.0 ps
Top share                       61.9 ps            52.7 ps
=============================== ================== ==================

The top's share pays for three things. The first is the repeater. The second
is the derates on the clock paths, because the launch of a credit takes the
reference register's late arrival and its capture the slice pin's early
one, and input delays get no common-path credit. The third is the offset
between the slice registers (slice pin plus the slice's mean insertion) and
the top's mean register arrival, counted positive when the slice registers
come later. The terms at each corner are listed below, as measured in run
014 (the flow's routed report at 740.7 ps and the slice's views).

=================================== ====================== ======================
Term                                SS                     FF
=================================== ====================== ======================
Credit repeater, SLVT BUFx8         about 25 ps            about 11 ps
Top registers, mean arrival         582 ps                 394 ps
Derates, 10% of the top's mean      58 ps                  39 ps
Slice clock pins                    331 to 334 ps          235 to 237 ps
Slice registers, mean insertion     243.6 ps               162.2 ps
Slice registers against the top's   about 5 ps before      about 5 ps after
mean
Hold uncertainty                    --                     8 ps
=================================== ====================== ======================

The offset cannot be zero at both corners. From FF to SS the clock paths
scale by about 1.43 to the slice pins, 1.48 inside the slice and 1.50 to
the top's registers. The four checks pull the offset in opposite
directions, as listed below.

=============== ========== ================================= ====================
Ports           Corner     Check                             Slices wanted
=============== ========== ================================= ====================
pair*_credit    SS         setup at the credit register      late
pair*_credit    FF         hold at the credit register       early
pair* out       SS         setup at the engine               early
pair* out       FF         hold at the engine                late
=============== ========== ================================= ====================

The credit input needs the slices late at SS and early at FF, and the pair
outputs had the slack to give until run 024 (see below). The top's flow therefore aims the slice
registers 12 ps after the top's at SS and 10 ps before them at FF when it
chooses the slice clock leaves, and then keeps the threshold voltage of
each leaf that leaves the most of the worst slack into and out of its
slice. The credit cone in the slice (port buffer, reset AND and register)
is SLVT, whose delay and setup grow least from FF to SS, and the credit
repeater is a BUFx8. In run 014 the pair outputs keep +15.1 ps of setup at
SS, and the credit inputs miss setup by 7.1 ps at SS and hold by 7.0 ps at
FF. The miss stands in ``signoff/pending``.

From run 016 the trims of the routed top read extracted wires, which they
had not reached before. Sign-off then read the credit inputs 10.4 ps short
of setup at SS and 6.5 ps short of hold at FF (run 016). Its worst setup
path launched from the reference register ``u_events.evt_tile_done[7]`` at
630.4 ps (late, SS) and captured at the slice pin at 311.0 ps (early), two
clock branches that part at the trunk's root.

Since setup and hold missed together, the window itself was short. Its
width is the credit inputs' setup slack at SS plus their hold slack at FF,
called W here, which was -16.9 ps. Moving the slice clocks changes how W is
shared between setup and hold but not W itself. W is paid by the terms
listed below.

=================================== =============================================
Term of W                           How the layout changes it
=================================== =============================================
Clock derates                       5% of the reference register's and of the
                                    slice pin's clock path, which share no part
                                    that an input delay can credit
Corner scaling                      the top's register clocks slowing more from
                                    FF to SS than the slice registers do
Data path                           the repeater's and the slice cone's delay at
                                    SS less their delay at FF
=================================== =============================================

Run 018 found the top's share of these terms and changed four things. The
19 clock gates, which the RTL instantiates as RVT ICGx1, are swapped for
SLVT ICGx2 before the trees are built, since the RVT gates slowed about
2.2 times from FF to SS where the rest of the clock paths slow 1.4 to 1.8
times, and most of the top's registers sit behind gates. The credit
repeaters stay SLVT, which slows least from FF to SS of the three
threshold voltages (a BUFx8 by 1.84 times, against 2.0 in LVT and 2.2 in
RVT). The trunk branches are BUFx12f, about 32 ps a 100-um stage at SS
against 38 ps for the BUFx24, which took the top's mean arrival from 592.0
to 546.0 ps at SS. The port stages are BUFx12f (section 9). The results
of each step are listed below, from sign-off on the same placement.

===================================== ============ ============ ==========
Layout                                Setup, SS    Hold, FF     W
===================================== ============ ============ ==========
Run 017                               -10.4 ps     -6.5 ps      -16.9 ps
SLVT clock gates                      -11.4 ps     -3.3 ps      -14.7 ps
and SLVT credit repeaters, port       -0.9 ps      -7.2 ps      -8.1 ps
stages BUFx12f
and BUFx12f trunk branches            +1.0 ps      -1.5 ps      -0.5 ps
===================================== ============ ============ ==========

An inverting trunk, which would have lowered the insertion further, was
tried and dropped. Its stages are mostly wire, so its two halves came 21 ps
apart at SS and 34 ps apart the other way at FF, which one leaf cell for
each slice pin cannot follow.

W was then still short by 0.5 ps across the slices, although each slice's
own window was wider, because the slice pins spread by about 4 ps at each
corner and the leaf trims read the router's own extraction, which differs
from sign-off's by up to 3 ps a slice. The route stage therefore ends by
extracting the routed top as sign-off does (the open extractor with the
kit's via resistances, which gives sign-off's SPEF), sizing each slice
leaf for the best worst slack into and out of its slice on those
parasitics, and routing the changed leaves as edits. On the same placement
sign-off then read setup +2.3 ps at SS and hold +0.7 ps at FF on the credit
inputs (run 018).

Sign-off times each slice by its Liberty view, and the views had been
written on the layout tool's own extraction of the slice. On sign-off's
parasitics the slice's tree reaches the credit register later, and the
view's hold constraint on ``pair_credit`` at FF rises from 121.9 to
125.1 ps. Flat timing of run 020's layouts on sign-off's own parasitics
therefore missed hold on the 8 credit inputs by 4.1 ps at FF, with setup
+6.3 ps at SS, where the top's sign-off read +0.7 ps. Since run 021 both
levels' views, the hand-off SPEF and the flat check read parasitics
extracted as sign-off extracts them, and the top balances its slice
leaves against those views. The terms of W on that layout are listed
below (run 021).

=================================== ====================== ======================
Term                                SS                     FF
=================================== ====================== ======================
Top's port registers, mean arrival  540.9 ps               367.0 ps
Slice registers, mean insertion     236.1 ps               160.5 ps
Credit inputs, flat                 setup +3.6 ps          hold +2.3 ps
Credit inputs, sign-off (views)     setup +2.9 ps (worst   hold +2.3 ps (worst
                                    end)                   end)
W, flat                             +5.9 ps
=================================== ====================== ======================

Run 024 lowered the insertion, and with it the derates that W pays. The
trunk's wires were widened to 0.16 um with 0.072 um spacing on M6 and M7,
its repeaters set 200 um apart, and each slice leaf hung on its tap
ahead of the tree builder's root buffer, so that the leaf sizes can move a
slice both ways. The extraction sees the wider spacing, not the width
(design review, T1). The figures of the run are listed below, at 714.3 ps
with 22.3 ps of setup uncertainty (``make south-window``).

=================================== ====================== ======================
Figure                              Run 022                Run 024
=================================== ====================== ======================
Top's registers, mean arrival       540.9 ps SS, 367.0 FF  512.7 ps SS, 354.0 FF
Slice clock pins, late at SS        302 to 307 ps          270 to 276 ps
Credit window W, per slice          7.6 to 12.2 ps         14.1 to 19.7 ps
Pair-output window, per slice       19.5 to 71.1 ps        9.7 to 58.9 ps
Worst of the four bounds, per slice 2.5 to 4.7 ps          4.2 to 9.1 ps
Top's sign-off slack at A0          setup +2.9, hold +2.3  setup +7.5, hold +6.5
=================================== ====================== ======================

With the wider credit window the pair outputs are no longer the bound
with slack to spare on every slice. On slices 6 and 7 the pair-output
window (setup at SS plus hold at FF) is 9.7 and 10.3 ps, and sets their
worst bound. The last leaf sizing therefore weighs all four bounds of
each slice.

The pair-output figures above, and those of the route stage, ``make
south-window``, ``make south-paths`` and ``make flat-timing``, come from the
layout tool's timer. Sign-off's timer (OpenROAD's) reads the pair outputs
far more leniently from the same netlists, parasitics and constraints,
because the two take different arrivals of the register from which an
output delay counts (``-reference_pin``). The layout tool's timer treats
that register as the capture of the outside path. It takes the register's
early arrival for setup and its late one for hold, and credits back the
clock path that the pair register shares with it (clock reconvergence
pessimism removal). Sign-off's timer takes the late arrival for setup and
the early one for hold, with no shared-path credit. At SS the reference
register's two arrivals lie 68.7 ps apart in run 025 (477.7 and 546.4 ps).
The credit inputs, whose port delay is the launch, read the same in both.
The flat check of run 025's build at 740.7 ps, run in each timer, gave the
figures below (``tools/README.rst``, section 4).

=============================== ==================== ====================
Worst slack                     Layout tool's timer  Sign-off's timer
=============================== ==================== ====================
Pair outputs, setup at SS       +4.3 ps              +67.7 ps
Pair outputs, hold at FF        +5.3 ps              +45.7 ps
Credit inputs, setup at SS      +8.5 ps              +8.5 ps
Credit inputs, hold at FF       +5.5 ps              +5.6 ps
=============================== ==================== ====================

Sign-off's own run of kmb_top read the pair outputs at +67.9 ps of setup at
SS and +44.7 ps of hold at FF, so at sign-off only the credit window W
bounds the south ports.

In the layout tool's reading the shared-path credit also makes the
pair-output windows of slices 4 to 7 narrower than those of slices 0 to 3.
The reference register of the route stage's session
(``u_distributor.slice_stage[2].feed_word[71]`` in run 025) is clocked from
slice 2's trunk tap. Slices 0 to 3 share the trunk's first half
(``trunk_half_0``) with it, and slices 4 to 7 only the root buffer. The
credit of each slice, read by ``make south-paths`` and ``make
south-window`` at 714.3 ps with 22.3 ps of uncertainty, is listed below.

======= ============ ============ ============= ================= ==============
Slice   Credit,      Credit,      Credit, both  Pair-output       Window less
        setup SS     hold FF                    window            the credit
======= ============ ============ ============= ================= ==============
0       18.0 ps      12.8 ps      30.8 ps       46.5 ps           15.7 ps
1       18.0 ps      12.8 ps      30.8 ps       38.3 ps           7.5 ps
2       28.8 ps      20.9 ps      49.6 ps       58.9 ps           9.3 ps
3       24.7 ps      17.9 ps      42.6 ps       53.6 ps           11.0 ps
4       5.3 ps       2.8 ps       8.1 ps        20.5 ps           12.4 ps
5       5.3 ps       2.8 ps       8.1 ps        15.4 ps           7.3 ps
6       5.3 ps       2.8 ps       8.1 ps        9.7 ps            1.6 ps
7       5.3 ps       2.8 ps       8.1 ps        10.3 ps           2.2 ps
======= ============ ============ ============= ================= ==============

The route stage's leaf trims run in the layout tool, so they weigh these
pair-output bounds as well as the credit bounds. The layouts therefore meet
both readings, but on a slice whose pair outputs end later the trims give
up credit margin for a bound that sign-off does not see. In build 025a,
sign-off read the worst setup (+1.1 ps) on ``pair0_credit``, while the pair
outputs kept +60.9 ps (design review, T14).

The top closes its window against the slice's actual pair-output timing,
not against the slice's share. Run 024's slice, rebuilt unchanged in run
025, leaves its slowest pair output 10.7 ps inside its 175 ps (at
714.3 ps with 22.3 ps of uncertainty, on parasitics extracted as sign-off
extracts them). A slice synthesized and laid out again at 22.3 ps (run
025, build 025a) ended 2.7 ps past its share, and the top laid out on it
kept +1.6 ps of pair-output setup at SS on slice 1 in the layout tool's
reading, where run 025 keeps +25.9 ps. Neither level's sign-off asks the
slice to keep that slack.
Holding the pair outputs 10 ps inside their share in the slice's flow
(build 025b) moved the loss to the credit input: that slice's view gives
``pair_credit`` a setup of -102.8 ps at SS, against -120.2 ps in run
025, and the top missed credit setup by 1.8 ps. Holding the credit
input inside its share as well (build 025c) gave a slice whose mean
insertion rose from 236.1 to 271.5 ps at SS; the top clocked its port
registers about 49 ps later to match, and the derates of that longer
insertion left a credit window of 5.5 to 6.8 ps.

7. Floorplan
============

7.1 Slice
---------

The slice outline is 175.824 x 209.52 um, with a core 1.08 um inside each
edge. Its area follows from the macros and the placed cells at the target
utilization, and its shape from the top's outline (section 7.2). The width
is a whole number of 0.432-um steps, on which sites and M5 tracks meet, and
the height a whole number of 2.16-um steps, on which rows and M4 tracks meet.

================================== =============================================
Item                               Value
================================== =============================================
Macros                             18 x 16.72 x 42 = 12,640 um2
Placed cells and macros (run 005)  20,982 um2
Core at 58% utilization            20,982 / 0.58 = 36,176 um2
Core                               173.66 x 207.36 = 36,011 um2
Utilization of the core            58.3%
Outline                            407 x 0.432 by 97 x 2.16 = 175.824 x 209.52 um
================================== =============================================

The macros stand as nine facing pairs. Pair b holds bank b of buffer 0 on
the west, mirrored so that its pins face east, and bank b of buffer 1 on the
east, so both macros of a bank face one pin channel of 10.8 um. The buffer
select of each bank sits in that channel. The pairs form a 3 x 3 grid in
which pair b stands in row b div 3 (x mod 3, row 0 at the north) and column
b mod 3 (y mod 3), so the grid repeats the bank interleave and the window and
rotation logic at the middle of the grid lies about equally far from all
nine pairs. The grid is laid out as follows.

=================== ============================================= ===========
Item                Derivation                                    Size
=================== ============================================= ===========
Pair width          2 x 16.72 + 10.8                              44.24 um
Column pitch        29 x 2.16                                     62.64 um
Column streets      62.64 - 44.24                                 18.4 um
Row pitch           27 x 2.16                                     58.32 um
Row streets         58.32 - 42                                    16.32 um
North band          scatter, under the feed pins                  24.96 um
South band          compactor, output queue and pair registers    25.92 um
=================== ============================================= ===========

The two-tier floorplan of the plan, with nine 42-um macros in each tier
across 208.4 um, also routed and met timing (run 003), but it made the die
8.1:1.

The routed slice of run 010 is shown below, north at the top. The nine
bank pairs stand in their grid, with the scatter's logic in the north band
and the compactor's in the south band.

.. image:: images/slice_routed.png
   :width: 40%
   :alt: Routed kmb_slice with its 3 x 3 grid of bank pairs

7.2 Top
-------

The die outline is 1496.448 x 246.24 um, long edges north and south. The
slices stand in one row in orientation R0, slice 0 at the west, with
10.368-um channels against a limit of 12 um. The flow takes the slice size
from its abstract, and the outline is derived below.

=========================== ============================================ ============
Item                        Derivation                                   Size
=========================== ============================================ ============
West margin                 scan pins and scan routing                   12.096 um
Slice row                   8 x 175.824 + 7 x 10.368                     1479.168 um
East margin                 remainder, no pins                           5.184 um
Width                                                                    1496.448 um
South strip                 one repeater per pair pin                    6.48 um
Slice                                                                    209.52 um
North strip                 ingress, configuration, feed, events         30.24 um
Height                                                                   246.24 um
Area                        1496.448 x 246.24                            0.368 mm2
Aspect                      1496.448 / 246.24                            6.08
=========================== ============================================ ============

Slice s has its lower-left corner at x = 12.096 + 186.192 s um, y = 6.48 um.
The die centre lies in the channel between slices 3 and 4, under the
ingress and configuration logic at the centre of the north strip.

7.3 Pins and layers
-------------------

The pins on each edge of the die are counted below against the edge length.
The test pins number 2N + 2 with N = 68 chains.

======= ================================================= ======= =========== ==================
Edge    Pins                                              Count   Length      Mean pitch
======= ================================================= ======= =========== ==================
North   ingress 260, events 16, clocks and resets 4       280     1496.4 um   5.3 um
South   eight pair ports of 305                           2,440   1496.4 um   0.528 um in a slice
West    scan_in 68, scan_out 68, scan_en, test_mode       138     246.2 um    1.78 um
East    none                                              0
======= ================================================= ======= =========== ==================

The ingress, clock, reset and ``evt_error`` pins sit at the centre of the
north edge, and ``evt_tile_done[s]`` above slice s. The 305 pins of pair port
s lie under slice s, each directly below the slice's own pin, at a pitch of
0.528 um (11 tracks of M5). Pair pin j of a slice lies 7.644 + 0.528 j um
from its west edge, lane 0 to 7 from the west, each lane in the order
``pair_valid``, ``pair_kernel``, ``pair_in_row``, ``pair_out_row``, lowest bit
first, and ``pair_credit`` last. The die's north and south pins are on M5 and
its west pins on M4.

The slice has its feed, clock, reset and event pins on its north edge at the
same pitch, its test pins at the west end of that edge, and its 305 pair pins
on its south edge, all on M5. The routing layers are listed below.

======= ===================================== ================================
Level   Signals                               Supplies
======= ===================================== ================================
Slice   M1 to M6                              M1, M2, M5, M6, exported on M6
Top     M1 to M7, M7 also over the slices     M1 and M2 rails, M7 to M9 straps
======= ===================================== ================================

8. Power
========

8.1 Grid
--------

The slice grid has M1 and M2 rails and M5 and M6 straps. The macros connect
on their M4 supply pins through M5. The slice exports its supplies on its M6
straps. M6 and M8 both run east to west, so M8 alone would miss slice
straps that lie between its own. The top therefore crosses every slice M6
pin with vertical M7 straps over the slices and joins these to M8 and M9
straps over the whole die. The strips of the top have their own rails and
straps.

8.2 Bumps
---------

The design is fed from a flip-chip bump array. Each rail has a bump every
50 um in both directions, and the VSS array is the VDD array shifted by 25 um
in x and in y. Every bump whose 16-um pad lies wholly on the die is used,
30 columns by 5 rows for VDD (150 bumps) and 29 columns by 4 rows for VSS
(116 bumps). Two M9 straps of each rail run under each of its bump columns,
so each pad covers two straps of its rail. Sign-off takes each bump as points
on the M9 straps under its pad, as the integration notes give in section 7.2.

8.3 SRAM power and IR drop
--------------------------

The static IR-drop limit of 3% per rail is divided between the levels, because
their drops add: 0.5% in the slice and 2.5% at the top. The SRAM power is
derived below from the macro's typical-only Liberty view, so its figures are
estimates.

=============================== ===================================== ==========
Item                            Derivation                            Power
=============================== ===================================== ==========
Access energy, leakage          typical view                          2.69 pJ, 0.13 mW
Free-running bank, A0           2.69 pJ x 1.35 GHz + 0.13 mW          3.8 mW
Free-running bank, B0           2.69 pJ x 1.40 GHz + 0.13 mW          3.9 mW
144 free-running banks, A0      144 x 3.76 mW                         0.54 W
Gated bank, workload            0.40 accesses per A0 cycle            about 1.6 mW
IR floor per slice              18 x 1.6 mW                           28.8 mW
IR floor, all macros            144 x 1.6 mW                          230 mW
=============================== ===================================== ==========

The Liberty view charges its access energy on every clock cycle, so an
ungated bank would draw 3.8 mW. Gating the macro clock with the chip enable
brings it to about 1.6 mW at the workload's rate of (1.6 - 0.13) / 2.69 =
0.55 accesses per ns. IR drop is judged with each SRAM at no less than
1.6 mW. The Liberty view gives each macro's power at the workload's activity,
and the sign-off configuration adds the difference where a macro's average is
lower.

9. Clock trees
==============

The top builds one ``clk_core`` tree from the pin at the north centre along
the north strip to each slice's clock pin and to its own registers, with
SLVT buffers. Its trunk is built by hand as a balanced binary tree, a
BUFx24 root and BUFx12f stages at most 200 um apart, to one tap above each
slice, and the tree builder works below the taps. The trunk's wires are
0.16 um wide on M6 and M7 (the kit's next width after the minimum, with
0.072 um spacing) and are held to those layers. Each slice clock pin is a
sink with the slice's mean register insertion at the slow and fast
corners, which the slice's views write, so
the top's registers are delayed by as much and stay in step with the slice
registers. The tree builder balances against the slice view's own clock
paths instead, so the slice pins are given a lag, and the tree is built
again with the lag corrected by the measured offset of the slice registers
against the top's mean. The correction aims at the mean of both corners and
is bounded to three rounds, each logged. At global routing each slice
pin's leaf buffer is moved from below the tree builder's root buffer onto
the tap itself, so that its sizes can move the slice clock both earlier
and later, and it is chosen again by size and threshold voltage, against the
top's mean at both corners, on the router's extracted wires by threshold
voltage alone, and last by size and threshold voltage on parasitics
extracted as sign-off extracts them, each time for the best slack into and
out of its slice. Section 6.3 gives the result.

Inside the slice, the clock reaches the macros' clock pins 40 to 60 ps ahead
of the registers at SS, by design. This offset pays for the macros' 50-ps
input hold with far fewer delay cells, and the read path (Q1) gains the same
time. Every path into the macros loses it, and S1 is sized for that. The
tree is asked for a lead of 54 ps, which gave 44.6 to 56.3 ps at SS and
25.0 to 37.9 ps at FF in run 014. The slice tree uses SLVT buffers, which
keep its insertion, and with it the derates that the south window pays,
low.

Most of the top's registers sit behind clock gates, whose branches start
after the gate and run deeper, so they set the mean arrival that the port
budgets count from. The registers on port paths are ungated and hang on the
taps, and in run 015 they came 133 ps (``clk_core``) and 107 ps
(``clk_fe``) ahead of that mean at SS, against a limit of 5% of the period.
After the tree, each leaf net of port registers is given buffer stages in
front of its registers until they reach the mean at SS. Every stage is an
SLVT BUFx12f of about 12 ps at SS, which lets the registers stop nearer the
mean than the 15-ps BUFx2 stages of run 016 did, and the stages are held
against later repair. In run 018 this took 96 stages on ``clk_core``, and
sign-off finds every port register within 24.8 ps of the mean.

``clk_fe`` has its own small tree at the centre of the north strip. In mode
``shift`` both trees run at 200 MHz.

10. Scan and clock gating
=========================

Every register is a scan flop, except the first stages of the synchronizers
and the flops with an asynchronous clear. One first stage is a scan flop:
that of the ``clk_fe`` synchronizer of the core reset
(``u_sync_core_reset``), which is stitched into a ``clk_fe`` chain. The
top's scan swap finds first stages by tracing the D input back to the other
clock through buffers and inverters only, and this stage's D input passes
the test-mode OR at the output of the core reset synchronizer. In mode
``func`` it is a plain synchronizer stage, and in test mode its input is a
constant 1. The chains follow the rules below.

========================== ==================================================
Rule                       Value
========================== ==================================================
Flops per chain            at most 2,000
Clocks per chain           one, clk_core or clk_fe
Slice chains               8, at most 16,000 flops
Top chains                 2 in clk_core and 2 in clk_fe, at most 4,000 each
All chains                 8 x 8 + 4 = 68
Stitching                  by location
========================== ==================================================

The slice has its scan ports in the RTL, with the outputs tied low until scan
insertion. The top connects the slice chains and its own to the west pins in
the order given in the interface specification, section 2. Clock gates are
kit cells behind ``kmb_clock_gate``, which the RTL gives as
``ICGx1_ASAP7_75t_R``. The slice's repairs resize them, and the top swaps
them for ``ICGx2_ASAP7_75t_SL`` before its trees (section 6.3). The
netlists stay equivalent to the RTL (``make equiv-top EQUIV_STAGE=route``)
and the routed chains shift (``make scan-top``). The test enable is
tied to ``scan_en`` so that every gated clock runs during shift. With
``test_mode`` high, the reset synchronizers hold their resets released, so
shifting never clears a chain. Both pins are held by case analysis in every
mode, so the timer gives their buffer trees no slew, and estimates ahead of
routing read those slews about a third low. The top repairs the two trees
once more on extracted wires, with the case analysis lifted, after its last
timing repair. The reset synchronizers' own flops have an
asynchronous clear, have no scan twin and stay off the chains.

The top's functional constraints (``constraints/kmb_top_func.sdc``) hold
the only exceptions inside one clock: setup is not checked from
``scan_in`` or to ``scan_out`` in mode ``func``. Both rest on a proof and
on the interface:

* ``scan_in`` reaches no register's next state and no functional output
  while ``scan_en`` and ``test_mode`` are 0. The RTL reads ``scan_in``
  nowhere but at the slices' scan pins, and the slice's RTL leaves them
  unread. The routed netlist of each level is proved equivalent to its
  RTL with ``scan_en`` and ``test_mode`` held at 0, at every output but
  ``scan_out`` and over every input sequence, so that it can replace the
  RTL (``make equiv-slice equiv-top EQUIV_STAGE=route``, steps
  slice-equivalence and top-equivalence of the continuous integration,
  and ``make eco-equiv`` for B0). With the slices as black boxes at the
  top, their scan pins are compared as the blocks' inputs, and the
  slice's own proof covers what lies behind them. A late ``scan_in``
  therefore changes nothing that the design's outputs show in functional
  mode.
* ``scan_out`` is undefined in functional mode and is not compared there
  (interface specification, section 2), so its setup in that mode
  carries no data. Its hold stays checked, as does the setup of both in
  mode ``shift``.

11. Size and threshold voltage
==============================

The cell estimates and limits are listed below with the synthesized counts
at depth 4 (run 013).

=============== ================= ================= ================= ==================
Level           Estimate          Estimate, depth 4 Limit             Synthesized
=============== ================= ================= ================= ==================
kmb_slice       about 36,000      about 22,000      72,000            43,462
kmb_top         about 32,000      about 32,000      64,000            11,261
Design          about 320,000     about 210,000     none              358,957
=============== ================= ================= ================= ==================

The design estimate is 8 x 36,000 + 32,000 = 320,000 cells, and about
210,000 at depth 4, where the slice share is about 22,000. The synthesized
total is 8 x 43,462 + 11,261 = 358,957. The reasons for the difference are
given in section 2. At most 35% of the
cells of every level may be SLVT. An ECO may touch at most 4% of a level's
instances, and a touched instance can add at most one SLVT cell, so A0 is
held to at most 31% to leave B0 within 35%.

12. The B0 revision
===================

12.1 Rules
----------

B0 raises ``clk_core`` to 1.40 GHz as a timing ECO on the routed A0 databases
of both levels. A0 tapes out at 1.35 GHz, and both databases ship. The rules
of the ECO are listed below.

=============================== ================================================
Rule                            Value
=============================== ================================================
Frozen                          RTL, outline, pins, macro and slice placement,
                                power grid, clock tree
Allowed                         resizing, Vt swaps, added buffers, cell moves
Touched instances               at most 4% of the instances of each level over
                                all rounds, each counted once against A0
Round                           a script on a copy of the routed A0 database
Checks of each round            equivalence to the frozen RTL, sign-off at
                                714.3 ps with its own configuration
Hand-over                       each level's touched-instance count and
                                SLVT share
=============================== ================================================

A path repaired to zero slack at 740.7 ps needs about three cell changes to
gain 26 ps. The limit is 4% of the routed A0 slice, about 2,150 instances,
and the compactor alone has about 170 such endpoints, which would take a
quarter of it. A0 is therefore synthesized, placed, clocked and repaired
against 714.3 ps with 21.4 ps of uncertainty, and signed off at 740.7 ps from
that database. The ECO then covers only what routing and extraction leave.
Every A0 run also reports the paths that miss 714.3 ps, so the size of the
ECO is known before it begins.

12.2 Rounds
-----------

Each level has one round script in ``eco/``, ``kmb_slice_r1.tcl`` and
``kmb_top_r1.tcl``, and later rounds follow in the order of their names.
The first round starts from a copy of the routed A0 database, and each later
one from the result of the round before. A0's own build folders are never
written. A round runs as follows:

1. Both modes are read at the slow and fast corners on extracted wires, and
   the worst slacks and the risk paths are reported.
2. The clock tree is locked, with the registers and macros that it clocks.
   The cells of ends that miss setup at SS and hold at FF are held too,
   since no cell delay mends both.
3. Setup and then hold are repaired at both corners, with 5 ps of setup
   margin for the step from estimated to routed wires and 2 ps of hold
   margin. The flow's 10 ps of hold margin would touch more instances than
   the limit allows.
4. The new and resized cells are placed with every unchanged cell locked,
   their nets are routed again incrementally, and fill is placed anew. The
   round fails if the clock tree differs from its start.
5. The slacks are reported again beside those before.

The routed netlist of each level is then proved equivalent to the frozen RTL,
and the count of touched instances and the SLVT share of each level are
checked against A0. Sign-off runs at 714.3 ps with
``signoff/kmb_slice_b0.toml`` and ``signoff/kmb_top_b0.toml``. B0 is signed
off with 22.3 ps of setup uncertainty, the least that sign-off accepts for
``clk_core``, rather than the 21.4 ps that 3% of its period gives; 22.3 ps
covers the requirement.

The two levels differ in what their rounds change. The slice is built
against 714.3 ps (section 12.1), and its round finds no end that misses
there, so it changes nothing: the B0 slice is the A0 slice's routed layout,
judged at 714.3 ps. There is no ECO at this level, and its configuration
has no ``[frozen]`` table and no touched-share goal, since the frozen check
compares a changed layout with its start and refuses a layout compared with
itself. The round still runs and reports its slacks, and ``make eco-check``
shows that the B0 slice's routed DEF and GDS are byte for byte those of A0.
The top's round does change cells, and its configuration keeps the
``[frozen]`` table, which starts from the A0 layout that the round began
with, and the touched-share goal.

12.3 Risk paths and the south window
------------------------------------

The requirement names two paths that must gain 4% after freeze. The first is
the query read, from the bank words through the rotation into one register.
The second is the compaction behind it. On the routed A0 slice of run 013,
before any round, the query read has +79.2 ps and the compaction +53.1 ps of
setup slack at 714.3 ps.

The south credit inputs (section 6.3) cannot be mended by an ECO. The
repeaters are the only cells of the top on those routes, and their window is
set by the clock arrivals at the slice pins and the top's registers, which
the frozen clock tree fixes. B0 therefore inherits A0's leaves, and the
credit inputs met at both revisions in run 020.

13. Results
===========

This document holds targets, estimates and the derivations behind them.
Where a derivation rests on measured figures, they are given with the run
that measured them. All other measured figures, such as area, slack, IR
drop, power and throughput, are recorded in the run records and in the
README, and the budgets above are compared with them there.

14. RTL status
==============

The RTL of both levels is frozen at commit a1acd67. The first whole
sign-off runs of both levels (runs 010 to 012) called for two changes: the
reset synchronizer's test-mode path (run 011), and the latency checks,
which moved from the RTL into checks that the latency run binds into the
slice (run 012) and which no netlist contains. Any later change to
``rtl/`` or ``models/`` needs a reason from a report, a review or a failing
test, and the B0 revision changes none of them. The top's swap of its
clock gates for SLVT ICGx2 (run 018) is a layout step, like the slice's
resizing of its own, and leaves the RTL as it is.

15. The depth-8 derivative
==========================

15.1 Levels and targets
-----------------------

The derivative builds the block again at the requirements' planned column
depth of 8 slots, with nine ``fakeram_256x128`` banks (16.72 x 84 um) per
tile buffer, for scenes whose columns hold more than four voxels. Its
function, ports, port names, clocks, modes, port budgets and physical rules
are those of sections 1 to 10. It runs ``clk_core`` at 740.7 ps with 22.3 ps
of setup uncertainty and has no 1.40 GHz revision. Its levels are listed
below.

=========== ================================= ============================ ================================
Level       Module                            Configuration                Locked limits
=========== ================================= ============================ ================================
kmb8_slice  ``kmb8_slice``, placed eight      ``signoff/kmb8_slice.toml``  ``signoff/kmb8_slice.limits.toml``
            times as ``u_slice_0`` to
            ``u_slice_7``
kmb8_top    ``kmb8_top``                      ``signoff/kmb8_top.toml``    ``signoff/kmb8_top.limits.toml``
=========== ================================= ============================ ================================

A hardened block is instantiated with no parameter override, so the
depth-8 slice is a module of its own. ``rtl/kmb8_slice.v`` and
``rtl/kmb8_top.v`` are generated by ``scripts/derive_rtl.py`` from
``rtl/kmb_slice.v`` and ``rtl/kmb_top.v``: the slice takes
``COLUMN_DEPTH = 8`` as its default and the top places ``kmb8_slice``.
Every other module is shared, with its depth as a parameter. A0 and B0 keep
their own sources, flows and configurations, and their routed DEF and GDS
must stay byte for byte those of their release.

15.2 Size
---------

The first synthesis of ``kmb8_slice`` at 740.7 ps (run 027) is compared
below with the estimates and with the slice at depth 4 (run 013).

==================================== ================= =================
Figure                               kmb_slice         kmb8_slice
==================================== ================= =================
Column depth, bank                   4, 256x64         8, 256x128
Requirements' estimate               about 22,000      about 36,000
Trial synthesis, run 001             43,742            52,170
Locked limit                         72,000            72,000
Synthesized cells                    43,462            52,997
Synthesized registers                12,147            14,791
Synthesized cell area                6,612 um2         7,880 um2
Bank area                            12,640 um2        25,281 um2
==================================== ================= =================

The depth-8 slice is 1.6% above run 001's trial synthesis, with the same
register count, and 47% above the requirements' estimate, for the reasons given in section 2, and is reported
as it is. The design would hold 8 x 52,997 cells in its slices and about
11,300 in the top's own logic, which is the top of section 4 unchanged.

15.3 Floorplan
--------------

The slice of section 7.1 does not carry over. Its 3 x 3 grid of bank pairs
would stand three 84-um macros high, 252 um before any logic band, and the
top's 6:1 outline would then ask for slices about 268 um wide at 39%
utilization. The depth-8 slice therefore stands its nine bank pairs in two
tiers, pairs 0 to 4 in the north tier and pairs 5 to 8 in the south tier,
in the order of the bank interleave. As in section 7.1, pair b holds bank b
of both buffers across one pin channel of 10.8 um, where the bank's buffer
select sits, so only the nine selected words cross to the rotation. Both
tiers turn their read-data pins towards the middle band, which holds the
buffer select's fan-in, the rotation, the window, the occupancy and the
search. The north band holds the scatter, and the south band the
compactor, output queue and pair registers. The released slice grew from
6,612 um2 of synthesized cells to about 8,800 um2 once placed, scanned,
clocked and repaired, a factor of 1.33, and the size is derived below.

================================== ============================================= ============
Item                               Derivation                                    Size
================================== ============================================= ============
Banks                              18 x 16.72 x 84                               25,281 um2
Placed cells, estimated            7,880 x 1.33                                  10,500 um2
Core at 58% utilization            (25,281 + 10,500) / 0.58                      61,700 um2
Tier of five pairs                 5 x 45.36 pitch, 1.12 um between backs        225.7 um
Width                              531 x 0.432                                   229.392 um
Height                             127 x 2.16, for 61,700 um2 over the core      274.32 um
                                   width of 227.232 um
Core                               227.232 x 272.16                              61,844 um2
Slice die                          229.392 x 274.32                              62,927 um2
Locked goal                                                                      65,000 um2
Pair pitch, north tier             21 x 2.16                                     45.36 um
South tier offset                  10 x 2.16, centred under the north tier       21.6 um
Tier pitch                         67 x 2.16                                     144.72 um
South band                         compactor, output queue, pair registers       22.68 um
Middle band                        144.72 - 84                                   60.72 um
North band                         scatter, under the feed pins                  20.76 um
================================== ============================================= ============

The first placement (run 027) gave 10,040 um2 of placed cells at 57.6%
utilization of the core. The plan's two tiers of nine, with bank b of both
buffers in one column, met timing as well in the same outline, but its
buffer select takes words from both tiers, 60 to 134 um apart, so 18 words
crossed into the middle band, and global routing found 9.7% of the die
above what detailed routing can fill, against 2.8% for the pairs.

The top keeps the margins and strips of section 7.2, which give the outline
below for this slice.

=========================== ============================================ ============
Item                        Derivation                                   Size
=========================== ============================================ ============
Width                       12.096 + 8 x 229.392 + 7 x 10.368 + 5.184    1924.992 um
Height                      6.48 + 274.32 + 30.24                        311.04 um
Area                                                                     0.599 mm2
Aspect                                                                   6.19
Locked goal                                                              0.62 mm2
=========================== ============================================ ============

The slice's pins keep the released pitches and are centred on its edges,
so pair pin j lies at x = 34.428 + 0.528 j um from the slice's west edge,
where the released slice has 7.644 um.

The query read moves the words of nine banks of the queried buffer, spread
over about 200 um, into the rotation. This is the path that the
requirements name as the block's risk. At the first placement it keeps
+61.5 ps of setup at SS (740.7 ps, 22.3 ps of uncertainty, ideal clocks),
with up to 279 um of placed wire on one path (mean 169 um) and read-data
nets of up to 161 um half-perimeter (mean 23 um), from the pairs at the
west end of the north tier. The compaction binds first, at +35.5 ps.

15.4 South window
-----------------

The top's die is about 430 um longer, so the trunk's longest branch, from
the clock pin at the north centre to the taps of slices 0 and 7, grows from
about 648 to about 836 um, by 3.5 times the growth of the slice pitch
(239.760 against 186.192 um). At the released trunk's 32 ps per 100-um stage
at SS, and 22 ps at FF, the slice clock pins and the top's port registers
arrive about 60 ps later at SS and 41 ps later at FF. The credit inputs'
port delays get no common-path credit, so the 5% derates of both clock
branches grow with them. The window is therefore derived for the longer
trunk before the slice is built, from the release's measured credit window
(run 025, ``make south-window``), as listed below.

=================================== ================== ================== ====================
Term of the credit window W         SS (setup)         FF (hold)          Derivative, W
=================================== ================== ================== ====================
Release, per slice, at 714.3 ps                                           14.1 to 19.7 ps
Period 740.7 ps, 35% window         +9.2 ps            --                 +9.2 ps
Derates on 60 and 41 ps more of     -6.0 ps            -4.1 ps            -10.1 ps
both clock branches
Derivative, estimate                                                      13.2 to 18.8 ps
=================================== ================== ================== ====================

The release's top closed its window against one slice layout, whose pair
outputs ended 10.7 ps inside their 175-ps share. The derivative's slice
share is 165 ps, 10 ps under A0's, and it is held by the slice's own
constraints (``constraints/kmb8_slice_func.sdc``) and by its sign-off
configuration, so that the top closes against the slice's budget and any
slice that passes its own sign-off keeps the top closed. The split is
listed below.

=============================== ==================== ====================
Item                            A0, flow (714.3 ps)  Derivative (740.7 ps)
=============================== ==================== ====================
Window, 35% of the period       250.0 ps             259.2 ps
Setup uncertainty               22.3 ps              22.3 ps
Window inside                   227.7 ps             236.9 ps
Slice share                     175.0 ps             165.0 ps
Top share                       52.7 ps              71.9 ps
=============================== ==================== ====================

The top's share grows by 19.2 ps, and the longer trunk's derates take about
6.0 ps of it at SS. The first routed depth-8 slice (run 028) has a mean
register insertion of 307.4 ps at SS and 207.5 ps at FF, against 236.1
and 160.5 ps in the released slice. The top balances its port registers
against the slice registers, so that insertion lengthens both clock
branches of the credit inputs as well, and its derates take about 11.8 ps
more of W, which leaves an estimate of 1.4 to 7.0 ps. The bank clock
gates therefore leave the register tree, which no longer carries their
lead (run 029), and the insertion fell to 263.0 ps at SS and 179.3 ps at
FF, for an estimated W of 8.6 to 14.2 ps. The slice clock leaves are trimmed on sign-off's
reading of the port paths (design review, T14), and the trunk's and the
slices' insertion are reported at both corners.

15.5 Bank clock lead
--------------------

The kit's view of ``fakeram_256x128`` gives the same clock-to-output
(218 ps), input setup and hold (50 ps) and pin capacitances as that of
``fakeram_256x64``, with twice the word and twice the height. The lead of
the macro clock ahead of the registers pays the macros' input hold and adds
to the read path, and both terms are those of section 9, so the lead
window of 40 to 60 ps and the tree's aim of 54 ps carry over. The derived
budgets at 740.7 ps are listed below, with the terms of section 6.1.

=========== ================================================================ ==========
Stage       Derivation                                                       Left
=========== ================================================================ ==========
S1          740.7 - 22.3 uncertainty - 55 macro setup (derated)              about 510
            - 54 early macro clock - 100 clock-to-output, for the select,
            the fan-out to 18 banks and up to 220 um of wire
Q1          740.7 - 240 SRAM clock-to-output (218 x 1.10) - 130 select,      about 240
            mask and rotation - 80 wire - 50 setup and uncertainty
=========== ================================================================ ==========

Q1 gains the 54-ps lead as well. Its wire term rests on the released
slice's layout, and the first placement of the derivative gives its own.
