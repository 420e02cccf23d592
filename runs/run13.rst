run13: release 1.1, both revisions on Liberty 0.1.4
=====================================================

run13 is ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=10`` on a clean clone of commit
``e98cf31``, from an empty ``build/``, with nothing resumed, on 2026-12-26. It built revision A,
its views, sign-off and the project's checks, then revision B's ECO, its views, sign-off and
checks. Sign-off read the kit's standard-cell Liberty, revision 0.1.4, at every corner.

.. image:: run13.png

Revision A's GDS (``make layout-image``). Revision A's routed, final and GDS files are byte for
byte run12's clean clone of ``82b37fe`` (``final.gds`` md5 ``da863e14``), and revision B's GDS is
the one that ``make revb`` wrote on that clone's database at ``b998f33`` (md5 ``5281bcee``).

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis to placement and scan
     - 9.8 min
     - core reset tree: root and 3 levels of 5, 33, 263 buffers
   * - clock tree, global route
     - 6.3 min
     -
   * - detailed route
     - 17.5 min
     - 0 markers
   * - ECO
     - 14.8 min
     - 4 slew buffers, 1 resize, 1 hold cell; rounds two and three found nothing
   * - final, final timing, GDS
     - 1.8 min
     - no negative slack in either mode at either corner
   * - revision B's ECO
     - 17.2 min
     - 137 cells moved, 167 nets routed with 62,700 held, 1 released, 0 markers

The ECO stage's view of the routed database and the final timing (``eco_before.log``,
``final_timing.txt``)::

    route func slow: setup WNS -0.046 TNS -0.112, hold WNS 0.117 TNS 0.000
    route func fast: setup WNS 3.862 TNS 0.000, hold WNS 0.016 TNS 0.000
    eco: setup WNS at the slow corner -0.046 ns before sizing, 0.098 ns estimated after, 1 cells resized
    eco: hold WNS 0.016 ns before repair, 0.032 ns estimated after in the functional mode
    final func slow: setup WNS 0.098 TNS 0.000, hold WNS 0.117 TNS 0.000
    final func fast: setup WNS 3.861 TNS 0.000, hold WNS 0.032 TNS 0.000
    final shift slow: setup WNS 1.312 TNS 0.000, hold WNS 0.184 TNS 0.000
    final shift fast: setup WNS 5.591 TNS 0.000, hold WNS 0.034 TNS 0.000

Revision B's final timing is the same but for the fast corner's functional figures (setup
+3.243 ns, hold +0.031 ns). Its reroute (``revb_route.txt``)::

    listed 166
    rounds 2
    released 1 net23275
    routed 167
    held 62700
    markers 0
    antenna_violations 0

Flow and sign-off
-----------------

.. list-table:: Revision A, worst slack in ns
   :header-rows: 1

   * - Check
     - Flow's final timing
     - Sign-off
   * - Setup, ``func``, slow
     - +0.098
     - +0.098
   * - Recovery, ``shift``, slow
     - +1.312
     - +1.312
   * - Hold, ``func``, fast
     - +0.032
     - +0.032
   * - Hold, ``shift``, fast
     - +0.034
     - +0.034

The two agree to the picosecond on every worst figure, as the ECO's margins assume, and so do
revision B's (+0.098 and +1.312 ns of setup, +0.031 and +0.034 ns of hold).

Sign-off
--------

Revision A: SIGNOFF PASS, 29 checks passed, every project check passed (``project checks open:
none, failed: none``). Revision B: SIGNOFF OPEN, 29 checks passed, ``sdc`` open on its ``tool:`` row, every project
check passed (``revision B project checks open: none, failed: none``), ``make check-revb-clock-wires``
and ``make check-revb-flow-timing`` among them. Revision B's port paths at its budgets, slow
corner: pixel bus +1.936 ns at 4.1 ns and ingress +1.408 ns at 6.25 ns in sign-off's timing
(+1.979 and +1.401 ns in ``eco/revb_timing.tcl``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision A
     - Revision B
   * - Setup, ``func`` and ``shift``
     - +0.098 ns, +1.312 ns
     - +0.098 ns, +1.312 ns
   * - Hold, fast corner
     - +0.032 ns
     - +0.031 ns
   * - Clock skew, port skew
     - 0.255 ns, 0.130 ns
     - 0.255 ns, 0.130 ns
   * - Clock latency, slow corner, and clock slew
     - 2.575 ns, 65.5 ps
     - 2.575 ns, 65.5 ps
   * - Static IR drop, power
     - 0.103% (1.232 mV), 92.29 mW
     - 0.103% (1.232 mV), 92.29 mW
   * - Placed cells, cell area, utilization
     - 63,349, 1,062,086 um2, 60.15%
     - 63,349
   * - Wire length
     - 3,062,052 um
     - 3,063,360 um

Not run
-------

- The kit's extra DRC rules and the strict antenna deck are outside ``make signoff``. They ran on
  GDS files that are byte for byte run13's (``runs/release-1.1.rst``).
