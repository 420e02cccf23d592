release-1.2.1: the ingress at a reset's assertion
==================================================

Release 1.2.1 mends two faults of the ingress at the moment a reset is asserted (``runs/run21.rst``
gives cause and fix). Either reset pin now clears ``in_ready`` at once, so no word is taken while
a reset is asserted, and the FIFO's write pointer and drop bit clear on a fabric edge, so a fabric
reset can no longer let the core parse a word in place of another. The RTL changed, so both
revisions were laid out again from synthesis, at the limits of release 1.2. The release comes from
run22, on 2026-12-27:

- ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=10`` on a clean clone of commit ``986992b``,
  from an empty ``build/``. It built both revisions, their views, sign-off and the project's checks
  on each, and wrote both revisions' figures into ``runs/signoff.csv``.
- ``signoff run --release`` on both configurations in the same clone, against those figures.

run22 rebuilt the development run run21 file for file: the same netlist (md5 ``61036e7e``), the
same routed database and the same GDS of both revisions (md5 ``57496ddb`` and ``1849c382``), and
the same sign-off figures.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Revision A
     - Revision B
   * - ``make signoff`` at ``986992b``, sign-off
     - SIGNOFF PASS puffin_ptr: 29 passed
     - SIGNOFF OPEN puffin_ptr_revb: 29 passed; open: sdc
   * - project checks
     - open: none, failed: none
     - open: none, failed: none
   * - ``signoff run --release``
     - SIGNOFF PASS puffin_ptr: 30 passed (``record`` 22 of 22), 953 s
     - SIGNOFF FAIL puffin_ptr_revb: 30 passed; failed: sdc (``record`` 22 of 22), 751 s

Revision B is not signed off. Its one open item is sign-off's ``sdc`` check, the ``tool:`` row in
``signoff/pending``: the locked limits' own ``in_*`` and ``pix_*`` entries bind the ingress and
pixel ports before any later entry, so sign-off cannot hold the change order's 6.25 ns and 4.1 ns
budgets. It was tried again in run22 with sign-off 1.6d and refused as before.
``eco/revb_timing.tcl`` and ``make check-revb-sdc`` stand in, and both pass.

The ingress at a reset
----------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.2
     - Release 1.2.1
   * - bench, 12 runs with ``test=reset_stream`` in function and test mode
     - 7 runs fail (``test=reset_stream``: word taken on fabric edge 2401 with ``fabric_rst_n``
       asserted)
     - 12 of 12, also on both netlists (``gatesim``)
   * - ``make fifo-race``, 3,456 cases with the push qualifiers' clear 0.3 ns late
     - 294 cases read a word in place of another
     - every word read in order
   * - ``make check-ready-clear``, reset pin to ``in_ready`` low at the pin, bound 3.3 ns
     -
     - 2.619 ns (``core_rst_n``), 2.566 ns (``fabric_rst_n``) at the slow corner
   * - sign-off ``crossings``
     - passed
     - passed, with the fabric reset's new synchronizer and the pin-to-``in_ready`` clear listed

Targets of the release
----------------------

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Release 1.2
     - Revision A
     - Revision B
   * - Power on the workload (``power_mw``)
     - 73.8 mW
     - 65.30 mW
     - 64.92 mW
     - 64.92 mW
   * - Cell area (``cell_area_um2``)
     - 1,009,000 um2
     - 970,918 um2
     - 969,924 um2
     - 969,907 um2
   * - Tie cells on clear pins
     - one per six pins
     - 877 for 5,767 pins
     - 881 for 5,778 pins
     - the same
   * - Setup, slow corner, ``func`` and ``shift``
     - at least release 1.1's, or the reason
     - +0.037 ns, +1.569 ns
     - +0.061 ns, +0.451 ns
     - +0.061 ns, +0.451 ns
   * - Hold, fast corner
     - at least release 1.1's, or the reason
     - +0.026 ns
     - +0.025 ns
     - +0.025 ns
   * - Flow's final timing, worst clock gating setup and hold
     - not negative
     - +0.678 ns, +0.282 ns
     - +1.097 ns, +0.255 ns
     - +1.097 ns, +0.255 ns
   * - Changed instances in revision B
     - 5%
     - 121 moved and 1 removed of 49,721
     -
     - 121 moved and 3 removed of 49,714 (0.25%)
   * - Clock wires moved in revision B
     - none
     - 0 of 2,520
     -
     - 0 of 2,489 (``make check-revb-clock-wires``)
   * - Pixel bus at 4.1 ns, ingress at 6.25 ns, slow corner
     -
     - +1.921 ns, +2.445 ns (flow)
     -
     - +1.959 ns, +1.940 ns (``eco/revb_timing.tcl``); +2.115 ns, +1.950 ns in sign-off's report

Setup, hold and the shift mode:

- Functional setup is +0.061 ns, on the lane path of release 1.2, after the ECO sized eight cells.
- Hold is +0.025 ns: the ECO repairs hold to its 0.025 ns margin and no further. It added 229 hold
  buffers (release 1.2: 72 new cells in all).
- Shift-mode setup is a recovery check, from ``core_rst_n`` through the test-mode bypass to the
  reorder buffer's clears under the reset's 8.333 ns bound. The pin net now also reaches
  ``in_ready``'s clear at the ingress corner and runs through four repeaters (1.1 ns) before it
  splits, so the slack fell from +1.569 to +0.451 ns.

Figures that moved
------------------

- Clock skew is 0.551 ns (release 1.2: 0.513 ns) and port skew 0.202 ns (0.170 ns). Sign-off's
  ``clocks`` check passes, and every path is timed with the skew.
- Synthesis gives 39,504 cells against 39,538, and 49,714 are placed against 49,721.
- The starting utilization is 50.8% in the outline fixed at 53%, and 57.3% at the end.
- Excepted endpoints are 4,718 against 4,730, with the same 16 exceptions.
- Static IR drop is 0.108% (1.296 mV) against 0.104%.
- Revision B's held-wire reroute took two rounds, releasing four neighbouring signal nets, in
  8 minutes (release 1.2: three rounds, 27 minutes).

Boundary timing of the views
----------------------------

``make views-boundary`` compared each revision's timing models with its sign-off at both
corners, with each budget where sign-off places it. The models and sign-off are run21's, whose
files run22 rebuilt byte for byte. The difference is the model's slack less sign-off's, in ns; a
positive difference means the model is optimistic. The slow model is for setup and the fast model
for hold (``doc/integration.rst``).

.. list-table::
   :header-rows: 1

   * - Ports, check
     - A, slow
     - A, fast
     - B, slow
     - B, fast
   * - Ingress inputs, setup
     - +0.029
     - +0.061
     - +0.029
     - +0.061
   * - Ingress inputs, hold
     - +0.028
     - -0.032
     - +0.028
     - -0.032
   * - ``in_ready``, setup
     - +0.053
     - +0.086
     - +0.053
     - +0.086
   * - ``in_ready``, hold
     - +0.224
     - +0.031
     - +0.224
     - +0.031
   * - Pixel bus, setup
     - +0.105
     - +0.250
     - +0.105
     - +0.247
   * - Pixel bus, hold
     - +0.358
     - -0.020
     - +0.367
     - -0.020

In every check that a model is meant for, the model is within -0.032 to +0.105 ns of sign-off,
against -0.013 to +0.060 ns in release 1.2. The pixel bus setup in the slow model is the most
optimistic of them, by 0.105 ns (0.058 ns in release 1.2); it was not traced further.

Time
----

run22 started at 08:48 and shared the machine with the extra DRC rules and the views boundary runs
on run21's files. Revision A's flow to GDS took 52 minutes (synthesis 4.3 minutes, placement 4.6,
scan, tree and routing 27.6, the ECO 14.8), its views and sign-off 12 minutes and the project's
checks 8 minutes. Revision B's ECO took 13 minutes, 9 of them in the held-wire reroute, and its
views, sign-off and checks 18 minutes: 101 minutes in all, against 140 for run20. ``signoff run
--release`` took 953 s for revision A and 751 s for revision B, side by side with revision B's
part of the run.

Outside the release run
-----------------------

- The kit's extra DRC rules (``make drc-extra``, ``make drc-extra-revb``, at ``SIGNOFF_JOBS=3``)
  ran on run21's GDS of both revisions, which are byte for byte run22's (md5 ``57496ddb`` and
  ``1849c382``): 862 rules and no marker on either, in 2,227 s and 2,244 s.
- The strict antenna deck (``make antenna-strict``, ``make antenna-strict-revb``) ran on the same
  GDS files: no gate marked on either (31 rules), in 727 s and 768 s.
- ``make views-boundary`` ran on run21's views and sign-off of each revision.
- ``make power-split`` was not run for this release.
