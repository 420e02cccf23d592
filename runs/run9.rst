run9: both revisions from one make signoff on a clean checkout
===============================================================

run9 is ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=6`` on a clean clone of commit
``b55c27a``, from an empty ``build/``, with no stage resumed and nothing pulled. It built revision
A to GDS, its views, ran sign-off and the project's checks on it, then built revision B's ECO and
views and ran sign-off and the project's checks on revision B. The flow ran on eight threads and
sign-off on six jobs. ``b55c27a`` holds the views that run8 built from ``0af0f8f``, whose flow is
the same, and every database of run9 through routing, its final DEF and GDS, equal run8's byte for
byte.

Revision A
----------

::

    SIGNOFF PASS puffin_ptr: 29 passed; not applicable: lock, frozen, levels, faults, record
    project checks open: none, failed: none

``lock`` has nothing to compare in a clone outside the project's own folder, and ``record`` wrote
the figures to the clone's ``runs/signoff.csv``, committed in ``b5702a9``. ``rebuilt`` passed:
the views that the clean checkout built equal the committed ones. Every project check passed:
the floorplan, scan and pin checks on the final database, utilization (53.1% at the floorplan,
60.0% final), the clock tree at both corners, the latency bounds (lane loop 8 stages, pixel path
3 registers), the four-state reset simulation, the scan shift (2,048 bits at ``scan_out``),
TopMetal2 and the feed points.

The worst paths and the summaries from sign-off's report::

    setup/func/slow_1p08V_125C | 0.21738 ns (at least 0),
        lane[0].u_lane.s3_probe[28]$_DFF_P_/Q to lane[0].u_lane.s4_difference_xy[7]$_DFF_P_/D
    setup/func/fast_1p32V_m40C | 3.9491 ns (at least 0),
        scan_in[6] to u_elev_bank3.rdata[32]$_DFF_P_/SCD
    recovery/shift/slow_1p08V_125C | 0.15284 ns (at least 0),
        core_rst_n to u_reorder_buffer.head_select[12]$_DFFE_PN0P_/RESET_B
    hold/func/slow_1p08V_125C | 0.12476 ns (at least 0),
        u_tile_writer.write[0]$_DFFE_PP_/Q to u_elev_bank2.u_sram/A_DIN[0]
    hold/func/fast_1p32V_m40C | 0.048041 ns (at least 0),
        u_tile_writer.write[0]$_DFFE_PP_/Q to u_elev_bank2.u_sram/A_DIN[0]
    slew/func/slow_1p08V_125C | 0 pins over; worst u_albedo_bank2.u_sram/A_DIN[15] 0.5225 ns
        (at most 0.5952)
    clock slew/func/typ_1p20V_25C | 65.029 ps (at most 150); 0 of 7892 pins over
    port_skew/func/slow_1p08V_125C/core_clk | 0.035591 ns (at most 0.5)
    port_skew/func/slow_1p08V_125C/fabric_clk | 0.13056 ns (at most 0.5)
    drc deck | ran 590 KLayout rules; markers in build/signoff_full/drc (0 markers)
    ir drop/VSS | 0.10125 % (at most 3), 1.21 mV

.. list-table:: Revision A, run6 against run9 (sign-off's figures)
   :header-rows: 1

   * - Figure
     - run6
     - run9
   * - Setup, slow corner, ``func``; over both modes
     - +0.309 ns; +0.077 ns
     - +0.217 ns; +0.153 ns
   * - Hold, fast corner
     - +0.048 ns
     - +0.048 ns
   * - Clock skew at the registers; port skew
     - 0.271 ns; 0.129 ns
     - 0.270 ns; 0.131 ns
   * - Cells placed (standard cells, macros aside)
     - 62,883
     - 62,880
   * - ECO stage
     - eight nets buffered in three rounds
     - six nets buffered in two rounds, the third passing the database on
   * - Static IR drop; power on the workload
     - 0.101%; 91.4 mW
     - 0.101%; 91.5 mW
   * - DRC markers; LVS
     - 0; pass
     - 0; pass

The worst setup path in ``func`` moved from the ray setup to a lane's probe stage, since
synthesis now names and orders the netlist differently and the routes follow. Both revisions' results are those of run8's layout, whose ECO rounds are in
``runs/run8.rst``.

Revision B
----------

::

    SIGNOFF OPEN puffin_ptr_revb (not signed off): 29 passed; open: sdc; not applicable: lock,
    levels, faults, record
    revision B project checks open: none, failed: none

The ECO moved 137 of 62,880 standard cells (0.22%), the same 170 cells and pins as on run6's
database, and rerouted their 166 nets; the router was clean after four iterations (399, 88, 94
and 0 violations). Sign-off's ``frozen`` check found 0 changes outside the 170 exceptions and
every exception matched (``cells_moved=137``, none added, removed or resized,
``nets_rerouted=205``). ``equiv`` proved 7,892 of 7,892 registers and 34 of 34 outputs equal to
revision A's synthesized netlist, and ``rtl`` 8,050 of 8,057 registers equal to the RTL, the
other 7 without a difference in 64 random runs of 20,000 cycles.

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
     - 2.041
     - 2.016
     - 3.273
     - 3.273
   * - Pixel outputs, hold
     - 1.190
     - 1.204
     - 0.421
     - 0.417
   * - Ingress inputs, setup (530 endpoints)
     - 1.424
     - 1.424
     - 4.093
     - 4.093
   * - Ingress inputs, hold
     - 0.515
     - 0.515
     - 0.187
     - 0.187

Sign-off times the pixel outputs against revision B's SDC too, and its worst is +1.968 ns
(``u_pixel_port.pix_data[3]`` to ``pix_data[3]``, slow corner).

.. list-table:: Pixel clock leaf, before and after the ECO
   :header-rows: 1

   * - Figure
     - Slow, before
     - Slow, after
     - Fast, before
     - Fast, after
   * - Latency at the 29 port registers (ns)
     - 2.739 to 2.745
     - 2.735 to 2.742
     - 1.195 to 1.202
     - 1.194 to 1.200
   * - Slew at their clock pins (ns)
     - 0.032
     - 0.032
     - 0.015
     - 0.015
   * - Wire of the eight leaf nets (fF)
     - 41.0
     - 44.3
     - 32.2
     - 34.8
   * - Wire of the largest leaf net (fF)
     - 9.1
     - 8.7
     - 7.1
     - 6.8

Sign-off's figures for revision B: setup +0.217 ns in ``func`` and +0.148 ns over both modes
(the same recovery path as revision A), hold +0.045 ns at the fast corner
(``u_tile_writer.write[0]`` to ``u_elev_bank2.u_sram/A_DIN[0]``), clock skew 0.270 ns, static IR
drop 0.101%, 91.5 mW, 0 DRC markers (590 rules) and LVS clean.

Checks outside sign-off
-----------------------

- The strict antenna deck marks 12 gate polygons inside three SRAMs of run9's revision A GDS
  (``make antenna-strict``; run8's GDS, which is the same file): Metal2 ratios 201.4 to 223.6
  against 200, on the inputs ``A_ADDR[6]`` and ``A_ADDR[7]`` and ``A_DIN[27]`` of
  ``u_elev_bank2``, ``A_DIN[0]`` and ``A_DIN[7]`` of ``u_elev_bank3`` and ``A_ADDR[6]`` of
  ``u_albedo_bank3``, by the pins beside them. A trial outside the flow, on a copy of this
  database, placed an ``sg13g2_antennanp`` beside each of ten SRAM inputs whose Metal2 ratio in
  OpenROAD's report, with the pin's partial metal area from the LEF, reached 180, legalized them
  with every other cell locked (13 to 28 um from their pins), rerouted the ten nets and streamed
  the GDS: the strict deck then marked no gate (``PASS antenna: no gate polygon marked``). The
  flow does not do this yet, so the item stays open in ``signoff/pending``. Revision B's GDS
  (run8's) gives the same 12 marks.
- The kit's extra DRC rules on run9's revision A GDS (``make drc-extra`` in the same clone after
  the run, 1,858 s): 862 rules, no marker. Revision B's GDS of run9 was not checked with them; run6's
  was (``runs/run7.rst``), with no marker.

Time
----

run9 took 102 minutes 37 seconds of wall time on eight threads for the flow and six jobs for
sign-off: about 57 minutes for revision A's flow to GDS (24 minutes of it in detailed routing, 16
in the ECO stage's three rounds), 12 minutes for its sign-off, 11 minutes for revision B's ECO
(its edit and reroute 582 s on four threads), 13 minutes for its sign-off, and the rest for the
views of both revisions and the project's checks. The release run took 12 minutes for revision A
and 12 minutes for revision B, partly side by side.
