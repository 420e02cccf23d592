release-1.0: revision A signed off, revision B open on one tool item
=====================================================================

Release 1.0 delivers revision A and revision B, its change order made as an ECO on revision A's
routed database, both from run11 (``runs/run11.rst``), on 2026-12-26:

- ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=6`` on a clean clone of commit ``29314a6``,
  from an empty ``build/``. It built both revisions, their views, sign-off and the project's
  checks on each, and wrote revision A's figures into ``runs/signoff.csv``. Revision B's sign-off
  failed there on ``frozen`` alone, whose list of exceptions named two removed antenna diodes
  that sign-off does not count as changes.
- ``make signoff-revb SIGNOFF_FLAGS=--record SIGNOFF_JOBS=6`` in the same clone at ``6dffdd9``,
  which corrects that list. It ran revision B's sign-off and the project's checks again on the
  same database (its stages were up to date) and wrote revision B's figures. Both revisions'
  figures are committed in ``7f5239b`` with nothing else.
- ``signoff run --release`` on both configurations in the same clone, against those figures.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Revision A
     - Revision B
   * - ``make signoff`` at ``29314a6``, sign-off
     - SIGNOFF PASS puffin_ptr: 29 passed
     - SIGNOFF FAIL puffin_ptr_revb: 28 passed; failed: frozen; open: sdc
   * - ``make signoff-revb`` at ``6dffdd9``, sign-off
     -
     - SIGNOFF OPEN puffin_ptr_revb: 29 passed; open: sdc
   * - project checks
     - open: none, failed: none
     - open: none, failed: none
   * - ``signoff run --release``
     - SIGNOFF PASS puffin_ptr: 30 passed (``record`` 22 of 22)
     - SIGNOFF FAIL puffin_ptr_revb: 30 passed; failed: sdc (``record`` 22 of 22)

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
     - +0.244 ns, +0.035 ns
     - +0.244 ns, +0.034 ns
   * - Hold slack, fast corner
     - +0.023 ns
     - +0.023 ns
   * - Pixel bus and ingress at the revision's budgets, slow corner
     - 3.3 ns and 5.0 ns, met in sign-off
     - +2.048 ns at 4.1 ns, +1.437 ns at 6.25 ns (``eco/revb_timing.tcl``)
   * - Clock skew, port skew
     - 0.249 ns, 0.129 ns
     - 0.250 ns, 0.129 ns
   * - Changed instances
     -
     - 137 of 63,027 moved, 2 antenna diodes removed (0.22%)
   * - Static IR drop, power on the workload
     - 0.101%, 91.3 mW
     - 0.101%, 91.3 mW
   * - DRC markers, LVS
     - 0, pass
     - 0, pass
   * - Strict antenna deck
     - no gate marked
     - no gate marked
   * - Equivalence
     - ``equiv`` and ``rtl`` pass
     - ``equiv`` and ``rtl`` pass, 0 frozen changes outside the exceptions
   * - Bench, coverage, mutants
     - 10 of 10 runs on RTL and both netlists, 99.4% lines, 98.2% branches, 30 of 30 and 19 of 20
     - the same

Time
----

run11 took 109 minutes 20 seconds of wall time on eight threads for the flow and six jobs for
sign-off: about 48 minutes for revision A's flow to GDS, 17 minutes for its sign-off, 16 minutes
for revision B's ECO, 18 minutes for its sign-off, and the rest for the views of both revisions
and the project's checks (``runs/run11.rst``). ``make signoff-revb`` at ``6dffdd9`` took 1,186 s.
The release run took 1,293 s for revision A and 971 s for revision B, partly side by side with
each other and with the kit's extra rules.

Not run
-------

- The kit's extra DRC rules are left out of every sign-off above, as a release does above 10,000
  cells. ``make drc-extra`` and ``make drc-extra-revb`` ran them on run11's GDS of
  each revision after the release run: 862 rules, no marker on either.
- The strict antenna deck is outside sign-off; ``make antenna-strict`` and
  ``make antenna-strict-revb`` ran it on run11's GDS of each revision after the run.

Earlier release runs
--------------------

run9, at commit ``b55c27a``, gave the same verdicts: SIGNOFF PASS for revision A and SIGNOFF OPEN
for revision B, with ``--release`` passing revision A and failing revision B on ``sdc`` alone
(``runs/run9.rst``). Its layout had no SRAM input diodes, and the strict antenna deck marked six
SRAM inputs. The first release run, at commit ``85fba2a`` on run6's database, gave SIGNOFF PASS
for both configurations (31 and 32 checks). Revision B's configuration then gave its port budgets
as entries in percent, which sign-off accepted but which bound no port; the configuration now
gives them in ns, and sign-off refuses them. run6's database could not be rebuilt from a clean
checkout, since synthesis was not repeatable then (``runs/run7.rst``).
