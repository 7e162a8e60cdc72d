.. ----------------------------------------------------------------------
.. integration.rst  Kirkbean-KMB chip integration notes
.. ----------------------------------------------------------------------

==================================
Kirkbean-KMB integration notes
==================================

1. Design
=========

Kirkbean-KMB is the kernel-map builder of the lidar detection accelerator.
One builder sits on the chip between the voxelizer and the eight
sparse-convolution engines. It takes voxels from the voxelizer on a 256-bit
AXI4-Stream in ``clk_fe`` and feeds engine s through pair port s in
``clk_core``. The ports, packets and events are given in the interface
specification, and the structure and budgets in the Kirkbean-KMB
specification.

2. Clocks and modes
===================

The two clocks are asynchronous to each other. ``clk_fe`` is the voxelizer's
clock and runs at 1.0 GHz. ``clk_core`` is the engines' clock and runs at
1.35 GHz in A0 and 1.40 GHz in B0. The pair links are synchronous, so each
engine's input and credit registers must be clocked by the same ``clk_core``
tree, balanced against the insertion delay that the builder's Liberty views
give for its clock pin.

The modes are set at the pins as listed below.

====== ========== ========= ============================================
Mode   scan_en    test_mode Clocks
====== ========== ========= ============================================
func   0          0         clk_core 1.35 or 1.40 GHz, clk_fe 1.0 GHz
shift  1          1         both 200 MHz
====== ========== ========= ============================================

In mode ``shift`` the 68 chains of at most 2,000 flops each run from
``scan_in`` to ``scan_out``, in the order given in the interface
specification, section 2. Each chain is clocked by one clock only, so the two
clock pins can be driven from unrelated sources during shift.

3. Resets
=========

3.1 Sequencing
--------------

Both resets are active low, asserted asynchronously and released inside the
builder through its own synchronizers. A pulse of any width, one cycle
included, is a complete reset. At power-up both resets must be asserted with
both clocks running, and they can be released in either order.

The engines must be reset together with ``rst_core_n`` on ``clk_core``,
because their gather queues and the builder's credit counters start
together. After a core reset each slice holds ``LINK_DEPTH`` = 16 credits,
and an engine must return no credit before it has received a beat. A credit
that would raise a count above 16 is discarded and raises ``evt_error``
bit 7.

3.2 Ingress handshake
---------------------

The two sides of the ingress FIFO go through a four-phase reset handshake
after either reset. Seen from the voxelizer it runs as follows:

1. ``s_axis_tready`` falls. ``rst_fe_n`` clears it at once. ``rst_core_n``
   clears it on a ``clk_fe`` edge a few cycles later, through a synchronizer,
   so every transfer is seen alike on both sides.
2. The beats in the FIFO are discarded and the configuration valid flag is
   cleared.
3. ``s_axis_tready`` rises again once both sides have cleared and the reset
   has ended.

Beats accepted between the assertion of ``rst_core_n`` and the fall of
``s_axis_tready`` are discarded with the rest of their packet.

3.3 After each reset
--------------------

The voxelizer must send a configuration packet before the next data packet
after either reset, since a data packet that finds the valid flag clear is
dropped with ``evt_error`` bit 2. The further rules are listed below.

=============== ===================================================================
Reset           What the chip must do
=============== ===================================================================
rst_core_n      Reset the engines with it. The voxelizer can carry on sending,
                since the rest of a packet that the reset cut is dropped with no
                event. Every tile without its evt_tile_done is lost.
rst_fe_n        Restart the voxelizer at a packet boundary. The tile being fed
                to a slice is aborted and answers with evt_tile_done and
                evt_error bits 3 and 6. A packet still wholly in the FIFO is
                discarded with no event. Tiles fed completely before the reset
                finish normally.
=============== ===================================================================

4. Pair links
=============

Each pair link runs from the pair register of slice s, at the south edge of
the slice, to the input of engine s, and the credit returns from the engine
to the credit register beside it. The south routes of the builder carry
repeaters only, so these registers are the link's end points. The chip must
add no register on either route, because the engines' gather queues assume a
fixed link depth of ``LINK_DEPTH`` beats.

One credit stands for one beat. ``pair<s>_credit`` returns one credit per
cycle at most, and a credit sampled at the pin can release a beat two cycles
later. A beat is one cycle with ``pair<s>_valid`` not 0.

5. Port budgets
===============

Port budgets count from the mean clock arrival at the builder's port
registers, and hold is checked with an outside delay of 0. The time left to
the chip is listed below.

================== ========== ============== =============== ===============
Ports              Clock      Outside share  A0              B0
================== ========== ============== =============== ===============
s_axis_* in, out   clk_fe     40%            400 ps          400 ps
evt_* out          clk_core   45%            333.3 ps        321.4 ps
pair* out          clk_core   65%            490.7 ps        464.3 ps
pair*_credit in    clk_core   65%            490.7 ps        464.3 ps
================== ========== ============== =============== ===============

The builder keeps its south paths within B0's 250 ps in both revisions, so
the chip gets 490.7 ps at A0, more than 65% of its period. The resets are
asynchronous and carry no budget.

6. Pins, supplies and bumps
===========================

The die is 1496.448 x 246.24 um, long edges north and south. The pins lie on
the edges listed below.

======= ============================================================ ======= =====
Edge    Pins                                                         Count   Layer
======= ============================================================ ======= =====
North   ingress, clocks, resets and evt_error at the centre,         280     M5
        evt_tile_done[s] above slice s
South   pair port s under slice s, 305 pins each                     2,440   M5
West    scan_en, test_mode, scan_in, scan_out                        138     M4
East    none                                                         0
======= ============================================================ ======= =====

Slice s spans x = 12.096 + 186.192 s to 187.92 + 186.192 s um, and its pair
port lies within that span at a pitch of 0.528 um. The builder routes signals on M1 to M7 and uses M8 and M9
for power only. Its abstract blocks every layer over the outline, so no chip
signal crosses it.

The supplies are taken from a flip-chip bump array on the M9 straps. Each
rail has a 16-um bump pad every 50 um in both directions, and the VSS array is
offset from the VDD array by 25 um in x and in y. The builder's static IR drop
of 3% per rail is counted from these bumps, 0.5% in the slices and 2.5% at
the top, so the package and the bumps need their own share outside it. The
144 SRAM macros alone draw at least 230 mW in the IR analysis, an estimate
from their typical-only view. Measured power is given in the README.

7. Hand-off views
=================

``make views`` builds the views of both revisions from their routed
databases. It writes them under ``build/views/a0/`` and ``build/views/b0/``,
with the files listed below.

======================== =========================================================
File                     Content
======================== =========================================================
kmb_top.gds              layout, with the slices merged in; the SRAM macros are
                         cells without layout, as the kit has none
kmb_top.lef              abstract with outline, pins and obstructions
kmb_top_ss.lib           timing model at SS, mode func
kmb_top_tt.lib           timing model at TT, mode func
kmb_top_ff.lib           timing model at FF, mode func
kmb_top.v                netlist of kmb_top, with the kmb_slice netlist
kmb_top.spef             parasitics of the top
kmb_slice.spef           parasitics of the slice, for each u_slice_s instance
kmb_top_func.sdc         constraints of mode func
kmb_top_shift.sdc        constraints of mode shift
======================== =========================================================

The kit has one extraction set, so each level has one SPEF for every corner.

Only ``build/views/a0/`` exists until the B0 revision is built. The two SDC
files source the port-budget helper of the sign-off command
(``at_mean_arrival``), so a chip flow without it must replace those lines
by the clock arrivals that it measures at the builder's port registers.

8. Revisions
============

Two revisions ship, and both databases are delivered with their own views.

======= ========== ===========================================================
Rev.    clk_core   Build
======= ========== ===========================================================
A0      1.35 GHz   full implementation, signed off at 740.7 ps
B0      1.40 GHz   timing ECO on the routed A0 database, signed off at 714.3 ps
======= ========== ===========================================================

The ECO keeps the RTL, the outline, the pins, the macro and slice placement,
the power grid and the clock tree of A0. Both revisions therefore have the
same abstract, pins and bump array, and the chip floorplan holds for either.
The netlist, the timing models, the parasitics and the layout differ between
them.
