.. ----------------------------------------------------------------------
.. design_review.rst  Faults found in the specification and their fixes
.. ----------------------------------------------------------------------

==============================
Kirkbean-KMB design review
==============================

1. Findings
===========

Before design work the specification was checked by working concrete cases
through it: area and pin counts against the floorplan, timing budgets across
the level boundary and the corners, the clocking and the power grid, and the
design's own hazards. Each fault below was shown by a failing case and is
fixed in the Kirkbean-KMB specification. The last column names the run or
test that covers each one.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 28 21

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The column search over 2,116 bits, nine addresses and up to 180 um of
       wire to macro pins with 50 ps setup and a 40 to 60 ps early clock
       need 650 to 750 ps at SS, against about 490 ps at B0.
     - serious
     - Split into S0 search, one column ahead, and S1 address with the
       select alone.
     - placed and routed slice timing at 714.3 ps, runs 005 and 010 (no
       S0 or S1 path among the worst)
   * - R2
     - A stall at the edge after a read closed the window gate, so the macro
       then read the next column (or X) and the sites of the read column
       were lost.
     - serious
     - Three window entries, every read captured in the cycle after it, and
       a read started only with an entry free.
     - ``+test=credits``, ``+test=dense``
   * - R3
     - A 2-cycle core reset cleared the read pointer while the write pointer
       stood at 6, so six stale beats were read again as a new packet, and
       ``s_axis_tready`` stayed high into the reset.
     - serious
     - Four-phase reset handshake between the FIFO sides, FIFO contents
       discarded, ``s_axis_tready`` cleared by either reset.
     - ``+test=reset_core``, ``+test=reset_fe``
   * - R4
     - After a core reset in mid-tile the next beat was taken as a new
       packet with reset bases, and after an ingress reset the slice could
       not drop the fragment.
     - serious
     - In-packet flag cleared by ``rst_fe_n`` alone, configuration valid
       flag, ``feed_abort`` answered before the buffer is freed, an
       ``evt_error`` bit for every error.
     - ``+test=reset_core``, ``+test=reset_fe``, ``+test=errors``
   * - R5
     - The macro's Liberty view charges 2.69 pJ every clock cycle, so a
       free-running bank draws 3.8 mW, not 1.6 mW, and 144 banks 0.54 W.
     - serious
     - Macro clock gated by its enable in ``kmb_bank_ram``, IR judged with
       each SRAM at no less than 1.6 mW.
     - run 010: each bank 0.475 to 0.499 mW on the workload, topped up
       by 1.13 mW, slice IR 0.438%
   * - R6
     - With bumps alternating between the rails every 50 um, each rail had
       half the bumps, and the top's drop scaled to 2.2 to 3.0% against a
       2.0% share.
     - serious
     - Shares of 0.5% in the slice and 2.5% at the top, a bump every 50 um
       for each rail, given as the M9 strap points under a 16-um pad.
     - run 010 (slice 0.438%), run 012 (top 1.539%)
   * - R7
     - M6 and M8 both run east to west, so a slice M6 strap with no M8
       strap above it had no via, and its drop was counted at neither level.
     - serious
     - Vertical M7 straps over the slices cross every slice M6 pin and join
       M8 and M9.
     - run 012, grid and ir checks at the top
   * - R8
     - Gaining 26 ps on a path closed at 740.7 ps takes about three cell
       changes, and the compactor alone has about 170 such endpoints, too
       many for the 4% touch limit. A 20% SLVT aim left B0 about 4 points.
     - serious
     - A0 synthesized, placed, clocked and repaired at 714.3 ps, signed off
       at 740.7 ps, paths missing 714.3 ps counted at A0, A0 SLVT at most
       31%.
     - timing at 714.3 ps in every run record; the touched-instance
       count and SLVT share of each B0 level, ``make eco-check``
   * - R9
     - The stage table had seven registers, not six, and the eighth site of
       a full column reached the pins 13 edges after its column's read began.
     - minor
     - Latency counted from the edge at which the macros take a site's
       window address, 5 cycles for one beat and 8 for four.
     - latency checks bound into ``kmb_query``, ``kmb_compactor`` and
       ``kmb_scatter`` (``tests/latency_checks.sv``) over the dense,
       credits, stall and workload runs (``make latency``)
   * - R10
     - The south budget left out the setup uncertainty: 237 ps at A0 and
       228.6 ps at B0, not 259 and 250 ps, against 240 to 252 ps of RVT
       path.
     - minor
     - LVT or SLVT for the pair register, output buffer and repeater, and
       A0 constrained to B0's window at the south ports.
     - runs 010 and 011 and ``scripts/flat_timing.tcl``; the south ports
       still miss at the top, listed in ``signoff/pending``
   * - R11
     - A repeated column replaced the earlier word, and x = 48 wrapped to
       address 0.
     - minor
     - The scatter checks order and range, drops the voxel and raises
       ``tile_error``.
     - ``+test=config``, ``+test=voxels``, ``+test=edges``
   * - R12
     - The kit's SRAM model ORs a write into the old word and drives X with
       the enable low, so a reused buffer showed ghost sites.
     - minor
     - Project model with replacing writes, named to sign-off, and read
       data used only in the cycle after a read.
     - ``+test=workload``, ``+test=backpressure`` on RTL; gate simulation
       of the slice netlists in run 010

2. Second reading
=================

A second reading of the specification found the three cases below. They are
fixed in the Kirkbean-KMB specification, section 3.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 28 21

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - After an ingress reset alone, the next data packet was built with the
       previous tile's row bases, since only a core reset or a malformed
       configuration cleared the configuration valid flag.
     - serious
     - Every ingress reset handshake clears the flag, whichever domain was
       reset.
     - ``+test=reset_fe``
   * - C2
     - A core reset dropped ``s_axis_tready`` asynchronously while the
       voxelizer ran on, so the two ends could disagree on the last beat of
       a packet.
     - serious
     - ``s_axis_tready`` falls on a ``clk_fe`` edge through a two-stage
       synchronizer of the core reset, and the write side keeps counting
       accepted beats.
     - ``+test=reset_core``
   * - C3
     - An aborted tile's ``tile_done`` could overtake the older tile's in
       the same slice, or fall in the same cycle and merge with it.
     - serious
     - Exactly one ``tile_done`` per tile in tile order, an abort's answer
       held behind the older tile's in a later cycle.
     - ``+test=abort``, ``+test=reset_fe``

3. Column depth and slice floorplan
===================================

The first synthesis set ``COLUMN_DEPTH`` to 4 (run 001), which changed the
banks and the slice floorplan. The change was checked in the same way, by
working the outline, the pins and the placed timing through the new sizes.
The cases found are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 28 21

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - Two tiers of nine 42-um banks across 208.4 um at 58% give a slice
       178.2 um high, and eight such slices a die of about 1,755 x 216 um,
       8.1:1 against the required 6:1.
     - serious
     - The banks stand as nine facing pairs, bank b of both buffers around
       one pin channel, in a 3 x 3 grid, and the slice is 175.8 x 209.5 um.
       The die is 6.08:1.
     - runs 003 and 005, ``scripts/check_floorplan.py``
   * - D2
     - The 305 pair pins at 13 M5 tracks need 190 um of the south edge, more
       than the narrower slice has.
     - serious
     - Pair and feed pins at 11 tracks (0.528 um), each top pin directly
       under its slice pin.
     - run 005, ``scripts/check_floorplan.py``
   * - D3
     - The tile-done registers above the outer slices took their reset from
       one register at the centre, and missed 714.3 ps by 11 ps at the top's
       placement.
     - minor
     - Each slice's event stages take that slice's reset register, which
       stands at the slice's reset pin.
     - run 006

4. Review of the closure changes
================================

The split of the south window between slice and top and the balancing of
the slice clocks at both corners were checked in the same way, by working
the window through both levels and both corners with the figures of run 013.
The cases found are listed below. The split and the miss that it leaves are
derived in the Kirkbean-KMB specification, section 6.3.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 28 21

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - The slice's share of 175 ps leaves the top 61.9 ps at A0 and 52.7 ps
       at B0. That cannot pay the repeater, the derates on the clock trunk
       and the offset between slice and top registers for both the credit
       inputs and the pair outputs, which pull the offset in opposite
       directions. The shortfall is about 27 ps.
     - high
     - The trunk is built by hand, the credit cone is SLVT, the credit
       repeater is a BUFx8 and the slice leaves are aimed apart at the two
       corners, which took the miss from 27 ps to 7 ps at each corner. The
       rest is derived in the specification and stands in
       ``signoff/pending``.
     - runs 013 and 014, sign-off of the top (run 015)
   * - T2
     - With RVT and LVT cells in its cone, ``pair_credit`` cannot meet the
       hold of -20 ps at FF together with the setup at SS, since those cells
       are 2.2 to 2.5 times slower at SS than at FF.
     - high
     - The credit input takes no hold budget in the slice, and its cone
       is SLVT. Hold is repaired with SLVT buffers only.
     - run 014, sign-off of the slice (run 015)
   * - T3
     - The balance of the slice registers against the top's was lost at
       routing. After the clock stage they stood -8.1 ps from the top's mean
       at SS and +6.3 ps at FF, and after routing 14 to 48 ps early at SS.
     - high
     - The budgets are read again on extracted wires, the trunk to the
       slice pins is built by hand (pins within 4 ps of each other), and
       the slice clock leaves are chosen at global routing against the
       top's mean at both corners.
     - runs 013 and 014
   * - T4
     - The lag correction of the top's tree aims at the mean of both
       corners, although the corners scale differently, so it can settle
       with one corner off.
     - medium
     - Bounded to three rounds and logged. The FF result stays checked by
       sign-off.
     - the top's clock log of runs 013 and 014
   * - T5
     - Comments in the constraints and clock scripts gave out-of-date
       figures for the bank lead, the slice lag and the slew limit.
     - low
     - Corrected.
     - reading of the files

5. Review of the port-register clocks and the held-net repair
=============================================================

The buffer stages in front of the top's port registers and the repair of
the held-net trees on extracted wires (commit 7a4d699) change the clock
structure of the top, so they were checked in the same way by a reviewer
with no part in them, working the cases through the routed layout, its
flow reports and a partial sign-off (clocks, electrical, slack). The cases
found are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 28 21

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The held-net repair ran on every net with the case analysis lifted.
       Besides the scan-enable trees it sharpened 26 nets into the slices
       and resized 40 cells, which took the routed report at 714.3 ps from
       -2.8 ps to -11.6 ps on feed_word[110] into u_slice_0.
     - high
     - Every net outside the scan_en and test_mode trees is held during
       the repair (commit ef8d38a). The repair then adds 12 buffers, and the
       report at 714.3 ps reads -2.1 ps.
     - the top's route log and routed reports, run 016
   * - P2
     - After the port registers' clocks are delayed, the ingress inputs
       lose about 107 ps of hold. The clock stage's hold repair stopped at
       its buffer limit with -19.6 ps left.
     - medium
     - None in the clock stage. The route stage's repair closes them, and
       sign-off misses hold only on the eight credit inputs.
     - sign-off of the top, run 016
   * - P3
     - The pending rows of clocks and electrical for B0 were removed on A0
       figures alone.
     - medium
     - The B0 round was run on the new layout and signed off for clocks,
       electrical and slack before the whole run. Both pass.
     - partial sign-off of kmb_top_b0 at ef8d38a, run 016
   * - P4
     - No antenna check followed the incremental route of the repaired
       trees.
     - medium
     - check_antennas follows it, with one more detailed route if any are
       found. The kit's LEFs carry no antenna rules, though, so the check
       finds nothing on this kit, and sign-off reports antennas N/A.
     - none: antennas are not judged on this kit (run 023)
   * - P5
     - The stages are SLVT but the gated branches start at RVT clock gates,
       so the stages scale less from SS to FF, and the groups land 4 to
       8 ps later against the mean at FF than at SS.
     - low
     - None needed. The stages stop up to 10 ps short at SS, and sign-off
       finds the port registers within 22.4 ps of the mean at every corner.
     - clocks check of the top's sign-off, run 016
   * - P6
     - Violations left after the two repair passes are only printed, and
       the stage writes its database anyway.
     - low
     - None. The electrical check of sign-off judges them.
     - electrical check of the top's sign-off, run 016
   * - P7
     - The project's clock-tree check counted the scan chains' end
       registers among the port registers, which sign-off, judging func
       mode, does not.
     - low
     - The check leaves the scan ports out, as the flow does.
     - own clock-tree check, run 016
   * - P8
     - The trims now read extracted wires: the credit repeaters took LVT
       and the slice registers moved against the top's mean, so the
       specification and the integration guide gave out-of-date figures.
     - low
     - Specification sections 6.3 and 9 and integration section 2.1 were
       brought up to the new layout.
     - reading of the documents
   * - P9
     - The stages are decided against a 10-ps threshold on estimates, so a
       rebuild that differs by a picosecond could add or drop a stage.
     - low
     - None. The flow runs at a fixed thread count.
     - the clean rebuild of run 016 against the working build

6. Review of the top's clock cells
==================================

The swap of the top's clock gates, the BUFx12f trunk branches and port
stages, and the SLVT credit repeaters (commit e533dc8) change the top's
clock structure, so they were checked by a reviewer with no part in them,
against the diff, the sign-off reports of run 018 and of run 017, the flow
scripts and the documents. The cases found are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 28 21

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - K1
     - The gate delays in the clock script's comment (52 ps at SS) were
       not found in run 017, whose RVT gates take 44.6 to 48.5 ps at SS and
       19.2 to 24.0 ps at FF.
     - low
     - The comment gives run 017's range.
     - sign-off slack reports, runs 017 and 018
   * - K2
     - The port stages were said to slow less from FF to SS as BUFx12f,
       but the reports show 1.49 for them against 1.42 to 1.47 for the
       BUFx2 stages, and their own effect had not been measured.
     - medium
     - Variant 8 of run 018 put the BUFx2 stages back and lost 1.4 ps of
       setup and 3.6 ps of hold, so the BUFx12f stages stay. The comment
       gives their smaller step instead of a ratio.
     - run 018, variants 7 to 9
   * - K3
     - The trunk's comment named BUFx16f and credited a smaller input
       load, although BUFx12f, BUFx16f and BUFx24 have the same input
       capacitance.
     - low
     - The comment gives the measured stage delays alone.
     - reading of trunk.tcl
   * - K4
     - The gate swap ran after the cell limits had been set, which drew a
       warning for each of the 19 gates.
     - low
     - The swap runs ahead of the cell limits.
     - the top's clock log, run 020
   * - H1
     - The RTL instantiates ICGx1_ASAP7_75t_R and the netlist holds
       ICGx2_ASAP7_75t_SL, while ``make equiv-top`` read the placed
       netlist, from before the swap.
     - medium
     - The routed netlist was proved equivalent to the RTL. CI already
       runs the check at the route stage.
     - ``make equiv-top EQUIV_STAGE=route`` (run 018), CI
   * - H2
     - Case analysis and the equivalence check hold scan_en at 0, and the
       scan check flushed the placed netlist, so the new gates' test
       enable was not exercised.
     - medium
     - The scan check flushes the routed netlists of both levels (commit
       fe2f689).
     - ``make scan-top``, run 018 and run 020
   * - H3
     - Power, IR, DRC, LVS, the router's tapering of two nets at pins and
       the B0 round had not been run on the new layout.
     - medium
     - None before the clean run.
     - sign-off of kmb_top and kmb_top_b0, run 020
   * - H4
     - The slice pins spread by 6.6 ps at SS in the route log, against 4 ps
       in finding T3.
     - low
     - Each leaf is now sized for its own slice on sign-off's parasitics
       (commit bbc37a3), so the pins are no longer meant to be even.
     - runs 018 and 020
   * - C1
     - The specification and the RTL named ICGx1_ASAP7_75t_R for every
       clock gate, and the specification froze the RTL, without saying that
       the top swaps the cell.
     - medium
     - Specification sections 4, 10 and 14 say so.
     - reading of the specification
   * - C2
     - The specification, the integration guide, the README and
       ``signoff/pending`` gave the old design and run 016's figures.
     - medium
     - Brought up to run 020.
     - reading of the documents

The leaf sizing on sign-off's parasitics (commit bbc37a3) was reviewed in
the same way afterwards, against the experiment's layout, its sign-off
slack and the SPEF of its extraction. The cases found are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 28 21

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - The sizing times at the flow's 714.3 ps with 21.4 ps of setup
       uncertainty, where sign-off of both revisions uses 22.3 ps, so the
       setup of setup-bound slices reads 0.8 to 0.9 ps better than at
       sign-off.
     - medium
     - None. Sign-off meets setup by 2.3 ps in run 020 and by 2.9 ps
       in run 022. Run 023 built the top alone, and both levels, with the
       flow at 22.3 ps: a new placement moved the south window by more
       than the 0.9 ps at stake, and both layouts missed it at sign-off
       (hold -4.0 ps, setup -3.4 ps), so the flow stays at 21.4 ps.
       Build 025a repeated both levels at 22.3 ps on the wide trunk:
       it passed the slack check, but with +1.1 ps of setup against run
       025's +7.5 ps, since its new slice finished its pair outputs
       13 ps nearer the end of its budget. Build 025b held the slice's
       pair outputs 10 ps inside their budget in the flow, and its slice's
       credit cone came out 17.5 ps slower instead (setup -1.8 ps);
       build 025c held the credit input too, and its slice's deeper tree
       cost the top's credit window (setup -8.9 ps).
     - sign-off of kmb_top, runs 020 and 022; slack checks of runs 023
       and 025
   * - L2
     - The router's extraction reads one credit input's hold 6.7 ps worse
       than sign-off, not up to 3 ps.
     - low
     - The pending row of the flow's routed hold gave the larger figure.
       Since run 021 the route stage reports on sign-off's parasitics and
       meets hold (+2.5 ps), so the row is gone.
     - run 021
   * - L3
     - The B0 top's credit slack row was removed on A0 figures alone,
       which repeats finding P3.
     - medium
     - The clean run decides, and the row returns with its figure if B0
       misses.
     - sign-off of kmb_top_b0, run 020
   * - L4
     - The B0 round repairs hold on the router's extraction, which shows
       three credit inputs missing hold, so it could pad them and cost setup.
     - medium
     - None needed. The credit repeaters and their nets are held since
       placement, so no round can add a cell on a credit route, and the
       clock tree is frozen.
     - sign-off of kmb_top_b0 and ``make eco-check``, run 020
   * - L5
     - The hold margin of 0.7 ps comes from one placement, and the stage
       has no hold target.
     - medium
     - None. The clean run gave the same DEF as the experiment. On the
       views of run 021 the top was placed again, and the margin became
       2.3 ps. Run 023 measured the spread: two other placements moved
       the worst slack of single slices by up to 8.2 ps and missed by up
       to 4.0 ps, with the slice clocks placed 4 to 10 ps late at FF
       after routing. ``make south-window`` shows the four slacks that
       bound each slice, and since commit c709172 the credit window's
       width: 7.6 to 12.2 ps in run 022, with every slice within 1.6 ps
       of the best that a move of its clock alone can give, so only a
       wider window would widen the margin. Run 024 lowered the clock
       insertion and widened it to 14.1 to 19.7 ps, with each slice's
       worst bound at 4.2 to 9.1 ps, still from one placement.
     - runs 020 to 024
   * - L6
     - OpenROAD's extractor stands in for the layout tool's after one
       attempt, the via resistances, and is named in no stamp.
     - medium
     - The layout tool's extraction was tried in its other engine and its
       four older versions, with ``-exact``, and none reproduced sign-off's. The
       versions are in ``tools/README.rst``.
     - ``tools/README.rst``
   * - L7
     - No antenna check follows the routing of the edited leaves, unlike
       the held-net edits since finding P4.
     - low
     - None. The kit's LEFs carry no antenna rules, so no antenna check can
       find anything, and sign-off's, taken here as judging the layout,
       reports N/A for that reason. A check added after the leaf edits
       (commit 9363b0c) was reverted.
     - none: antennas are not judged on this kit (run 023)
   * - L8
     - The pending row of flat timing still cited the removed row of the
       top's slack.
     - low
     - The row gave run 020's figures and cause. Flat timing met in run
       021, and the row is gone.
     - run 021


7. Review of the views on sign-off's parasitics
===============================================

The move of the views, the hand-off SPEF, the flat check and the top's
last route figures onto parasitics extracted as sign-off extracts them
(commits 0f2fec8 to 0b1d1ae) changes what the top balances its slice
clocks against. It was checked by a reviewer with no part in it, against
the diffs, run 021's build and logs, its partial sign-off runs and run
020's sign-off reports. The reviewer compared each new SPEF with
sign-off's and found them equal but for the date line. The cases found
are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 28 21

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - The B0 slice's views depended on its route database alone, so an
       incremental build kept views written on the old extraction.
     - high
     - They depend on the view script and the extraction too (commit
       d4f7661).
     - reading of ``eco/eco.mk``; the clean run 022 writes them afresh
   * - V2
     - The top's views, the slice's hand-off SPEF, ``make views-check``
       and the clock-tree check had not run on the new extraction, while
       the run record said that they read it.
     - medium
     - The record lists them as not run. The clock-tree check was run on
       run 021's build, and the clean run runs all of them.
     - run 021 (clock tree), run 022
   * - V3
     - The B0 top round repairs and reports on the layout tool's
       extraction, on which it reads hold -2.6 ps at FF where sign-off
       reads +2.3 ps.
     - medium
     - The rounds report before and after on sign-off's parasitics
       (commit 207055a); their repair keeps the layout tool's
       extraction. Both B0 layouts came out the same as before the change,
       and the top's round now reads hold +2.5 ps at FF.
     - B0 rounds on run 021's build; sign-off of kmb_top_b0, run 022
   * - V4
     - The clock-tree and flat checks, which make may run side by side,
       wrote the same SPEF and extraction DEF.
     - medium
     - Each check writes files of its own (commit d4f7661).
     - ``make clock-tree flat-timing-b0`` on run 021's build
   * - V5
     - The README, the integration guide, finding L2 and a comment still
       described the old extraction.
     - medium
     - Brought up to run 022.
     - reading of the documents
   * - V6
     - A row of the step table in ``tools/README.rst`` began one column
       early, which breaks the table.
     - low
     - Aligned (commit 15c7048).
     - reading of the file
   * - V7
     - Run 021's record put the whole gap of 4.8 ps on the view and
       named a rewritten view that was the flow's own file.
     - low
     - About 3 ps come from the view and 1.7 ps from the launch clock,
       and the table names run 020's view (commit fe8114c).
     - sign-off and flat reports of run 020
   * - V8
     - The slice's view session reads its constraints before the SPEF,
       where the top's sessions read them again after it.
     - low
     - None needed. The FF view written both ways came out the same.
     - run 021
   * - V9
     - A net whose name differed between SPEF and netlist would lose its
       parasitics in the flat check without a message.
     - low
     - The check fails on any driver with a load and no parasitics.
       ``FLAT_BAD=parasitics`` fails it with 53,618 such drivers.
     - ``make flat-timing``, run 021's build
   * - V10
     - The B0 flat check extracts the B0 top with A0's slice abstract and
       compared only the slices' DEFs.
     - low
     - It compares the two abstracts too.
     - ``make flat-timing-b0``
   * - V11
     - The extraction kept an old SPEF on failure and left its DEF
       behind, and the same database is extracted once per corner.
     - low
     - The old SPEF is deleted first and the DEF afterwards. The repeated
       extractions (about 25 s each) are left.
     - reading of ``flow/common/parasitics.tcl``


8. Review of the wide trunk and the leaves on the taps
=======================================================

The trunk of 0.16-um wires on M6 and M7 with repeaters 200 um apart and
the slice leaves hung on the taps (commits d983a23 and d1aade3) change
the clock structure of the top. They were checked by a reviewer with no
part in them, against the diffs, the build of experiment 024d, its route
and clock logs, its south-window report and its sign-off slack and clock
checks, and run 022's build. The reviewer parsed the DEF and SPEF of
both builds. The cases found are listed below, with T11 and T12 from the
builds that followed the review (run 024), and T13 and T14 from the
south-port paths of run 025.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 28 21

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - The kit's extraction rules hold one width for each layer, so the
       layout tool's and sign-off's extraction give the 0.16-um trunk
       the resistance of a minimum-width wire (11.8 ohm/um), where the
       drawn wire has a fifth of it and more plate capacitance. The
       extraction does see the wider spacing, which took the coupling of
       a 188-um stage from 31.0 to 18.9 fF (build 024e against 024d).
     - medium
     - Open. Build 024g drew the trunk at minimum width with the same
       spacing, which sign-off models as drawn, and gave the same
       insertion, but its leaves did not settle (T12), so the wide trunk
       stays. Its timing is signed off on a model of a minimum-width wire
       at its spacing. The trunk is shared by a slice and the top's
       registers on each tap, so the south window's offset does not
       depend on its delay.
     - run 024, builds 024e and 024g
   * - T2
     - The pair-output window (setup at SS plus hold at FF) of slices 6
       and 7 narrowed to 9.7 and 10.3 ps, so the pair outputs no longer
       have slack to give on every slice, as the route stage's fixed
       aims assume.
     - medium
     - The last leaf sizing weighs all four bounds of each slice. The
       specification (6.3) gives the narrowest bound of each slice.
     - ``make south-window``, run 024
   * - T3
     - The clock stage balances the slices before their leaves are moved,
       and its lag loop ends after three rounds without meeting its exit
       (as in run 022), so its reports do not describe the routed tree.
     - medium
     - Open. Moving the leaves in the clock stage instead, after the
       loop (build 024f), left hold misses of up to 2.8 ps on the south
       ports, so the move stays in the route stage, where the leaf
       sizing on sign-off's parasitics sets the slices' offset.
     - build 024f, run 024
   * - T4
     - The leaf's tap was found from the slice's instance name.
     - low
     - It is found as the input of the root buffer that drives the leaf,
       and the stage stops if that is no trunk tap.
     - route stage of run 024
   * - T5
     - A root buffer could be left without a load, and the slice and the
       top's registers on its tap lose one stage of common clock path.
     - low
     - None needed. Every clock buffer drives a net, and the lost
       common path is about 1 ps at SS.
     - sign-off slack and clocks, run 024
   * - T6
     - The slew at a tap that now drives a leaf directly.
     - low
     - None needed. No slew or load violation after the route stage.
     - sign-off clocks and electrical, run 024
   * - T7
     - The 0.16-um wires at 0.072-um spacing sit on the kit's width and
       spacing rules with no margin, next to the M6 and M7 straps.
     - low
     - None needed. The nearest gaps to the straps are 72 nm on M7 and
       82 nm on M6, and the router reports no violation.
     - sign-off drc and lvs, run 024
   * - T8
     - The change went onto the main line before its B0 round,
       equivalence, whole sign-off and continuous integration ran.
     - medium
     - Run 024 rebuilt and signed off both levels and both revisions
       from a clean clone.
     - run 024
   * - T9
     - The layout might not rebuild identically from committed files.
     - low
     - None needed. The route stage of the commits gave 024d's DEF byte
       for byte.
     - run 024
   * - T10
     - Comments and documents still gave the old trunk, the old clock
       figures and the hook list without the new hook.
     - low
     - Corrected in the specification, the integration guide, the flow
       scripts and ``tools/README.rst``.
     - reading of the documents
   * - T11
     - A slower credit repeater can move the credit bounds alone.
     - low
     - Dropped. On two slices an LVT repeater cost 5.4 ps of setup at SS
       for 1.2 ps of hold at FF.
     - build 024c
   * - T12
     - A leaf that the last sizing changes is placed and routed anew, and
       its slacks then moved by up to 9 ps from the sizing's estimate.
       Sizing again on the routed leaves (build 024h) swung four slices
       back and forth between two choices over three passes.
     - medium
     - Open. In 024d, and in run 024, every slice ended within 0.9 ps of
       the estimate, but another placement can miss by more. ``make
       south-window`` shows each slice's result after routing.
     - builds 024d, 024g and 024h
   * - T13
     - The specification gave the leaves' threshold voltages as the cause
       of the narrow pair-output windows of slices 6 and 7. The paths
       show the common clock path instead: the pair outputs' port delays
       count from a register on slice 2's tap, and the layout tool's
       timer credits each slice's shared clock path against it, 30.8 to
       49.6 ps over setup and hold on slices 0 to 3 and 8.1 ps on slices
       4 to 7.
     - low
     - Specification 6.3 corrected, with the credit of each slice. ``make
       south-paths`` now prints the pair outputs' hold path as well, and
       ``make south-window`` the credit of each slice. The layout does
       not choose that register, so the design is unchanged.
     - ``make south-paths`` and ``make south-window`` on run 025's build
   * - T14
     - The route stage's leaf trims and the project's south-port reports
       read the pair outputs with the layout tool's timer, which takes
       the reference register's early arrival for setup and its late one
       for hold. Sign-off's timer takes the other two and reads the pair
       outputs about 40 to 64 ps more leniently, so only the credit
       window bounds the south ports there. A slice whose pair outputs
       end later has its clock trimmed for a bound that sign-off does not
       see: build 025a's sign-off read +1.1 ps of setup on
       ``pair0_credit`` while its pair outputs kept +60.9 ps.
     - medium
     - Open. The layouts meet both readings (run 025). Trimming the
       leaves on sign-off's reading of the pair outputs changes the top's
       layout, and is left for a run that can be followed by a clean
       sign-off. The figures of both timers are in specification 6.3.
     - flat check of run 025's build in both timers; sign-off slack of
       build 025a

9. Review of the B0 slice's sign-off
====================================

Until run 025 the pending list held two 'tool:' rows for the B0 slice
(``kmb_slice_b0:frozen`` and ``kmb_slice_b0:goals:touched_share``), the B0
top's levels check behind them, and a project row for B0's setup
uncertainty. Reading the sign-off command's frozen check (``signoff help
logic``) against the B0 slice's configuration and build showed that none
of them was a fault of the command or a miss of the design.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 28 21

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - The B0 slice's configuration held a ``[frozen]`` table whose start
       was the A0 slice's routed layout. The frozen check is for a fix or
       an ECO and compares a changed layout with its start. The slice is
       built against 714.3 ps so that B0 leaves it as it is
       (specification 12.1), its round finds no end that misses there,
       and the command refused to compare the layout with itself. That
       refusal is the command's correct answer, so the two rows were no
       tool fault, and they kept B0 from sign-off at both levels.
     - serious
     - The B0 slice is signed off as the A0 slice's routed layout at
       714.3 ps, with no ``[frozen]`` table and no touched-share goal,
       and keeps its period goal. The round still runs and reports its
       slacks, and ``make eco-check`` shows that the B0 slice's routed
       DEF and GDS are byte for byte those of A0 (specification 12.2).
       The B0 top, whose round changes cells, keeps its ``[frozen]``
       table and touched-share goal. The three rows are dropped.
     - sign-off of kmb_slice_b0 and kmb_top_b0 as release runs, and
       ``make eco-check``, run 026
   * - B2
     - The project row ``kmb_b0_uncertainty`` listed no miss: B0 is
       repaired and signed off with 22.3 ps of setup uncertainty, which
       covers the 21.4 ps that the requirement's 3% gives at 714.3 ps.
     - low
     - The row is dropped. Specification 3.1 and 12.2 keep the sentence
       that B0 is signed off with the stricter 22.3 ps.
     - sign-off of kmb_slice_b0 and kmb_top_b0, run 026

10. Review of the depth-8 derivative
====================================

The plan of the depth-8 derivative (specification, section 15) was
reviewed against the requirements and the released design's figures
before its layouts were begun. The faults found are listed below. A row
whose last column says open is covered by no run yet.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 28 21

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The south window closes on the longer die. The trunk's longest
       branch grows by about 176 um, so the clock pins of slices 0 and 7
       arrive about 56 ps later at SS and 39 ps later at FF, and the
       derates take about 10 ps more of a credit window whose worst
       per-slice bound is 4.2 ps in the release. The credit budget then
       fails at 65%.
     - serious
     - The window is derived for the longer trunk before the slice is
       built (specification 15.4). The slice's south share is 165 ps,
       10 ps under A0's, held by the slice's own constraints and sign-off
       configuration. The derivative's flow and south port delays are at
       740.7 ps, and the slice leaves are trimmed on sign-off's reading
       of the port paths.
     - open: the south-window table of the derivative at SS and FF, and
       sign-off of kmb8_slice and kmb8_top
   * - E2
     - The derivative cannot be built without changing A0's inputs:
       synthesis black-boxes the slice only for the top named kmb_top,
       the scenes and the extraction name kmb_slice, the equivalence step
       names the 256x64 Liberty, and the testbench instantiates kmb_top.
       An edit rebuilds A0, and an equivalent netlist can place
       differently (rebuilds of the release moved the south window by up
       to 8.9 ps).
     - serious
     - The derivative has its own entry points: RTL generated from the
       released files, flow folders, design files, constraints, bump
       file, make targets and testbench top. A shared file takes the
       derivative's values as parameters with A0's as defaults. A0 and
       B0 are shown unchanged by their routed DEF and GDS, byte for byte
       equal to their release, not by equivalence.
     - open: the identity check of A0's and B0's routed layouts in CI
   * - E3
     - The released bump file covers a 1,496 x 246 um die. On the
       derivative's die of about 1,897 x 315 um the east 400 um and the
       north 69 um would have no bumps, and the top's IR drop fails its
       2.5% share.
     - minor
     - The bumps are placed again over the derivative's own outline at
       the released pitch.
     - open: the ir check of kmb8_top; the feed points of its own outline
       are in ``signoff/kmb8_top_bumps.toml``
   * - E4
     - CI would about double to an hour with two more levels at full size
       run one after another.
     - minor
     - The derivative runs through detailed routing beside A0, with A0
       checked by the identity of its routed layouts, and CI stays well
       within its time limit.
     - open: CI with the derivative's function checks took 38 minutes
       on commit 8fb2a0a (README), before its flow was added
