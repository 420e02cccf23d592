release-1.0: both revisions signed off
======================================

Release 1.0 delivers revision A, from run6's database, and revision B, its change order made as
an ECO on that database. Both were signed off in two steps on 2026-12-25:

- ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=6`` at commit ``3fb3605``, in a checkout
  whose ``build/flow`` was run6's (a clean clone resumed at ``7bb122e``, whose flow scripts
  ``3fb3605`` leaves unchanged). It rebuilt both revisions' views, ran sign-off and the project's
  checks on revision A, rebuilt nothing of the ECO (``build/revb`` came from ``make revb`` at the
  same scripts), and ran sign-off and the project's checks on revision B. Its figures are
  recorded in ``runs/signoff.csv`` (``85fba2a``).
- ``signoff run --release`` on both configurations at ``85fba2a``, against those figures.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Revision A
     - Revision B
   * - ``make signoff``, sign-off
     - SIGNOFF PASS puffin_ptr: 30 passed
     - SIGNOFF PASS puffin_ptr_revb: 31 passed
   * - ``make signoff``, project checks
     - open: none, failed: none
     - open: none, failed: none
   * - ``signoff run --release``
     - SIGNOFF PASS puffin_ptr: 31 passed (``record`` 22 of 22 within 2%)
     - SIGNOFF PASS puffin_ptr_revb: 32 passed (``record`` 22 of 22 within 2%)

Main figures
------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision A
     - Revision B
   * - Setup slack, slow corner, ``func`` and over both modes
     - +0.309 ns, +0.077 ns
     - +0.309 ns, +0.076 ns
   * - Hold slack, fast corner
     - +0.048 ns
     - +0.045 ns
   * - Pixel bus and ingress at the revision's budgets, slow corner (``eco/revb_timing.tcl``)
     - 3.3 ns and 5.0 ns, met in sign-off
     - +1.966 ns at 4.1 ns, +1.435 ns at 6.25 ns
   * - Clock skew, port skew
     - 0.271 ns, 0.129 ns
     - 0.271 ns, 0.129 ns
   * - Changed instances
     -
     - 137 of 62,883 moved (0.22%)
   * - Static IR drop, power on the workload
     - 0.101%, 91.4 mW
     - 0.101%, 91.4 mW
   * - DRC markers, LVS
     - 0, pass
     - 0, pass
   * - Equivalence
     - ``equiv`` and ``rtl`` pass
     - ``equiv`` and ``rtl`` pass, 0 frozen changes outside the exceptions
   * - Bench, coverage, mutants
     - 10 of 10 runs on RTL and both netlists, 99.4% lines, 98.2% branches, 30 of 30 and 19 of 20
     - the same

Time
----

Revision A's flow took 2 hours 26 minutes of wall time from the clone to GDS, with three
restarts in the ECO stage (``runs/run6.rst``). Revision B's ECO took 14 minutes on four threads.
In ``make signoff`` each sign-off run took 18 minutes on six jobs beside other work, and the
project's checks about 5 minutes for revision A and 20 for revision B. Each release run took
about 20 minutes, the two side by side on six jobs each.

Not run
-------

- The kit's extra DRC rules are left out of every sign-off above, as a release does above 10,000
  cells. ``make drc-extra`` ran them once on run6's GDS (862 rules, no marker); revision B's GDS
  was not checked with them.
- No single ``make signoff`` rebuilt both revisions from an empty ``build/``. Revision A's
  database came from run6's clean clone, and revision B's and the views were built in the
  working checkout from the same scripts.
- Revision B's tighter port budgets are not bound by sign-off's ``sdc`` check. The project's
  ``eco/revb_timing.tcl`` checks them instead (``runs/revb.rst``).
