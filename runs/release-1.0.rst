release-1.0: revision A signed off, revision B open on one tool item
=====================================================================

Release 1.0 delivers revision A and revision B, its change order made as an ECO on revision A's
routed database, both from run9 (``runs/run9.rst``), on 2026-12-25:

- ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=6`` on a clean clone of commit ``b55c27a``,
  from an empty ``build/``. It built both revisions, their views, sign-off and the project's
  checks on each, and wrote the figures into ``runs/signoff.csv``, committed in
  ``b5702a9`` with nothing else.
- ``signoff run --release`` on both configurations in the same clone, against those figures.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Revision A
     - Revision B
   * - ``make signoff``, sign-off
     - SIGNOFF PASS puffin_ptr: 29 passed
     - SIGNOFF OPEN puffin_ptr_revb: 29 passed; open: sdc
   * - ``make signoff``, project checks
     - open: none, failed: none
     - open: none, failed: none
   * - ``signoff run --release``
     - SIGNOFF PASS puffin_ptr: 30 passed (``record`` 22 of 22 within 2%)
     - SIGNOFF FAIL puffin_ptr_revb: 30 passed; failed: sdc (``record`` 22 of 22 within 2%)

Revision B is not signed off. Its one open item is sign-off's ``sdc`` check, which cannot take
revision B's port budgets (a ``tool:`` row in ``signoff/pending``, ``runs/revb.rst``); a release
allows no open item.

Main figures
------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision A
     - Revision B
   * - Setup slack, slow corner, ``func`` and over both modes
     - +0.217 ns, +0.153 ns
     - +0.217 ns, +0.148 ns
   * - Hold slack, fast corner
     - +0.048 ns
     - +0.045 ns
   * - Pixel bus and ingress at the revision's budgets, slow corner
     - 3.3 ns and 5.0 ns, met in sign-off
     - +2.016 ns at 4.1 ns, +1.424 ns at 6.25 ns (``eco/revb_timing.tcl``)
   * - Clock skew, port skew
     - 0.270 ns, 0.131 ns
     - 0.270 ns, 0.131 ns
   * - Changed instances
     -
     - 137 of 62,880 moved (0.22%)
   * - Static IR drop, power on the workload
     - 0.101%, 91.5 mW
     - 0.101%, 91.5 mW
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

run9 took 102 minutes 37 seconds of wall time on eight threads for the flow and six jobs for
sign-off: about 57 minutes for revision A's flow to GDS (24 minutes of it in detailed routing, 16
in the ECO stage's three rounds), 12 minutes for its sign-off, 11 minutes for revision B's ECO
(its edit and reroute 582 s on four threads), 13 minutes for its sign-off, and the rest for the
views of both revisions and the project's checks. The release run took 12 minutes for revision A
and 12 minutes for revision B, partly side by side.

Not run
-------

- The kit's extra DRC rules are left out of every sign-off above, as a release does above 10,000
  cells. ``make drc-extra`` ran them on run9's revision A GDS after the release run (862 rules, no
  marker); ``make drc-extra-revb`` ran them on run6's revision B GDS (862 rules, no marker), not on
  run9's.
- The strict antenna deck marks six SRAM inputs of run9's layout (``signoff/pending``,
  ``runs/run9.rst``); no diode was added.

Earlier release run
-------------------

The first release run, at commit ``85fba2a`` on run6's database, gave SIGNOFF PASS for both
configurations (31 and 32 checks). Revision B's configuration then gave its port budgets as
entries in percent, which sign-off accepted but which bound no port; the configuration now gives
them in ns, and sign-off refuses them. run6's database could not be rebuilt from a clean
checkout, since synthesis was not repeatable then (``runs/run7.rst``).
