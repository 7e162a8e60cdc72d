.. ----------------------------------------------------------------------
.. 021_signoff_parasitics.rst  Views and flat check on sign-off's parasitics
.. ----------------------------------------------------------------------

======================================================
Run 021: views and flat check on sign-off's parasitics
======================================================

1. Purpose
==========

Run 020 signed the top off with the south credit inputs met at FF by
0.7 ps, while flat timing (``make flat-timing``) missed them by 6.7 ps.
That gap was put down to the check's extraction of the top, which was
the layout tool's. This run measured the gap on sign-off's own
parasitics, found its cause in the slice's timing views, and rebuilt the
top on corrected views, in a separate build of commit ed9a777 that
started from run 020's slice and top folders.

2. The gap on sign-off's parasitics
===================================

Flat timing of run 020's layouts, read with sign-off's own netlists and
SPEF of both levels (``build/signoff/*/layout/final.v`` and
``parasitics/*.spef``) and the A0 hand-off SDC, at 740.7 ps:

========== ============================ ============================
Corner     Credit inputs                All ends
========== ============================ ============================
SS         setup +6.3 ps                setup +6.3 ps, hold +17.4 ps
FF         hold -4.1 ps on all 8        hold -4.1 ps, 8 ends
========== ============================ ============================

So the miss stands on sign-off's parasitics too. The top's sign-off,
which times each slice by its Liberty view, read the same input
(pair5_credit) 4.8 ps better. About 3 ps of that came from the view: the
required time at the slice pin was 359.6 ps from the view and about
362.5 ps flat (406.9 ps at the register less the 44.4 ps from pin to
register). The rest came from the launch, whose clock reached 346.0 ps at
sign-off and 344.3 ps in the flat check. Run
020's FF view was compared with two written again from the same
database, each in a session of its own with the slice's constraints, at
the first entry of the hold table of ``pair_credit``:

=============================================== ==========
Parasitics of the slice                          Hold, FF
=============================================== ==========
layout tool's extraction (run 020's view)        121.9 ps
sign-off's SPEF                                  125.1 ps
sign-off's SPEF, derates taken off               114.7 ps
=============================================== ==========

The view carries the 5% derates, and sign-off's parasitics add 3.2 ps
to the constraint: on them the slice's tree reaches the credit
register later than on the layout tool's extraction. The top had been
balanced and its slice clock leaves sized against the earlier figure.

3. Change
=========

``flow/common/extract.tcl`` extracts a DEF as sign-off does (OpenROAD,
the kit's rules and via resistances; ``tools/README.rst``), and
``flow/common/parasitics.tcl`` calls it from a layout session. On run
020's slice it wrote sign-off's SPEF, equal but for the date line
(54,210 nets).
The slice's and the top's timing views, the hand-off SPEF, the flat and
clock-tree checks, and the top's route stage from its leaf sizing on
(and its report) now read those parasitics. The views of the slice
changed as follows:

============================= ========================== ==========================
Figure                        Run 020                    Run 021
============================= ========================== ==========================
insertion, SS / TT / FF       234.4 / 184.3 / 157.9 ps   236.1 / 186.5 / 160.5 ps
pair_credit hold, FF          121.9 ps                   125.1 ps
pair_credit setup, SS         -116.4 ps                  -118.8 ps
============================= ========================== ==========================

4. Results
==========

The top was rebuilt from synthesis (11,255 cells against 11,256), since
synthesis reads the slice's view; its route stage resized 7 of the 8
slice clock leaves. Slice and B0 slice are unchanged.

================================ =========================================================
Check                            Result
================================ =========================================================
route stage, A0 (sign-off RC)    setup +3.4 ps, hold +2.5 ps (run 020: +5.1 / -2.9 ps on the
                                 layout tool's extraction)
sign-off, slack only, A0         45 of 45 items; setup +2.9 ps, hold +2.3 ps
sign-off, placement              cell area 4,615.3 um2 (run 020: 4,568)
flat, func SS 740.7 ps           PASS setup +3.6 ps (credits +3.6, pair outputs +15.6), hold +17.4 ps
flat, func FF 740.7 ps           PASS setup +97.4 ps, hold +2.3 ps (credits +2.3, outputs +4.2)
flat, shift SS / FF              PASS setup +387.1 / +558.8 ps, hold +17.4 / +2.3 ps
flat, B0 func SS 714.3 ps        PASS setup +3.6 ps
================================ =========================================================

The records of both top configurations were renewed from this build
(``signoff run --record --only`` with placement, slack and routing at
A0, and placement, frozen, slack, routing, bench and goals at B0), for
the clean run that follows. Figures of checks that were not run, such
as synthesized cells and power, keep run 020's values, within 2% of
this build's by estimate (11,255 cells in the netlist against 11,256).

5. Not checked
==============

This build ran no whole sign-off; run 022 is the clean one. The top's
hand-off views, the hand-off SPEF of the slice, ``make views-check`` and
the clock-tree check were not run on it. The B0 top round still repairs
and reports on the layout tool's extraction, on which it read hold
-2.6 ps at FF before and after its one change, where sign-off reads
+2.3 ps. The order of constraints and SPEF in the slice's view session
was tried both ways on the FF view, which came out the same.
