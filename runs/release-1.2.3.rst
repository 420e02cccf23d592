release-1.2.3: the pixel port's fall after a core reset within revision B's budget
==================================================================================

Release 1.2.3 makes ``pix_valid``'s fall after the core's reset edge meet revision B's 4.1 ns
pixel bus budget. The fall is a clocked path from the core reset synchronizer's last stage through
the reset's clear of the pixel port register to the pin, which sign-off does not time. In release
1.2.2 it reached revision B's pins 0.634 ns after the budget, because the synchronizer sat at the
west edge and the clear went through the shared reset tree. Both synchronizer stages and the
test-mode mux are now fixed halfway from the ``core_rst_n`` pin to the pixel port registers, and
the registers have a reset branch of their own (``runs/run26.rst``). Two flow changes followed from
the first layout: a buffer before each gate that the diode rounds leave over the antenna limit, and
a 1.0 ns setup margin at the tree stage that its hold repair keeps (``runs/run26.rst``,
``runs/run27.rst``). The RTL, synthesis, the floorplan and the power grid are those of release
1.2.2; both revisions were laid out again from placement, at the limits of release 1.2. The release
comes from run28, on 2026-12-27, in a clean clone with an empty ``build/``:

- ``make flow-gds`` at commit ``ddf46da``, the flow of the release;
- the clone moved to commit ``1709b7d``, which adds the views, revision B's frozen list, the open
  items and documents from the development run run27, so that every flow stage was found up to date
  by its hash; then ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=10``. It built both
  revisions' views, ran sign-off and the project's checks on revision A, then revision B's ECO, its
  views, sign-off and checks, and wrote both revisions' figures into ``runs/signoff.csv``;
- ``signoff run --release`` on both configurations in the same clone, against those figures.

run28 rebuilt run27 file for file: the same routed database and the same GDS of both revisions
(md5 ``67146c11`` and ``de200c00``), from the same netlist as release 1.2.2 (md5 ``f19bdef1``).

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Revision A
     - Revision B
   * - ``make signoff`` at ``1709b7d``, sign-off
     - SIGNOFF PASS puffin_ptr: 29 passed
     - SIGNOFF OPEN puffin_ptr_revb: 29 passed; open: sdc
   * - project checks
     - open: none, failed: none
     - open: none, failed: none
   * - ``signoff run --release``
     - SIGNOFF PASS puffin_ptr: 30 passed (``record`` 22 of 22)
     - SIGNOFF FAIL puffin_ptr_revb: 30 passed; failed: sdc (``record`` 22 of 22)

Revision B is not signed off. Its one open item is sign-off's ``sdc`` check, the ``tool:`` row in
``signoff/pending``: the locked limits' own ``in_*`` and ``pix_*`` entries bind the ingress and
pixel ports before any later entry, so sign-off cannot hold the change order's 6.25 ns and 4.1 ns
budgets. It was tried again in run28 with sign-off 1.6d and refused as before.
``eco/revb_timing.tcl`` and ``make check-revb-sdc`` stand in, and both pass.

The core reset at the pixel port
--------------------------------

``make check-reset-outputs`` and ``make check-revb-reset-outputs`` time the core reset's
clear-to-output arc into ``pix_valid``, which sign-off leaves out, against each revision's
budget::

    revision A, 3.3 ns:
    core_reset_n to pix_valid, slow corner: slack 1.553 ns
    core_reset_n to pix_data[20], slow corner: slack 1.305 ns (not bounded)
    core_reset_n to pix_valid, fast corner: slack 3.531 ns
    core_reset_n to pix_data[20], fast corner: slack 3.462 ns (not bounded)
    revision B, 4.1 ns:
    core_reset_n to pix_valid, slow corner: slack 0.693 ns
    core_reset_n to pix_data[17], slow corner: slack 0.443 ns (not bounded)
    core_reset_n to pix_valid, fast corner: slack 2.712 ns
    core_reset_n to pix_data[17], fast corner: slack 2.644 ns (not bounded)

Release 1.2.2 gave +0.110 ns and -0.634 ns at the slow corner. Both checks run in ``make
signoff``; the second's row is gone from ``signoff/pending``. ``pix_data`` now also reaches 0
inside both budgets, which the interface note still does not promise.

Targets of the release
----------------------

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Release 1.2.2
     - Revision A
     - Revision B
   * - Power on the workload (``power_mw``)
     - 73.8 mW
     - 65.40 mW
     - 65.37 mW
     - 65.37 mW
   * - Cell area (``cell_area_um2``)
     - 1,009,000 um2
     - 973,861 um2
     - 975,253 um2
     - 975,236 um2
   * - Tie cells on clear pins
     - one per six pins
     - 868 for 5,783 pins
     - 875 for 5,783 pins
     - the same
   * - Setup, slow corner, ``func`` and ``shift``
     - at least release 1.1's, or the reason
     - +0.031 ns, +0.797 ns
     - +0.068 ns, +0.953 ns
     - +0.068 ns, +0.958 ns
   * - Hold, fast corner
     - at least release 1.1's, or the reason
     - +0.027 ns
     - +0.025 ns
     - +0.025 ns
   * - Flow's final timing, worst clock gating setup and hold
     - not negative
     - +0.739 ns, +0.253 ns
     - +0.404 ns, +0.319 ns
     - +0.404 ns, +0.319 ns
   * - Changed instances in revision B
     - 5%
     - 121 moved and 1 removed of 49,825
     -
     - 121 moved and 3 removed of 49,905 (0.25%)
   * - Clock wires moved in revision B
     - none
     - 0 of 2,535
     -
     - 0 of 2,543 (``make check-revb-clock-wires``)
   * - Pixel bus at 4.1 ns, ingress at 6.25 ns, slow corner
     -
     - +2.077 ns, +1.921 ns (``eco/revb_timing.tcl``)
     -
     - +1.935 ns, +1.721 ns (``eco/revb_timing.tcl``); pixel bus +1.913 ns in sign-off's ``slack``

Setup, hold and the shift mode:

- Functional setup is +0.068 ns in sign-off, on the shader's first multiplier
  (``u_shader.product1[13]``); in the flow's timing the ray setup's accumulator carry is +0.067 ns.
  The ECO repaired slew and hold only, since routing left setup above its margin.
- Hold is +0.025 ns: the ECO repairs hold to its 0.025 ns margin and no further.
- Shift-mode setup rose from +0.797 to +0.953 ns. It is still the recovery check from
  ``core_rst_n`` through the test-mode mux under the reset's 8.333 ns bound, now to a
  configuration register (``u_config.camera_shadow[393]``) at the far end of the shared tree;
  the pixel port registers, which ended the worst path before, have their own branch.

Figures that moved
------------------

- Clock skew is 0.375 ns (release 1.2.2: 0.387 ns). Port skew rose to 0.216 ns (0.083 ns); its
  earliest port register is now ``u_albedo_bank3.rdata[30]``, a scan-out register, at 2.781 ns
  against a mean of 2.997 ns, within sign-off's 0.5 ns limit.
- 49,905 cells are placed against 49,825. Among them are the reset branch's 8 buffers and the
  antenna buffer; the tree stage's hold repair inserted 1,740 buffers against 1,445.
- Static IR drop is 0.113% (1.353 mV) against 0.118%.
- Power fell by 0.04 mW.
- Revision B's held-wire reroute took two rounds, releasing two neighbouring signal nets.

Boundary timing of the views
----------------------------

``make views-boundary`` compared each revision's timing models with its run28 sign-off at both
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
     - -0.041
     - +0.053
     - -0.041
     - +0.053
   * - Ingress inputs, hold
     - +0.115
     - -0.022
     - +0.115
     - -0.022
   * - ``in_ready``, setup
     - +0.119
     - +0.098
     - +0.119
     - +0.098
   * - ``in_ready``, hold
     - +0.175
     - +0.025
     - +0.175
     - +0.025
   * - Pixel bus, setup
     - +0.054
     - +0.216
     - +0.054
     - +0.218
   * - Pixel bus, hold
     - +0.415
     - +0.013
     - +0.429
     - +0.013

In every check that a model is meant for, the model is within -0.041 to +0.119 ns of sign-off,
against -0.018 to +0.070 ns in release 1.2.2. ``in_ready`` now has a hold repair delay cell
(``sg13g2_dlygate4sd3_1``, 0.670 ns at the slow corner) between its register and its output
buffer, and its clock-to-output in the slow model rose from 2.100 to 2.696 ns; sign-off's slack at
its 5.0 ns budget is +5.506 ns (release 1.2.2: +6.083 ns). The model's difference on that check
rose from +0.063 to +0.119 ns.

Outside make signoff
--------------------

These ran on run27's GDS, which run28 rebuilt byte for byte:

.. list-table::
   :header-rows: 1

   * - Check
     - Revision A
     - Revision B
   * - ``make drc-extra``, the kit's extra DRC rules
     - 862 rules, 0 markers (1,658 s)
     - 862 rules, 0 markers (1,682 s)
   * - ``make antenna-strict``, the kit's antenna deck in its strict form
     - passes: no gate polygon marked (31 rules)
     - passes: no gate polygon marked (31 rules)
   * - sign-off ``antenna`` (the kit's deck as installed)
     - passes
     - passes

Release 1.2.2's strict-deck miss, at the input of the repeater ``wire15309``, is gone with the new
layout; the flow did nothing aimed at it.

Time
----

On 15 cores, with the development run run27 and then its extra DRC rules and strict antenna deck
beside it for part of the time: ``make flow-gds`` 43 minutes, ``make signoff`` after it
34 minutes, ``signoff run --release`` 7 minutes for revision A and 8 for revision B.
