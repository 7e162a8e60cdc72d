.. ----------------------------------------------------------------------
.. interface.rst  Ports, packets and events of Kirkbean-KMB
.. ----------------------------------------------------------------------

==========================
Kirkbean-KMB interface
==========================

1. Overview
===========

Kirkbean-KMB takes voxels on a 256-bit AXI4-Stream in the ``clk_fe`` domain
and returns, for every site of every tile, the (kernel offset, input row,
output row) triples of its active neighbours on eight credit-controlled pair
ports in the ``clk_core`` domain. This document gives everything that is
visible at the ports of ``kmb_top`` and of ``kmb_slice``, with enough detail
to write a checker from it. Sizes are given for ``COLUMN_DEPTH`` = 4 unless a
formula is shown.

The parameters below are fixed for the delivered design.

============== ======= ===============================================
Parameter      Value   Meaning
============== ======= ===============================================
COLUMN_DEPTH   4       slots (z positions) per column, 4 or 8
TILE_SIZE      48      columns per tile edge, halo included
LINK_DEPTH     16      pair credits per slice after reset
FEED_CREDITS   8       feed credits per slice after reset
SLICES         8       slices, numbered 0 to 7 from the west
============== ======= ===============================================

2. Top ports
============

The ports of ``kmb_top`` are listed below. ``s`` runs from 0 to 7. All
outputs are driven from registers, the pair ports through repeaters only.

==================== ===== ======= ========= =========================================
Port                 Dir   Width   Clock     Function
==================== ===== ======= ========= =========================================
clk_core             in    1                 core clock, 1.35 GHz (A0), 1.40 GHz (B0)
clk_fe               in    1                 ingress clock, 1.0 GHz
rst_core_n           in    1       async     core reset, active low
rst_fe_n             in    1       async     ingress reset, active low
s_axis_tdata         in    256     clk_fe    four voxel lanes or a configuration beat
s_axis_tuser         in    1       clk_fe    configuration packet, read on a packet's first beat
s_axis_tlast         in    1       clk_fe    last beat of a packet
s_axis_tvalid        in    1       clk_fe    beat valid
s_axis_tready        out   1       clk_fe    beat accepted when high with tvalid
evt_tile_done        out   8       clk_core  bit s pulses once per tile completed by slice s
evt_error            out   8       clk_core  error pulses, see section 7
pair<s>_valid        out   8       clk_core  lane valid bits, lanes 0 upward
pair<s>_kernel       out   40      clk_core  lane i kernel offset in bits 5i+4:5i
pair<s>_in_row       out   128     clk_core  lane i input row in bits 16i+15:16i
pair<s>_out_row      out   128     clk_core  lane i output row in bits 16i+15:16i
pair<s>_credit       in    1       clk_core  one credit returned when high for a cycle
scan_en              in    1                 scan shift enable, 0 in functional mode
test_mode            in    1                 test mode, 0 in functional mode
scan_in              in    68                scan chain inputs
scan_out             out   68                scan chain outputs
==================== ===== ======= ========= =========================================

Scan chain ``8s + c`` (c = 0 to 7) is chain c of slice s. Chains 64 and 65
hold the top's ``clk_core`` registers and chains 66 and 67 its ``clk_fe``
registers. In functional mode ``scan_out`` is undefined for the purpose of
checking and is not compared.

3. Ingress
==========

3.1 Beats and packets
---------------------

A beat is transferred on a rising ``clk_fe`` edge at which ``s_axis_tvalid``
and ``s_axis_tready`` are both high. A packet is the beats up to and including
the one with ``s_axis_tlast`` high. ``s_axis_tuser`` on the first beat of a
packet selects its kind: 1 for a configuration packet, 0 for a data packet.
``s_axis_tuser`` on later beats is ignored. ``s_axis_tready`` never depends
combinationally on ``s_axis_tvalid``.

3.2 Voxel lanes
---------------

A data beat carries four 64-bit voxel lanes, lane i in
``s_axis_tdata[64i+63:64i]``. Lanes are taken in the order 0 to 3, and a lane
with its valid bit low is skipped, so any pattern of valid lanes is allowed.
The fields of a lane are shown below.

======== ============ ===========================================================
Bits     Field        Meaning
======== ============ ===========================================================
11:0     x            grid column x, unsigned
23:12    y            grid column y, unsigned
27:24    z            slot in the column, unsigned
42:28    row          input feature row, relative to the tile's input row base
62:43    reserved     ignored
63       valid        lane holds a voxel
======== ============ ===========================================================

A data packet is one tile. Its voxels must arrive in strictly increasing
order of the key (x, y, z), x most significant, so the voxels of one column
are adjacent. A data packet may hold no voxel at all, and is then a tile with
no sites.

3.3 Configuration packets
-------------------------

A configuration packet has exactly two beats. Its fields are listed below;
bits not listed are ignored. The origin is the grid column of the tile's local
column (0, 0), which is halo, so it can be negative.

====== ========== ========= ======================================================
Beat   Bits       Field     Meaning
====== ========== ========= ======================================================
0      11:0       extent_x  grid columns in x, 1 to 4095
0      23:12      extent_y  grid columns in y, 1 to 4095
0      27:24      extent_z  slots in z, 1 to 15
0      44:32      origin_x  tile origin x, two's complement
0      60:48      origin_y  tile origin y, two's complement
0      255:248    key       8'hC1
1      15:0       in_base   input feature row base
1      31:16      out_base  output feature row base
====== ========== ========= ======================================================

A configuration packet is well formed when beat 0 has ``s_axis_tlast`` low,
beat 1 has it high, the key is 8'hC1 and no extent is 0. It then loads all
fields at once and sets the configuration valid flag. Each of the cases below
clears the flag, keeps the old fields and raises an error event.

================================================== ============ =========================
Case                                               evt_error    Beats dropped
================================================== ============ =========================
beat 0 has s_axis_tlast high, whatever its fields  bit 1 only   none (the packet ended)
wrong key or an extent of 0                        bit 0        rest of the packet
more than two beats                                bit 0        rest of the packet
================================================== ============ =========================

A configuration applies to every data packet that follows it, until the next
configuration packet. The configuration valid flag is also cleared by a
``clk_core`` reset and by every ingress reset handshake (section 3.5),
whichever domain was reset.

3.4 Data packets and the distributor
------------------------------------

A data packet that starts while the configuration valid flag is clear is
dropped up to its last beat and raises ``evt_error`` bit 2 once, when its
first beat leaves the FIFO. Otherwise it is assigned to a slice: the next
slice after the one assigned last, in the order 0 to 7 and round again, that
has a free tile buffer. A slice has a free tile buffer while fewer than two of
its tiles are outstanding, where a tile is outstanding from its header until
its ``tile_done``. While no slice has a free buffer the distributor waits. The
ingress FIFO then fills (section 3.5) and ``s_axis_tready`` falls. The first
slice assigned after a ``clk_core`` reset is slice 0.

3.5 Resets
----------

The ingress FIFO holds eight beats and its read register a ninth, so nine
beats of a packet that waits for a slice are taken before ``s_axis_tready``
falls. Its write side is in ``clk_fe`` and its read side in ``clk_core``. Each
side is reset by its own domain's reset, and the two sides take part in a
four-phase handshake after any reset:

1. The side in reset stops and freezes its pointer.
2. It requests a clear from the other side, which stops and acknowledges.
3. Both pointers are cleared, the FIFO contents are discarded, and the
   configuration valid flag is cleared.
4. Neither ``s_axis_tready`` nor the read side resumes until both clears are
   acknowledged and the requesting reset has ended.

This holds for a reset pulse of any width, 1 cycle included. ``s_axis_tready``
is a ``clk_fe`` register. ``rst_fe_n`` clears it asynchronously.
``rst_core_n`` clears it through a two-stage synchronizer in ``clk_fe`` and
the ready register, so it falls at the third ``clk_fe`` edge after the
assertion (the fourth where the first edge comes too close to the assertion),
and the voxelizer and the ingress always agree on each transfer. The up to
three beats (four) accepted between the assertion of ``rst_core_n`` and the
fall of ``s_axis_tready`` are counted by the write side for packet tracking
and then discarded.

``s_axis_tready`` rises within 15 ``clk_core`` periods plus 16 ``clk_fe``
periods of the release of the last reset: 27.1 ns with ``clk_core`` at 1.35
GHz and 26.7 ns at 1.40 GHz, with ``clk_fe`` at 1.0 GHz. The bound allows one
more period at each synchronizer for a change too close to its edge, and a
core reset that comes while an earlier handshake is being acknowledged, which
waits for that acknowledgement to drop. A reset that comes after the previous
handshake has ended gives 13 and 12 periods: 21.6 ns and 21.3 ns.

The write side keeps an in-packet flag, which only ``rst_fe_n`` clears. The
effect of each reset alone is given below.

=============== ====================================================================
Reset           Effect seen at the ports
=============== ====================================================================
rst_core_n      All slices, the distributor, the configuration, the events and the
                credit counters are cleared. Pair ports carry no beat until new
                tiles arrive. The rest of a packet that the reset cut is dropped
                up to its last beat, with no event. The next packet starts clean
                and, being data, is dropped with ``evt_error`` bit 2 until a
                configuration packet arrives.
rst_fe_n        The FIFO contents are discarded. Only a data packet that was
                being passed to a slice is cut: the distributor raises
                ``feed_abort`` and ``evt_error`` bit 3, and the slice answers
                with ``tile_done`` and ``tile_error`` bit 2 (``evt_error``
                bit 6), with no pairs for that tile. A data packet whose first
                beat waits in the read register for a free slice is discarded
                with no event, like a packet wholly in the FIFO. A
                configuration packet that the reset cuts raises no event
                beyond those its earlier beats raised. The configuration valid
                flag is cleared, as by every handshake. The voxelizer must
                restart at a packet boundary.
=============== ====================================================================

The engines must be reset together with ``rst_core_n``, since the credit
counters restart at ``LINK_DEPTH``.

4. Slice ports
==============

The ports of ``kmb_slice`` are listed below. Every slice port but
``rst_core_n`` is registered inside the slice, and every wire between the
distributor and a slice is registered at both ends. ``rst_core_n`` comes
from a register of the top that stands at the slice's reset pin, and the
slice uses it as its synchronous reset without a register of its own.

==================== ===== ======= ============================================
Port                 Dir   Width   Function
==================== ===== ======= ============================================
clk_core             in    1       core clock
rst_core_n           in    1       core reset, synchronous to clk_core
feed_valid           in    1       feed beat valid
feed_header          in    1       the beat is a tile header
feed_last            in    1       the beat is the tile's last data beat
feed_abort           in    1       abort the tile being filled, with feed_valid low
feed_data            in    256     header fields or four voxel lanes
feed_credit          out   1       one feed credit returned when high
tile_done            out   1       one pulse per tile, in tile order
tile_error           out   4       tile flags with tile_done, bit 3 alone
pair_valid           out   8       as pair<s>_valid
pair_kernel          out   40      as pair<s>_kernel
pair_in_row          out   128     as pair<s>_in_row
pair_out_row         out   128     as pair<s>_out_row
pair_credit          in    1       as pair<s>_credit
scan_en              in    1       scan shift enable
test_mode            in    1       test mode
scan_in              in    8       scan chain inputs
scan_out             out   8       scan chain outputs
==================== ===== ======= ============================================

4.1 Feed
--------

A tile is a header beat (``feed_valid`` and ``feed_header`` high) followed by
its data beats, the last of which has ``feed_last`` high. A tile with no voxel
has one data beat with no valid lane. Data beats carry the four voxel lanes as
they arrived at the ingress. The header fields are listed below.

========== ========== ===================================
Bits       Field      Meaning
========== ========== ===================================
12:0       origin_x   tile origin x, two's complement
28:16      origin_y   tile origin y, two's complement
43:32      extent_x   grid columns in x
59:48      extent_y   grid columns in y
67:64      extent_z   slots in z
95:80      in_base    input feature row base
111:96     out_base   output feature row base
========== ========== ===================================

Each feed beat, header or data, spends one of the distributor's
``FEED_CREDITS`` credits for that slice, and the slice returns it with a
one-cycle ``feed_credit`` pulse when the beat leaves its input queue.
``feed_abort`` is a one-cycle pulse with ``feed_valid`` low, sent after the
header and instead of the rest of a tile, and costs no credit.

4.2 Scatter and tile buffers
----------------------------

A voxel's local column is ``lx = x - origin_x``, ``ly = y - origin_y``. It is
out of range, dropped, and flagged in ``tile_error`` bit 1, when
``lx`` or ``ly`` is outside 0 to 47, ``x >= extent_x``, ``y >= extent_y``,
``z >= extent_z`` or ``z >= COLUMN_DEPTH``. An in-range voxel whose key
(lx, ly, z) is not greater than that of the last voxel kept in the tile is
dropped and flagged in ``tile_error`` bit 0. Every other voxel is kept.

The kept voxels of a column fill its word, slot z holding the valid bit and
the 15-bit row. Column (lx, ly) is stored in bank ``3(lx mod 3) + (ly mod 3)``
at address ``16(lx div 3) + (ly div 3)`` of the tile's buffer. Each slice has
two buffers, which take tiles alternately, starting with buffer 0 after
reset. One buffer fills while the other is queried. When a beat completes
columns of several banks, their writes go in parallel, and a column for a bank
whose write queue is full holds the feed until it has room. No voxel is lost,
and the order of writes between banks is free, since a tile's query starts
only after all its writes have completed.

4.3 Sites and pairs
-------------------

A site is a kept voxel whose column has ``lx`` and ``ly`` in 1 to 46. The
outer ring of columns is halo: its voxels are neighbours only. For a site at
(lx, ly, z), each of the 27 offsets (dx, dy, dz) in {-1, 0, 1} is active when
slot z+dz (0 to ``COLUMN_DEPTH``-1) of column (lx+dx, ly+dy) holds a kept
voxel. The site itself is always active, with k = 13. Each active offset gives
one triple:

* kernel offset ``k = 9(dx+1) + 3(dy+1) + (dz+1)``;
* input row ``(in_base + row of the neighbour) mod 65536``;
* output row ``(out_base + row of the site) mod 65536``.

A site's triples are sent in ascending k, eight to a beat in lanes 0 upward,
so a site with n active neighbours takes ceil(n/8) beats and only its last
beat can be partial. No beat mixes two sites. Sites are sent in ascending
(lx, ly, z), lx most significant, and tiles in the order in which they were
fed. In a lane whose valid bit is low, the kernel and both rows are 0, and
with ``pair_valid`` = 0 all pair outputs are 0.

4.4 Credits
-----------

After a ``clk_core`` reset each slice holds ``LINK_DEPTH`` credits. Each beat
(``pair_valid`` not 0 for one cycle) spends one. A cycle with
``pair_credit`` high returns one, and a credit and a beat in the same cycle
leave the count unchanged. A credit sampled at a rising edge is added at the
next edge and can release a beat at the edge after that. A credit that would
raise the count above ``LINK_DEPTH`` is discarded and pulses ``tile_error``
bit 3 (``evt_error`` bit 7).

4.5 Tile completion
-------------------

A tile becomes ready for its query once its last feed beat has been taken and
its writes have completed. Tiles are queried in the order in which they were
fed. ``tile_done`` pulses for exactly one cycle per tile, in tile order, in a
cycle after the tile's last pair beat has been on the pins, and never in the
cycle of another tile's ``tile_done``. The next tile's beats can precede this
``tile_done``, so it does not mean that the pair port is idle. ``tile_error``
bits 0 to 2 are valid with ``tile_done``. An aborted tile's buffer is emptied
at once, it sends no pairs, and its ``tile_done`` follows that of the older
tile in the other buffer, if any. Its ``tile_error`` has bit 2 set, and bits 0
and 1 as they stood when it was aborted.

5. Timing of a site
===================

A site's latency counts from the edge at which the macros take its window
address (for a later site of the same column, two edges before it enters the
select stage) to the edge that puts its last beat at the pins, with credits
available and no beat of an earlier site waiting. It is at most 8 cycles.
When a slice has at most eight active neighbours at each site and credits
return at once, it sends one site per cycle.

6. Conflicts
============

The cases in which two requests meet on one resource are settled as follows.

================================== ==============================================
Case                               Outcome
================================== ==============================================
Columns of one beat in one bank    queued in the bank's write queue, in order;
                                   the feed holds while a queue is full
Writes to different banks          order free; all complete before the query
Query and scatter on one slice     different buffers, so different macros
A credit with a beat               count unchanged
Credit above LINK_DEPTH            discarded, evt_error bit 7
Configuration between tiles        applies to the next data packet; tiles
                                   already fed keep their header's fields
All slices busy                    the distributor waits; tready falls when the
                                   FIFO is full
Reset in mid-packet                see section 3.5
Abort while the other buffer is    the abort's tile_done waits for the older
being queried                      tile's tile_done, in a later cycle
tile_done of several slices        separate bits of evt_tile_done, same cycle
Errors in one cycle                OR-ed into one pulse of each evt_error bit
================================== ==============================================

7. Events
=========

``evt_tile_done[s]`` pulses for one cycle for each tile that slice s
completes, aborted tiles included. ``evt_error`` bits pulse for one cycle, as
listed below. A slice's bits 4 to 6 are raised with its ``tile_done``.

===== ================================================================
Bit   Event
===== ================================================================
0     configuration packet malformed (key, extent or length)
1     configuration packet truncated (one beat)
2     data packet dropped: no valid configuration
3     data packet cut by an ingress reset, tile aborted
4     voxel dropped out of order (tile_error bit 0)
5     voxel dropped out of range (tile_error bit 1)
6     tile aborted by its slice (tile_error bit 2)
7     pair credit above LINK_DEPTH (tile_error bit 3)
===== ================================================================

After either reset, all ``evt_*`` outputs and pair outputs are 0 until new
events or beats occur, and ``s_axis_tready`` is 0 until the handshake of
section 3.5 completes.
