run6: revision A closed, with the early clock branches delayed
==============================================================

run6 is ``make signoff`` on a clean clone of commit ``9a44e7a``. It adds one change to run5:
clock buffers ahead of the branches that came early after routing in run5, two ahead of the
lane, shader and tile writer clock gates and of each elevation bank's output register subtree,
and one ahead of the reorder buffer's gate (``branch_clock_levels``). Three passes were needed
before the flow reached GDS. Each stopped in the ECO stage, and each fix was committed and pulled
into the clone, which then resumed from the first stage whose inputs had changed. From the clone to
GDS took 2 hours 26 minutes of wall time on eight threads, with the tree stage and everything
after it run twice, and the sign-off run 14 minutes.

First pass
----------

The branch buffers and their nets had the same name, and the SPEF that the ECO stage wrote could
not be read back::

    [WARNING STA-1652] build/flow/route_fast.spef line 2366221, pin branch_delay22263:10 not found.

The buffers are now ``branch_delay_buffer*`` on nets ``branch_delay_net*`` (``01a98e0``). The
clone resumed from the tree stage. The routed database reached setup +0.019 ns and fast-corner
hold +0.018 ns in the flow's own timing, against -0.092 ns and +0.012 ns in run5.

Second and third passes
-----------------------

The ECO stage buffered six nets (13 pins over the stage's limit) and left three new violators.
Its reroute had lengthened a 434 um run from an ``sg13g2_buf_1``::

    place8552/X slew 1.033569   (route)
    place8552/X slew 1.261021   (after the ECO's reroute, over the SDC's 1.25 ns)

The stage now runs more rounds, each on the extraction of the one before, and passes the database
on unchanged when nothing is left (``afeb926``, ``7bb122e``). The second round buffered
``net8552``, and its own reroute took ``u_albedo_bank2.u_sram/A_DIN[19]`` from 0.59 to 0.61 ns,
over the SRAM pin's 0.595 ns limit. The third round buffered that net and left no violator::

    eco_edit3: violating pins slew 0 capacitance 0 fanout 0
    eco_edit3 slow: setup WNS 0.080 TNS 0.000, hold WNS 0.078 TNS 0.000
    eco_edit3 fast: setup WNS 3.906 TNS 0.000, hold WNS 0.018 TNS 0.000

In all, the ECO stage buffered eight nets with eight ``sg13g2_buf_8``. The stage's limit (the
SDC's 1.25 ns less 5%) applies to the design, while the SRAM pins keep their own Liberty limit
without a margin. That is how a pin at 0.59 ns passed the first round.

Verdict
-------

::

    SIGNOFF FAIL puffin_ptr (not signed off): 28 passed; failed: record; not applicable: lock,
    frozen, rebuilt, levels, faults

As in run5, every check of the design passed, and ``record`` failed only on the figures of
``runs/signoff.csv``, which the sign-off of both revisions then recorded
(``runs/release-1.0.rst``). Every project check passed, the floorplan
check on the final database among them. The worst setup path at the slow corner in ``func`` is
the ray setup's at +0.309 ns, and the worst over both modes is a reset recovery path in ``shift``
at +0.077 ns::

    setup/func/slow_1p08V_125C | 0.30917 ns (at least 0),
        u_config.camera[513]$_DFFE_PN0P_/Q to u_ray_setup.dy[0]$_DFFE_PN0P_/D
    setup/func/fast_1p32V_m40C | 3.9545 ns (at least 0),
        scan_in[6] to u_elev_bank3.rdata[32]$_DFF_P_/SCD
    recovery/shift/slow_1p08V_125C | 0.076797 ns (at least 0),
        core_rst_n to u_reorder_buffer.head_select[12]$_DFFE_PN0P_/RESET_B
    hold/func/slow_1p08V_125C | 0.12357 ns (at least 0),
        u_tile_writer.write[0]$_DFFE_PP_/Q to u_elev_bank2.u_sram/A_DIN[0]
    hold/func/fast_1p32V_m40C | 0.047511 ns (at least 0),
        u_tile_writer.write[0]$_DFFE_PP_/Q to u_elev_bank2.u_sram/A_DIN[0]
    slew/func/slow_1p08V_125C | 0 pins over; worst u_albedo_bank2.u_sram/A_DIN[15] 0.5188 ns
        (at most 0.5952)
    port_skew/func/slow_1p08V_125C/core_clk | 0.034216 ns (at most 0.5)
    port_skew/func/slow_1p08V_125C/fabric_clk | 0.12892 ns (at most 0.5)
    drc deck | ran 590 KLayout rules; markers in build/signoff_full/drc (0 markers)

The flow times with the kit's standard-cell Liberty (revision 0.1.4) and sign-off with the flow
platform's copy (revision 0.1.3). In the flow's own timing, on the ECO stage's last extraction,
the database has setup +0.080 ns and fast-corner hold +0.018 ns, so revision A meets both
revisions of the library.

Kit's extra DRC rules
---------------------

Sign-off leaves the kit's extra rules out above 10,000 cells. ``make drc-extra`` runs sign-off's
drc check alone with them (``signoff/puffin_ptr_extra_rules.toml``), outside ``make signoff``.
On run6's GDS it took 45 minutes on four jobs and found no marker::

    PASS  drc          3 of 3 items passed, 2684 s
    deck | ran 862 KLayout rules; markers in build/signoff_drc_extra/drc

The main rules alone are 590. Revision B's GDS differs from run6's only in the pixel runs and
was not checked with the extra rules.

Clock skew
----------

Sign-off's clock skew fell from 0.472 ns (run5) to 0.271 ns, and the registers' arrival spread at
the slow corner from 0.502 to 0.290 ns (``make check-clocks``). Arrival times at the slow corner on
sign-off's parasitics:

.. list-table::
   :header-rows: 1

   * - Registers
     - run5 mean (ns)
     - run6 earliest (ns)
     - run6 mean (ns)
     - run6 latest (ns)
   * - Behind the lane's clock gate
     - 2.472
     - 2.552
     - 2.699
     - 2.750
   * - Behind the shader's clock gate
     - 2.504
     - 2.570
     - 2.714
     - 2.780
   * - Behind the tile writer's clock gate
     - 2.437
     - 2.530
     - 2.670
     - 2.765
   * - Behind the reorder buffer's clock gate
     - 2.611
     - 2.697
     - 2.717
     - 2.735
   * - Elevation bank output registers
     - 2.484
     - 2.688
     - 2.727
     - 2.758
   * - Albedo bank output registers
     - 2.692
     - 2.683
     - 2.696
     - 2.703
   * - Configuration, ray setup, parser, FIFO and frame control (free)
     - 2.755
     - 2.630
     - 2.763
     - 2.799

Every group's mean now lies within 0.1 ns of the free registers'. What is left of the spread is
inside the groups, mostly the configuration registers (0.17 ns) and the gated branches (0.2 ns),
whose leaves the tree builder balances on estimated wires. The lifted SRAM subtree is intended
useful skew and is not part of these figures.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - run5
     - run6
   * - Setup slack, slow corner, ``func``
     - +0.174 ns
     - +0.309 ns
   * - Setup slack, slow corner, ``shift``
     - +0.264 ns
     - +0.077 ns (reset recovery)
   * - Hold slack, fast corner
     - +0.043 ns
     - +0.048 ns
   * - Setup in the flow's own timing (kit Liberty 0.1.4)
     - -0.092 ns
     - +0.080 ns
   * - Nets buffered by the ECO stage
     - 7 in one round
     - 8 in three rounds
   * - Clock skew (sign-off), clock slew at typical
     - 0.472 ns, 66 ps
     - 0.271 ns, 65 ps
   * - Register arrival spread, slow corner
     - 0.502 ns
     - 0.290 ns
   * - Worst slew, slow corner (SRAM data pin, limit 0.595 ns)
     - 0.591 ns
     - 0.519 ns
   * - Static IR drop
     - 0.099% (1.19 mV)
     - 0.101% (1.215 mV)
   * - Power on the workload
     - 91.2 mW
     - 91.4 mW
   * - Placed cells, cell area
     - 62,729, 1,053,393 um2
     - 62,883, 1,056,511 um2
   * - Final utilization
     - 59.9%
     - 60.0%
   * - Router markers, DRC markers, LVS
     - 0, 0, pass
     - 0, 0, pass
   * - Mutants, coverage
     - 30 of 30 and 19 of 20, 99.4% lines, 98.2% branches
     - the same

.. figure:: run6.png
   :width: 100%

   run6's GDS (``make layout-image``): Metal1 to Metal5, TopMetal1 and the cell outlines.
