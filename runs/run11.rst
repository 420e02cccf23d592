run11: both revisions with the SRAM input diodes, from a clean checkout
=======================================================================

run11 is ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=6`` on a clean clone of commit
``29314a6``, from an empty ``build/``, with no stage resumed and nothing pulled. ``29314a6`` holds
run10's flow change, the SRAM input diodes at global routing (``runs/run10.rst``), and the views
and revision B exceptions that run10 built. It built revision A to GDS, its views, ran sign-off
and the project's checks on it, then built revision B's ECO and views and ran sign-off and the
project's checks on revision B. The flow ran on eight threads and sign-off on six jobs. Every
database of revision A, its final DEF, GDS and netlist, and revision B's DEF, GDS and netlist are
byte for byte run10's (revision B's ``final.odb`` differs in one stretch of bytes, as in run8).

Revision B's sign-off failed ``frozen`` at ``29314a6``: the exception list named the two diodes
that the ECO removes, and sign-off counts no diode as a change. ``6dffdd9`` corrected the list's
generator, and ``make signoff-revb`` ran again in the same clone at ``6dffdd9``, on the same
revision B database, since no input of its stages had changed.

Revision A
----------

::

    SIGNOFF PASS puffin_ptr: 29 passed; not applicable: lock, frozen, levels, faults, record
    project checks open: none, failed: none

``lock`` has nothing to compare in a clone outside the project's own folder, and ``record`` wrote
the figures to the clone's ``runs/signoff.csv``. ``rebuilt`` passed: the views that the clean
checkout built equal the committed ones. Every project check passed: the floorplan, scan and pin
checks on the final database, utilization (53.1% at the floorplan, 59.9% final), the clock tree at
both corners, the latency bounds (lane loop 8 stages, pixel path 3 registers), the four-state
reset simulation, the scan shift (2,048 bits at ``scan_out``), TopMetal2 and the feed points.

The worst paths and the summaries from sign-off's report::

    setup/func/slow_1p08V_125C | 0.24379 ns (at least 0),
        lane[0].u_lane.s3_probe[28]$_DFF_P_/Q to lane[0].u_lane.s4_difference_xy[7]$_DFF_P_/D
    setup/func/fast_1p32V_m40C | 3.9343 ns (at least 0),
        scan_in[6] to u_elev_bank3.rdata[32]$_DFF_P_/SCD
    recovery/shift/slow_1p08V_125C | 0.035135 ns (at least 0),
        core_rst_n to u_reorder_buffer.head_select[12]$_DFFE_PN0P_/RESET_B
    hold/func/slow_1p08V_125C | 0.11334 ns (at least 0),
        lane[0].u_lane.s3_context[203]$_DFF_P_/Q to u_config.staging[1][41]$_DFFE_PP_/SCD
    hold/func/fast_1p32V_m40C | 0.023152 ns (at least 0),
        lane[0].u_lane.s7_context[134]$_DFF_P_/Q to u_config.sun[79]$_DFFE_PN0P_/SCD
    slew/func/slow_1p08V_125C | 0 pins over; worst u_elev_bank0.u_sram/A_DIN[14] 0.5613 ns
        (at most 0.5952)
    clock slew/func/typ_1p20V_25C | 64.907 ps (at most 150); 0 of 7892 pins over
    port_skew/func/slow_1p08V_125C/core_clk | 0.041942 ns (at most 0.5)
    port_skew/func/slow_1p08V_125C/fabric_clk | 0.12902 ns (at most 0.5)
    routing | 0 of 62984 signal nets open, 0 shorts, 0 violations
    drc deck | ran 590 KLayout rules; markers in build/signoff_full/drc (0 markers)
    ir drop/VSS | 0.10108 % (at most 3), 1.21 mV

.. list-table:: Revision A, run9 against run11 (sign-off's figures)
   :header-rows: 1

   * - Figure
     - run9
     - run11
   * - Setup, slow corner, ``func``; over both modes
     - +0.217 ns; +0.153 ns
     - +0.244 ns; +0.035 ns
   * - Hold, fast corner
     - +0.048 ns
     - +0.023 ns
   * - Clock skew at the registers; port skew
     - 0.270 ns; 0.131 ns
     - 0.249 ns; 0.129 ns
   * - Cells placed (standard cells, macros aside)
     - 62,880
     - 63,027, 480 of them the SRAM input diodes
   * - ECO stage
     - six nets buffered in two rounds
     - three nets buffered (six pins over the slew limit) in one round, the next two passing
       the database on
   * - Static IR drop; power on the workload
     - 0.101%; 91.5 mW
     - 0.101%; 91.3 mW
   * - DRC markers; LVS
     - 0; pass
     - 0; pass
   * - Strict antenna deck
     - 12 gate polygons marked
     - none marked

Both slack figures pass and are thinner than run9's; ``runs/run10.rst`` says where the
difference comes from. In the flow's own timing (the kit's Liberty, one nominal extraction for
both corners) the final database has setup +0.332 ns and fast-corner hold -0.003 ns, on the scan
inputs ``u_config.sun[79]/SCD`` and ``u_config.staging[1][41]/SCD``; sign-off's extraction and
Liberty give +0.023 ns on the first of them. The flow's ECO stage repairs slew, capacitance,
fanout and setup, not hold.

Revision B
----------

At ``29314a6``, in the first pass of ``make signoff``::

    SIGNOFF FAIL puffin_ptr_revb (not signed off): 28 passed; failed: frozen; open: sdc; not
    applicable: lock, levels, faults, record
    FAIL  frozen  fail listed: 2 frozen.except names that match no change: ANTENNA_9, ANTENNA_25

At ``6dffdd9``, ``make signoff-revb SIGNOFF_FLAGS=--record SIGNOFF_JOBS=6`` in the same clone::

    SIGNOFF OPEN puffin_ptr_revb (not signed off): 29 passed; open: sdc; not applicable: lock,
    levels, faults, record
    revision B project checks open: none, failed: none

The ECO moved 137 of 63,027 standard cells and removed two diodes of the antenna repair that sat
on two pixel runs (139 changes, 0.22%, against the 5% bound); none was added or resized. The same
137 cells moved as on run6's and run9's databases. Sign-off's ``frozen`` check found 0 changes
outside the 170 exceptions and every exception matched (``cells_moved=137``, none added, removed or resized, since it counts
no diode, ``nets_rerouted=203``). ``equiv`` proved 7,892 of 7,892 registers and 34 of 34 outputs
equal to revision A's synthesized netlist, and ``rtl`` 8,051 of 8,057 registers equal to the RTL,
the other 6 without a difference in 64 random runs of 20,000 cycles.

``sdc`` is the one open item: the 9 port items fail because sign-off refuses revision B's port
entries in ns (``signoff/pending``, ``runs/revb.rst``). Its other 14 items passed, as did every
other check. The project's stand-ins passed: ``eco/revb_timing.tcl`` at both corners and
``make check-revb-sdc``.

.. list-table:: Revision B's port paths, worst slack in ns at revision B's budgets (``eco/revb_timing.tcl``)
   :header-rows: 1

   * - Path
     - Slow, before
     - Slow, after
     - Fast, before
     - Fast, after
   * - Pixel outputs, setup (29 ports)
     - 1.959
     - 2.048
     - 3.238
     - 3.268
   * - Pixel outputs, hold
     - 1.215
     - 1.242
     - 0.438
     - 0.443
   * - Ingress inputs, setup (530 endpoints)
     - 1.437
     - 1.437
     - 4.098
     - 4.098
   * - Ingress inputs, hold
     - 0.513
     - 0.513
     - 0.187
     - 0.187

.. list-table:: Pixel clock leaf, before and after the ECO
   :header-rows: 1

   * - Figure
     - Slow, before
     - Slow, after
     - Fast, before
     - Fast, after
   * - Latency at the 29 port registers (ns)
     - 2.791 to 2.799
     - 2.790 to 2.799
     - 1.219 to 1.227
     - 1.218 to 1.227
   * - Slew at their clock pins (ns)
     - 0.031
     - 0.032
     - 0.015
     - 0.015
   * - Wire of the eight leaf nets (fF)
     - 38.6
     - 41.1
     - 30.3
     - 32.3
   * - Wire of the largest leaf net (fF)
     - 7.6
     - 8.7
     - 6.0
     - 6.8

Sign-off times the pixel outputs against revision B's SDC too, and its worst is +1.987 ns
(``u_pixel_port.pix_data[17]`` to ``pix_data[17]``, slow corner). Sign-off's figures for revision
B: setup +0.244 ns in ``func`` and +0.034 ns over both modes (the same recovery path as revision
A), hold +0.023 ns at the fast corner (the same scan input), clock skew 0.250 ns, port skew
0.129 ns, static IR drop 0.101%, 91.3 mW, 0 DRC markers (590 rules) and LVS clean.

Checks outside sign-off
-----------------------

In the same clone, beside the run once each GDS was written, or after it:

- ``make antenna-strict``: no gate polygon marked on revision A's GDS (31 rules, 1,033 s).
- ``make antenna-strict-revb``: no gate polygon marked on revision B's GDS (31 rules, 1,071 s).
- ``make drc-extra`` and ``make drc-extra-revb`` with ``SIGNOFF_JOBS=14``, side by side after the
  release runs: 862 rules and no marker on either revision's GDS (2,431 s and 2,460 s). A first
  attempt at ``SIGNOFF_JOBS=2`` ran the deck in one process on one thread and had not ended after
  88 minutes; it was stopped.

Time
----

run11 took 109 minutes 20 seconds of wall time on eight threads for the flow and six jobs for
sign-off: about 48 minutes for revision A's flow to GDS (19 minutes of it in detailed routing,
11 in the ECO stage's three rounds), 17 minutes for its sign-off, 16 minutes for revision B's ECO
(its edit and reroute 779 s on four threads), 18 minutes for its sign-off, and the rest for the
views of both revisions and the project's checks. The strict antenna deck and the kit's extra
rules ran beside it on one core each, from the time that each GDS was written. ``make
signoff-revb`` at ``6dffdd9`` took 1,186 s, and the release runs 1,293 s for revision A and 971 s for revision B.
