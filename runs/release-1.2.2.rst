release-1.2.2: the sequenced ingress reset
==========================================

Release 1.2.2 replaces the asynchronous fall of ``in_ready`` at a reset with a sequence
(``runs/run23.rst`` gives cause and fix). Either reset pin first closes the port: ``in_ready``
falls on the third ``fabric_clk`` edge after the pin, and only then do the fabric side, the FIFO
and the core enter reset, each clear on an edge of its own domain. A host within the 5.0 ns output
budget and the block now agree on every transfer, and no word is taken once the logic behind the
port is in reset. The RTL changed, so both revisions were laid out again from synthesis, at the
limits of release 1.2. The release comes from run25, on 2026-12-27:

- ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=10`` on a clean clone of commit ``f1efa89``,
  from an empty ``build/``. It built both revisions, their views, sign-off and the project's checks
  on each, and wrote both revisions' figures into ``runs/signoff.csv``.
- ``signoff run --release`` on both configurations in the same clone, against those figures.

run25 rebuilt the development run run24 file for file: the same netlist (md5 ``f19bdef1``), the
same routed database and the same GDS of both revisions (md5 ``cd4e5c69`` and ``0417fdd5``), and the
same flow figures.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Revision A
     - Revision B
   * - ``make signoff`` at ``f1efa89``, sign-off
     - SIGNOFF PASS puffin_ptr: 29 passed
     - SIGNOFF OPEN puffin_ptr_revb: 29 passed; open: sdc
   * - project checks
     - open: none, failed: none
     - open: none, failed: ``check-revb-reset-outputs`` (now listed in ``signoff/pending``)
   * - ``signoff run --release``
     - SIGNOFF PASS puffin_ptr: 30 passed (``record`` 22 of 22)
     - SIGNOFF FAIL puffin_ptr_revb: 30 passed; failed: sdc (``record`` 22 of 22)

Revision B is not signed off. Its one open item is sign-off's ``sdc`` check, the ``tool:`` row in
``signoff/pending``: the locked limits' own ``in_*`` and ``pix_*`` entries bind the ingress and
pixel ports before any later entry, so sign-off cannot hold the change order's 6.25 ns and 4.1 ns
budgets. It was tried again in run25 with sign-off 1.6d and refused as before.
``eco/revb_timing.tcl`` and ``make check-revb-sdc`` stand in, and both pass.

One project check of revision B failed, so ``make signoff`` ended with an error. ``make
check-revb-reset-outputs`` times the core reset's clear-to-output arc into ``pix_valid``, which
sign-off leaves out, against revision B's 4.1 ns pixel budget::

    core_reset_n to pix_valid, slow corner: slack -0.634 ns
    core_reset_n to pix_data[3], slow corner: slack -0.846 ns (not bounded)
    core_reset_n to pix_valid, fast corner: slack 2.193 ns
    core_reset_n to pix_data[3], fast corner: slack 2.133 ns (not bounded)

Revision A meets its 3.3 ns budget with +0.110 ns. The 0.8 ns that revision B's budget takes
away is more than that margin, and the reset tree and the pixel port's flops are frozen in
revision B's ECO. The check stands open in ``signoff/pending``, which a later commit added; it
was a plain failure in run25.

The ingress at a reset
----------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.2.1
     - Release 1.2.2
   * - bench, 12 runs, with a host sampling ``in_ready`` 5.0 ns before its edge in
       ``test=sweep_core``
     - 12 fail (the RTL of ``383ca22`` under this bench)
     - 12 of 12, also on both netlists (``gatesim``)
   * - ``make fifo-race``, fabric, core and both resets, 10,368 cases
     - (3,456 fabric-reset cases, passed)
     - every word read in order, none taken after the close edge
   * - fall at the pin after a reset pin falls
     - ``in_ready`` 2.619 ns after the pin, asynchronous (``make check-ready-clear``)
     - ``in_ready`` on the third ``fabric_clk`` edge; ``pix_valid`` after the core's reset edge
       with +0.110 ns in its budget at the slow corner (``make check-reset-outputs``)
   * - sign-off ``crossings``
     - passed, with the pin-to-``in_ready`` clear listed as scheme other
     - passed: the pins under scheme reset reach only the two fabric synchronizers, and the
       closed flags cross to the core through two more

Targets of the release
----------------------

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Release 1.2.1
     - Revision A
     - Revision B
   * - Power on the workload (``power_mw``)
     - 73.8 mW
     - 64.92 mW
     - 65.40 mW
     - 65.41 mW
   * - Cell area (``cell_area_um2``)
     - 1,009,000 um2
     - 969,924 um2
     - 973,861 um2
     - 973,856 um2
   * - Tie cells on clear pins
     - one per six pins
     - 881 for 5,778 pins
     - 868 for 5,783 pins
     - the same
   * - Setup, slow corner, ``func`` and ``shift``
     - at least release 1.1's, or the reason
     - +0.061 ns, +0.451 ns
     - +0.031 ns, +0.797 ns
     - +0.031 ns, +0.815 ns
   * - Hold, fast corner
     - at least release 1.1's, or the reason
     - +0.025 ns
     - +0.027 ns
     - +0.027 ns
   * - Flow's final timing, worst clock gating setup and hold
     - not negative
     - +1.097 ns, +0.255 ns
     - +0.739 ns, +0.253 ns
     - +0.739 ns, +0.253 ns
   * - Changed instances in revision B
     - 5%
     - 121 moved and 3 removed of 49,714
     -
     - 121 moved and 1 removed of 49,825 (0.24%)
   * - Clock wires moved in revision B
     - none
     - 0 of 2,489
     -
     - 0 of 2,535 (``make check-revb-clock-wires``)
   * - Pixel bus at 4.1 ns, ingress at 6.25 ns, slow corner
     -
     - +1.959 ns, +1.940 ns (flow); +2.115 ns, +1.950 ns in sign-off's report
     -
     - +2.077 ns, +1.921 ns (``eco/revb_timing.tcl``); ingress +1.951 ns in sign-off's report

Setup, hold and the shift mode:

- Functional setup is +0.031 ns, on the shader's first multiplier, which the ECO closed by sizing
  two cells and swapping the inputs of one (``runs/run24.rst``).
- Hold is +0.027 ns: the ECO repairs hold to its 0.025 ns margin and no further.
- Shift-mode setup is a recovery check, from ``core_rst_n`` through the test-mode bypass to the
  core's clears under the reset's 8.333 ns bound. The pin net no longer reaches ``in_ready`` at
  the ingress corner, so the slack rose from +0.451 to +0.797 ns.

Figures that moved
------------------

- Clock skew is 0.387 ns (release 1.2.1: 0.551 ns) and port skew 0.083 ns (0.202 ns). Sign-off's
  ``clocks`` check passes, and every path is timed with the skew.
- Synthesis gives 39,436 cells against 39,504, and 49,825 are placed against 49,714. The tree
  stage's larger setup margin added 16 buffers and resized 30 more cells than run23's.
- The starting utilization is 50.8% in the outline fixed at 53%, and 57.5% at the end (57.3%).
- Excepted endpoints are 4,690 against 4,718, with the same 16 exceptions.
- Static IR drop is 0.118% (1.412 mV) against 0.108%.
- Power rose by 0.48 mW, 0.34 mW of it in the clock tree.
- Revision B's held-wire reroute took two rounds, releasing two neighbouring signal nets.

Boundary timing of the views
----------------------------

``make views-boundary`` compared each revision's timing models with its run25 sign-off at both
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
     - +0.045
     - +0.009
     - +0.045
   * - Ingress inputs, hold
     - +0.070
     - -0.016
     - +0.070
     - -0.016
   * - ``in_ready``, setup
     - +0.063
     - +0.077
     - +0.063
     - +0.077
   * - ``in_ready``, hold
     - +0.163
     - +0.020
     - +0.163
     - +0.020
   * - Pixel bus, setup
     - +0.048
     - +0.215
     - +0.048
     - +0.249
   * - Pixel bus, hold
     - +0.427
     - +0.013
     - +0.436
     - -0.018

In every check that a model is meant for, the model is within -0.018 to +0.070 ns of sign-off,
against -0.032 to +0.105 ns in release 1.2.1.

Outside make signoff
--------------------

These ran on run24's GDS, which run25 rebuilt byte for byte:

.. list-table::
   :header-rows: 1

   * - Check
     - Revision A
     - Revision B
   * - ``make drc-extra``, the kit's extra DRC rules
     - 862 rules, 0 markers (1,868 s)
     - 862 rules, 0 markers (1,923 s)
   * - ``make antenna-strict``, the kit's antenna deck in its strict form
     - fails: 2 gate polygons marked on Metal2 at (2223.2, 1025.1) um, the input of the repeater
       ``wire15309``, cumulative ratio 200.3 against 200
     - fails: the same 2 gate polygons
   * - sign-off ``antenna`` (the kit's deck as installed)
     - passes
     - passes

The strict deck's miss stands open. The kit's deck and the router's antenna check both pass that
net, and the strict deck marked no gate in release 1.2.1.

Time
----

On 15 cores, with a CI run and the extra DRC rules of run24's GDS beside it for part of the time:
``make signoff`` 90 minutes (revision A to GDS 48, revision B's reroute 11), ``signoff run
--release`` 11 minutes for revision A and 12 for revision B.
