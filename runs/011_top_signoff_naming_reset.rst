.. ----------------------------------------------------------------------
.. 011_top_signoff_naming_reset.rst  Top sign-off stopped on two faults
.. ----------------------------------------------------------------------

=================================================
Run 011: top sign-off stopped on two faults
=================================================

1. Purpose
==========

The top of commit 32390ae, with its inner port nets renamed, was given the
whole sign-off twice. Each time the first checks showed a fault that
changes the layout, so the run was stopped and the fault fixed.

2. Failing checks
=================

The first attempt read every input of the top as unread:

.. code-block:: text

   FAIL  structure    4 of 6 items passed
     fail unread_input: 339 unread inputs not listed: pair0_credit, pair1_credit, ...
     fail undriven: 339 undriven nets and pins not listed: _13778_.A2, _16509_.A, ...

The netlist written from the layout joins a port to the net of the same
name, and the renaming of run 009 had left the input ports on the port
buffers' new nets. The port's own net now takes the port's name (commit
29ad257), and structure and equiv then passed.

The second attempt failed the reset crossing:

.. code-block:: text

   FAIL  crossings    6 of 7 items passed
     fail reset/rst_core_n: rst_fe_n to u_ingress.clear_done: stage 1 of 2
          (u_ingress.clear_done) must feed one flip-flop of its own clock and
          nothing else, and feeds u_ingress.clear_needed, u_ingress.drop, ...

Synthesis had folded the reset synchronizer's test-mode bypass
(``test_mode ? reset_in_n : stage_2``) into one gate in which the pin
stayed live with ``test_mode`` low, so the raw reset reached logic past
the synchronizer. Test mode now holds the synchronized reset released
(``stage_2 | test_mode``), and the pin reaches only the synchronizers'
clear pins (commit 65f1cc2). This is the one RTL change that the sign-off
runs called for.

3. Not checked
==============

Both attempts were stopped before timing, power, DRC and the function
checks. Run 012 is the whole run on the fixed top.
