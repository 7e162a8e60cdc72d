.. ----------------------------------------------------------------------
.. index.rst  Table of layout and synthesis runs
.. ----------------------------------------------------------------------

===================
Kirkbean-KMB runs
===================

Every run that reached a stage of the flow is listed below. WNS is setup
slack at the slow corner, at the flow's 714.3 ps with B0's uncertainty and
at A0's 740.7 ps. Hold is at the slow corner. A run with a record has its
number in bold.

======= ======== ====== ================= ============ ============ ===== ========= ========= ====== ===============
Run     Commit   Level  Stage reached     WNS 714.3    WNS 740.7    TNS   Hold      Overflow  DRC    Area
======= ======== ====== ================= ============ ============ ===== ========= ========= ====== ===============
**001** 888e6a7  both   synthesis         -119.8 ps    --           --    --        --        --     43,742 cells
002     888e6a7  slice  route, depth 8    +21.4 ps     +25.8 ps     0     --        0         0      59%
**003** 9d67b82  slice  route, two tiers  +25.4 ps     +35.1 ps     0     +17.8 ps  0         0      21,402 um2, 59%
004     888e6a7  top    place, stand-in   +44.3 ps     +65.9 ps     0     +7.8 ps   --        --     stand-in views
**005** e6b47d0  slice  route, pair grid  +21.3 ps     +25.5 ps     0     +15.9 ps  0         0      21,271 um2, 59%
**006** 7208230  top    place             +53.1 ps     +52.2 ps     0     +27.4 ps  --        --     81% of die
**007** 7208230  slice  sign-off          --           +42.8 ps     --    -6.1 ps   0         0      18 of 28 passed
**008** 1ff2fae  slice  sign-off, phys.   --           +13.1 ps     --    +0.0 ps   0         0      IR 0.234%
**009** 8e54f1f  top    sign-off, phys.   --           -32.6 ps     --    -40.1 ps  0         --     stopped at DRC
**010** 323c2ef  slice  sign-off          +22.3 ps     +16.6 ps     0     -3.3 ps   0         0      59.0%, IR 0.438%
**011** 29ad257  top    sign-off          --           --           --    --        --        --     stopped twice
**012** 65f1cc2  top    sign-off          -20.0 ps     -1.6 ps      -1.6  -33.8 ps  0         0      81.5% of die, IR 1.54%
**013** bc5db59  both   route             --           -34.8 ps     --    -8.6 ps   0         --     south window split
**014** 0cba309  top    route             --           -7.1 ps      --    -7.0 ps   0         --     trunk by hand
**015** 6d8bc63  both   sign-off, clean   slice +24.4  slice +24.4  --    -8.3 ps   0         0      slice PASS, top FAIL
**016** ef8d38a  both   sign-off, clean   -10.4 ps     -10.4 ps     --    -6.5 ps   0         0      slice PASS, top OPEN
**017** f4ba059  both   sign-off, clean   -10.4 ps     -10.4 ps     --    -6.5 ps   0         0      as run 016, B0 releases
**018** bbc37a3  top    sign-off slack    --           +2.3 ps      0     +0.7 ps   0         --     credit window, 10 layouts
019     fe2f689  both   sign-off, clean   --           --           --    --        --        --     stopped in the slice's sign-off
**020** 9728f93  both   sign-off, clean   +2.4 ps      +2.3 ps      0     +0.7 ps   0         0      slice PASS, top FAIL (record)
**021** ed9a777  top    sign-off slack    +2.9 ps      +2.9 ps      0     +2.3 ps   0         --     views on sign-off's RC, flat met
**022** 0b1d1ae  both   sign-off, clean   +2.9 ps      +2.9 ps      0     +2.3 ps   0         0      slice PASS, top PASS, releases
**023** 3930ec1  both   sign-off slack    --           -3.4 ps      --    -4.0 ps   --        0      flow at 22.3 ps, two probes
**024** bda2f73  both   sign-off, clean   +7.3 ps      +7.5 ps      0     +6.5 ps   0         0      wide trunk, slice and top PASS
**025** 3ab0d15  both   sign-off, clean   +7.3 ps      +7.5 ps      0     +6.5 ps   0         0      new machine, A0 releases PASS
025a    3ab0d15  both   sign-off slack    --           +1.1 ps      0     +9.7 ps   0         --     flow at 22.3 ps, wide trunk
025b    3ab0d15  both   sign-off slack    --           -1.8 ps      --    +6.4 ps   0         --     as 025a, slice pair outputs 10 ps in
025c    3ab0d15  both   sign-off slack    --           -8.9 ps      --    +8.9 ps   0         --     as 025b, and slice credit 10 ps in
**026** 7420735  both   sign-off, clean   +7.3 ps      +7.5 ps      0     +6.5 ps   0         0      A0 and B0 PASS, release runs
**027** f8c0e57  d8 sl. place, two plans  --           +35.5 ps     0     --        0.0985    --     52,997 cells, 57.6%
**028** 8e40451  d8 sl. route             --           +0.2 ps      0     -6.7 ps   0         0      insertion 307.4 ps
**029** aa98ec4  d8 sl. route             --           +3.3 ps      0     +7.7 ps   0         0      insertion 263.0 ps
======= ======== ====== ================= ============ ============ ===== ========= ========= ====== ===============

Runs 027 to 029 are of the depth-8 slice (d8 sl.) at its flow's 740.7 ps,
with hold at FF from the layout tool's timer on sign-off's parasitics.
Run 001 gives the slice at depth 4 and synthesis' own slack estimate. From
run 007 on, the A0 slack and hold are the sign-off command's, at the slow
corner and at the worst corner, and the 714.3-ps slack is the flow's own
report on the same layout. Runs 015 to 017, 020, 022 and 024 to 026 give the sign-off figures of a clean build, with the
top's worst hold: in run 015 the slice's setup (the top's is -11.8 ps at
SS), in runs 016, 017, 020, 022 and 024 to 026 the top's setup at both periods (the slice's is +24.4 ps); runs 018 and 021 and builds 025a to 025c give the sign-off slack of their last layout alone, and run 023 the worst setup and hold of its two probes, each from a different layout. Runs 013 and 014 give the top's worst setup at
SS and hold at FF from the flow's own routed report at 740.7 ps. Run 002
used the flow scripts of the working tree before commit cf60355 with the
plan's depth-8 outline, and run 004 a stand-in abstract and timing view of
the slice, so neither counts for the delivered design.
