release-1.1: both revisions on Liberty 0.1.4, revision A signed off, revision B open on one tool item
======================================================================================================

Release 1.1 signs off both revisions on the kit's standard-cell Liberty, revision 0.1.4, at
every corner, the library that the flow, its repairs and the timing models use. Release 1.0
(commit ``1bbfeb8``, ``runs/release-1.0.rst``) was signed off on the flow platform's copy,
revision 0.1.3, and its databases fail sign-off on 0.1.4 (``runs/release-1.1-before.rst``). The
RTL did not change. The release comes from run13 (``runs/run13.rst``), on 2026-12-26:

- ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=10`` on a clean clone of commit ``e98cf31``,
  from an empty ``build/``. It built both revisions, their views, sign-off and the project's
  checks on each, and wrote both revisions' figures into ``runs/signoff.csv`` (102 minutes).
- ``signoff run --release`` on both configurations in the same clone, against those figures.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Revision A
     - Revision B
   * - release 1.0's databases on 0.1.4
     - SIGNOFF FAIL puffin_ptr: 29 passed; failed: slack
     - SIGNOFF FAIL puffin_ptr_revb: 29 passed; failed: slack; open: sdc
   * - ``make signoff`` at ``e98cf31``, sign-off
     - SIGNOFF PASS puffin_ptr: 29 passed
     - SIGNOFF OPEN puffin_ptr_revb: 29 passed; open: sdc
   * - project checks
     - open: none, failed: none
     - open: none, failed: none
   * - ``signoff run --release``
     - SIGNOFF PASS puffin_ptr: 30 passed (``record`` 22 of 22)
     - SIGNOFF FAIL puffin_ptr_revb: 30 passed; failed: sdc (``record`` 22 of 22)

Revision B is not signed off. Its one open item is sign-off's ``sdc`` check: the locked limits'
own ``in_*`` and ``pix_*`` entries bind the ingress and pixel ports before any later entry, so
sign-off cannot hold the change order's 6.25 ns and 4.1 ns budgets (a ``tool:`` row in
``signoff/pending``). ``eco/revb_timing.tcl`` and ``make check-revb-sdc`` stand in, and both
pass. A release allows no open item.

Main figures
------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (0.1.3), A
     - Revision A
     - Revision B
   * - Setup, slow corner, ``func`` and ``shift``
     - +0.244 ns, +0.035 ns
     - +0.098 ns, +1.312 ns
     - +0.098 ns, +1.312 ns
   * - Hold, fast corner
     - +0.023 ns
     - +0.032 ns
     - +0.031 ns
   * - Flow's own final timing, worst setup and hold
     - +0.332 ns, -0.003 ns
     - +0.098 ns, +0.032 ns
     - +0.098 ns, +0.031 ns
   * - Pixel bus and ingress at the revision's budgets, slow corner
     - met
     - 3.3 ns and 5.0 ns, met in sign-off
     - +1.979 ns at 4.1 ns, +1.401 ns at 6.25 ns (``eco/revb_timing.tcl``)
   * - Clock skew, port skew
     - 0.249 ns, 0.129 ns
     - 0.255 ns, 0.130 ns
     - 0.255 ns, 0.130 ns
   * - Changed instances
     -
     -
     - 137 of 63,349 moved (0.22%)
   * - Clock nets whose wiring changed in revision B
     - 1 of 1,694
     -
     - 0 of 1,694 (``make check-revb-clock-wires``)
   * - Static IR drop, power on the workload
     - 0.101%, 91.3 mW
     - 0.103%, 92.3 mW
     - 0.103%, 92.3 mW
   * - DRC markers, LVS
     - 0, pass
     - 0, pass
     - 0, pass
   * - Kit's extra DRC rules, strict antenna deck
     - 862 rules, 0 markers; no gate marked
     - 862 rules, 0 markers; no gate marked
     - 862 rules, 0 markers; no gate marked
   * - Bench, coverage, mutants
     - 10 of 10, 99.4% and 98.2%, 30 of 30 and 19 of 20
     - the same
     - the same

Figures that moved:

- Functional setup fell from +0.244 to +0.098 ns. On the same database Liberty 0.1.4 costs
  0.212 ns on the long lane path (``runs/release-1.1-before.rst``); the ECO sized one cell to
  bring the routed database from -0.046 to +0.098 ns.
- Clock skew rose from 0.249 to 0.255 ns and port skew from 0.129 to 0.130 ns. The placement
  changed with the core reset tree, and the clock tree followed it.
- Power rose from 91.3 to 92.3 mW, 0.8 mW of it from the library alone on release 1.0's layout
  (92.09 mW), and the rest from the 322 more cells of the reset tree and the ECO.
- Static IR drop rose from 0.101% to 0.103% with the power.
- The count of excepted endpoints fell from 6,358 to 6,354, with the same 16 exceptions.

Boundary timing of the views
----------------------------

``make views-boundary`` compared each revision's timing models with its sign-off at both
corners, with each budget where sign-off places it. The difference is the model's slack less
sign-off's, in ns; a positive difference means the model is optimistic. The slow model is for
setup and the fast model for hold (``doc/integration.rst``).

.. list-table::
   :header-rows: 1

   * - Ports, check
     - A, slow
     - A, fast
     - B, slow
     - B, fast
   * - Ingress inputs, setup
     - +0.009
     - +0.026
     - +0.009
     - +0.026
   * - Ingress inputs, hold
     - +0.047
     - -0.006
     - +0.047
     - -0.006
   * - ``in_ready``, setup
     - +0.048
     - +0.075
     - +0.048
     - +0.075
   * - ``in_ready``, hold
     - +0.127
     - +0.007
     - +0.127
     - +0.007
   * - Pixel bus, setup
     - +0.042
     - +0.233
     - +0.042
     - +0.192
   * - Pixel bus, hold
     - +0.387
     - -0.015
     - +0.405
     - +0.020

In every check that a model is meant for, the model is within -0.015 to +0.048 ns of sign-off. The
slow model's output hold and the fast model's output setup are the optimistic entries above,
because each output has one clock-to-output table. Release 1.0's models, which carried no
derates, were optimistic by up to 0.24 ns at the slow corner
(``runs/views_boundary_release-1.0.rst``).

Time
----

run13 took 102 minutes of wall time on eight threads for the flow and ten jobs for sign-off: about
49 minutes for revision A's flow to GDS, 11 minutes for its sign-off, 17 minutes for revision B's
ECO, 13 minutes for its sign-off, and the rest for the views of both revisions and the project's
checks. The release run took 1,222 s for revision A, beside revision B's part of run13, and
804 s for revision B.

Outside the release run
-----------------------

- The kit's extra DRC rules (``make drc-extra``, ``make drc-extra-revb``, at ``SIGNOFF_JOBS=6``)
  ran on run12's clean clone, whose revision A GDS and revision B GDS are byte for byte run13's
  (md5 ``da863e14`` and ``5281bcee``): 862 rules and no marker on either, in 2,060 s and
  2,122 s.
- The strict antenna deck ran on the same revision A GDS (``make antenna-strict``, 838 s) and on
  run13's revision B GDS (``make antenna-strict-revb``): no gate marked on either (31 rules; 1,019 s for revision B).
- ``make views-boundary`` ran on run13's views and sign-off of each revision after the run.
