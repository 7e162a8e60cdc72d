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

Scan and test mode are given in section 6.

2.1 Clock insertion
-------------------

The clock arrivals inside the builder at the slow and fast corners are listed
below, from the ``clk_core`` and ``clk_fe`` pins, as the route stage and
the flat timing check of run 024 give them on sign-off's parasitics.
Each figure is the mean of the early and late arrival. The pair and
credit registers are in the slices, so their clock is the slice pin's
arrival plus the slice's own insertion.

=================================== ================== ==================
Arrival                             SS                 FF
=================================== ================== ==================
clk_core, top registers, mean       513 ps             354 ps
clk_core, top port registers        within 9 ps of     within 5 ps of
                                    the mean           the mean
Slice pin to slice registers, mean  245.2 ps           164.7 ps
clk_core, slice registers, mean     499 to 505 ps      348 to 352 ps
clk_fe, top registers, mean         160 ps             102 ps
clk_fe, top port registers          within 15 ps of    within 8 ps of
                                    the mean           the mean
=================================== ================== ==================

The registers on port paths are held near the mean, from which the port
budgets of section 5 count. The slice registers arrive 8 to 14 ps before
the top's mean at SS and 2 to 6 ps before it at FF. Each slice pin's leaf
is sized for the slice's own slack on sign-off's parasitics, so the pins
are not even. The Kirkbean-KMB specification, section 6.3, derives the
window of the south credit inputs.

3. Resets
=========

3.1 Sequencing
--------------

Both resets are active low, asserted asynchronously and released inside the
builder through its own synchronizers. A pulse of any width, one cycle
included, is a complete reset. At power-up both resets must be asserted with
both clocks running, and they can be released in either order.

The timing rules of the reset pins are listed below.

=================== ================================================================
Rule                Value
=================== ================================================================
Assertion           reaches every reset synchronizer and each slice's reset register
                    within one clk_core period of the pin, so all slices enter reset
                    within one cycle of each other
Release             synchronized inside, so the pins have no setup or hold window
Pin load            one port buffer per reset pin
Shift mode          synchronized resets held released by test_mode; the pins must be
                    held steady during shift and may change only between patterns
=================== ================================================================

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
   clears it through a synchronizer, on the ``clk_fe`` edge that the
   interface specification gives in section 3.5, so every transfer is seen
   alike on both sides.
2. The beats in the FIFO are discarded and the configuration valid flag is
   cleared.
3. ``s_axis_tready`` rises again once both sides have cleared and the reset
   has ended, within the bound of interface specification section 3.5.

3.3 After each reset
--------------------

The voxelizer must send a configuration packet before the next data packet
after either reset, since a data packet that finds the valid flag clear is
dropped with ``evt_error`` bit 2. The further rules are listed below.

=============== ===================================================================
Reset           What the chip must do
=============== ===================================================================
rst_core_n      Reset the engines with it. The voxelizer can carry on sending
                the packet that the reset cut, since its rest is dropped with
                no event. It sends its configuration packet no earlier than
                the rise of ``s_axis_tready`` that ends the handshake: the
                beats taken before ``s_axis_tready`` falls (interface
                specification, section 3.5) are discarded, so a configuration
                packet sent at once is lost with no event and the data packets
                after it are dropped with evt_error bit 2. The rule counts from
                that rise, or from the edge count given there, not from a
                fall, since ``s_axis_tready`` can already be low for a full
                FIFO when the reset comes. Every tile without its
                evt_tile_done is lost.
rst_fe_n        Restart the voxelizer at a packet boundary. Only the tile being
                fed to a slice is aborted, and answers with evt_tile_done and
                evt_error bits 3 and 6. A packet still wholly in the FIFO, or
                one whose first beat waits in its read register for a free
                slice, is discarded with no event. A configuration packet that the reset
                cuts raises no event beyond those of its earlier beats. Tiles
                fed completely before the reset finish normally.
=============== ===================================================================

4. Pair links
=============

Each pair link runs from the pair register of slice s, at the south edge of
the slice, to the input of engine s, and the credit returns from the engine
to the credit register beside it. The chip must add no register on either
route, because the engines' gather queues assume a fixed link depth of
``LINK_DEPTH`` beats.

Inside the builder each of the 2,440 south pins has exactly one repeater,
placed directly under its slice pin in the south strip, fixed and kept from
repair: a BUFx4 on each of the 2,432 pair outputs and a BUFx8 on each of the
eight credit inputs (specification, section 6.3). Only its threshold voltage
is chosen, pin by pin, for the best slack. No hold buffer may be added on
these routes at the top, so the slices hold their own pair outputs 20 ps past
the clock edge. The credit input has no hold budget of its own: both levels
check its hold with an outside delay of 0 (section 5), and sign-off's timer
leaves the credit inputs +5.6 ps of hold at FF on run 025's layouts, the
ones released in run 026 (specification, section 6.3). The chip must
therefore keep each credit steady until the clock edge, counted as in
section 5: only that margin covers an earlier change.

One credit stands for one beat. ``pair<s>_credit`` returns one credit per
cycle at most, and a credit sampled at the pin can release a beat two cycles
later. A beat is one cycle with ``pair<s>_valid`` not 0.

5. Port budgets
===============

Port budgets count from the builder's reference register for each clock,
the register nearest the mean arrival at its registers (section 2.1), and
hold is checked with an outside delay of 0. The port delays are shares of the
period, so the same numbers hold at every corner, counted from that
register's arrival at the corner. The time left to the chip is listed below.

================== ========== ============== =============== ===============
Ports              Clock      Outside share  A0              B0
================== ========== ============== =============== ===============
s_axis_* in, out   clk_fe     40%            400 ps          400 ps
evt_* out          clk_core   45%            333.3 ps        321.4 ps
pair* out          clk_core   65%            490.7 ps        464.3 ps
pair*_credit in    clk_core   65%            490.7 ps        464.3 ps
================== ========== ============== =============== ===============

In run 024 the pair outputs and the credit inputs meet these budgets at
sign-off, with the top's worst setup at +7.5 ps at SS and worst hold at
+6.5 ps at FF, and flat across both levels as well. The signed-off
figures are in the README's table. The resets are asynchronous and carry
no budget.

Timers differ in how they read an output delay that counts from a
``-reference_pin`` register. OpenROAD's, which sign-off uses, takes the
register's late arrival for setup and its early arrival for hold, with no
shared-path credit. The layout tool's timer takes the early arrival for
setup and the late one for hold, and credits the clock path that the pair
register shares with the reference register. On run 025's layouts the
pair outputs' worst setup at SS reads +67.7 ps in the first and +4.3 ps in
the second, and the worst hold at FF +45.7 ps and +5.3 ps (specification,
section 6.3). The layouts meet both readings. The credit inputs read the
same in both. In the chip's own timing the engines' clock paths take the
reference register's place.

In mode ``shift`` every scan port has 30% of the 5-ns period outside, and the
other ports keep the shares above, taken of the shift period.

6. Scan and test mode
=====================

In mode ``shift`` the 68 chains run from ``scan_in`` to ``scan_out``, in the
order given in the interface specification, section 2. Each chain is clocked
by one clock only, so the two clock pins can be driven from unrelated sources
during shift. Every clock gate has its test enable on ``scan_en``, so every
gated clock runs during shift. With ``test_mode`` high the reset
synchronizers hold their resets released, so shifting never clears a chain.
In mode ``func`` the value of ``scan_out`` is undefined. The chains of run 013
are listed below.

=============== ============ ========== ====================================
Chains          Level        Clock      Flops
=============== ============ ========== ====================================
8s to 8s + 7    slice s      clk_core   1,519 each, the last 1,514
64, 65          top          clk_core   1,777 and 1,778
66, 67          top          clk_fe     1,172 each
=============== ============ ========== ====================================

Every chain holds at most 2,000 flops. The chains are stitched by location
after placement. The top's chains run east along the north strip and back,
so both chains of a clock start and end at the west pins. Every register of
the slice is on a chain. Seventeen registers of the top are not: the flops
of the two reset synchronizers and ``s_axis_tready``, which have an
asynchronous clear and no scan twin, and the twelve first stages of the
ingress synchronizers.

7. Pins, supplies and bumps
===========================

7.1 Signal pins
---------------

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
port lies within that span at a pitch of 0.528 um. The builder routes
signals on M1 to M7 and uses M8 and M9 for power only. Its abstract blocks
every occupied layer over the outline, so no chip signal crosses it below
M8.

7.2 Power pins and bumps
------------------------

The builder has two supplies, ``VDD`` and ``VSS``, and no supply pins on its
edges. The chip connects them on the M9 straps, which the abstract gives as
the pins of ``VDD`` and ``VSS``. The straps are 1.6 um wide and run the full
height of the die, two of each rail under each of its bump columns, 4 um
either side of the column's centre.

The supplies are taken from a flip-chip bump array, with the assumptions
listed below.

=========================== ==================================================
Item                        Value
=========================== ==================================================
Pad                         16 um
Pitch                       50 um in x and in y, for each rail
First VDD bump, centre      x = 15.25 um, y = 25 um
VSS array                   the VDD array shifted by 25 um in x and in y
Bumps used                  every pad that lies wholly on the die
VDD                         30 columns by 5 rows, 150 bumps
VSS                         29 columns by 4 rows, 116 bumps
Feed points of a bump       three points 6 um apart on each of the two M9
                            straps under its pad
=========================== ==================================================

Sign-off takes these feed points from ``signoff/kmb_top_bumps.toml``, which
``scripts/bump_sources.py`` generates from the die size (``make
signoff/kmb_top_bumps.toml``). A chip whose bumps lie elsewhere must run the
IR analysis again with its own.

7.3 IR drop
-----------

The static IR-drop limit of the requirement is 3% per rail, counted from the
bumps above. The drops of the two levels add, so the limit is shared out:
0.5% in the slices and 2.5% at the top, 3% together. The package and the
bumps need their own share outside it. The 144 SRAM macros alone draw at
least 230 mW in the IR analysis, an estimate from their typical-only view.
The measured drops and power are given in the README.

8. Hand-off views
=================

8.1 Files
---------

``make views`` builds the views of both revisions from their routed
databases, A0 first and then B0, one after the other. ``make views-a0`` and
``make views-b0`` build one revision. A0 is built from the A0 layouts, and
B0 from the layouts of the ECO rounds. The views are written under
``build/views/a0/`` and ``build/views/b0/``, each with the files listed
below for both levels (``kmb_slice`` and ``kmb_top``).

=========================== ======================================================
File                        Content
=========================== ======================================================
<level>.gds                 layout; the top's has the slice merged in, and the
                            SRAM macros are cells without layout, as the kit has
                            none
<level>.lef                 abstract with outline, pins and obstructions
<level>.v                   netlist; ``kmb_top.v`` holds the top and then the
                            ``kmb_slice`` module that it instantiates eight times
<level>_ss.lib              timing model at SS, mode func
<level>_tt.lib              timing model at TT, mode func
<level>_ff.lib              timing model at FF, mode func
<level>.spef                extracted parasitics
<level>_func.sdc            standalone constraints of mode func
<level>_shift.sdc           standalone constraints of mode shift
manifest.txt                revision, period, source layouts and the sums of the
                            files above
=========================== ======================================================

The timing models are written at the revision's period without port
drivers, each corner in a session of its own, and the top's with the slice's
model of the same corner. The models and the SPEF are written on
parasitics extracted as sign-off extracts them, since the layout tool's own
extraction put the slice's clock about 3 ps early at FF and so hid hold
at the slice pins. The kit has one extraction rule set, so one SPEF of
each level serves SS, TT and FF. The top's SPEF is read together with the
slice's for each ``u_slice_s`` instance.

8.2 Standalone constraints
--------------------------

Each SDC of the views stands alone. It is read at SS on the netlist and SPEF
of the views at the revision's period and written out with every value
resolved, so it sources no file and its port delays are numbers. Every port
delay counts from its clock's arrival at a ``-reference_pin`` register, the
one nearest the mean arrival of the clock tree. The pin is kept rather than
a slow-corner latency folded into the numbers, so that the budgets follow
the tree at TT and FF too. The head of each file names its source, the files
it was timed on, the revision and the periods, and gives the mean arrival
and the reference pin's arrival of each clock at SS.

Sign-off chooses its reference registers again in each corner's session,
on the same parasitics. The flat timing check across both levels (``make
flat-timing``) reads the standalone SDC of the revision, and in run 024
it found the same arrival of the reference register of ``clk_core`` at SS
as the top's own session (512.0 ps).

``make views-check`` reads every standalone SDC in a session of its own and
requires exactly the worst setup and hold slacks of its source.
``VIEW_CHECK_BAD=1`` drops the reference pins, and the check then fails.

9. Revisions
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
The clock insertion of section 2.1 holds for B0 too, since the ECO leaves
the clock tree, its loads and its wires as they are.
The netlist, the timing models, the parasitics and the layout differ between
them. The sign-off state of each revision is given in the README's table.
