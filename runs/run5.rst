run5: closure of revision A's setup miss
=======================================

run5 is ``make signoff`` on a clean clone of commit ``fc86744``. It is the first full run after
the review of run3, and it carries these changes:

- the die is 2,358.72 x 1,474.20 um (1.600:1) around the unchanged core, with 32.64 um ring
  margins west and east;
- the tile writer drives the tile write bus from a write stage of its own (RTL change after
  freeze);
- both SDCs limit transitions to 1.25 ns, placement and tree repair estimate signal wires with
  Metal4 and Metal5 RC, and placement buffers wires over 300 um;
- each bank's output registers have a clock subtree of their own.

The flow took 44 minutes to GDS on eight threads (routing 17 minutes, the ECO stage 12),
and the sign-off run 14 minutes.

Verdict
-------

::

    SIGNOFF FAIL puffin_ptr (not signed off): 28 passed; failed: record; not applicable: lock,
    frozen, rebuilt, levels, faults

Every check of the design passed. ``record`` failed only because ``runs/signoff.csv`` still held
run3c's figures (setup -0.328 ns, power 88.5 mW, 48,747 cells), and ``lock`` had nothing to
compare in the clone's folder. Every project check passed as well::

    PASS utilization
    PASS clock tree at the slow corner
    PASS clock tree at the fast corner
    PASS latency bounds: lane loop 8 stages, pixel path 3 registers
    PASS 2048 bits checked at scan_out
    PASS no shape on TopMetal2 or TopVia2
    PASS feed points match the power grid
    project checks open: none, failed: none

Setup
-----

run3c's only miss was ``u_tile_writer.head`` to ``u_albedo_bank2.u_sram/A_ADDR[8]`` at
-0.328 ns. ``scripts/tile_write_paths.tcl`` times every path from the tile writer, the packet
parser and the ingress FIFO to a macro pin at the slow corner:

.. list-table::
   :header-rows: 1

   * - Paths to macro pins (480 endpoints)
     - Worst slack
   * - run3's placement, no write stage
     - +3.161 ns
   * - run5's placement
     - +4.100 ns (``u_tile_writer.write[73]`` to ``u_elev_bank2.u_sram/A_WEN``)
   * - run5 routed, sign-off's parasitics
     - +2.419 ns

The worst setup path is now inside the ray setup, from the camera configuration to a row
register, at +0.174 ns. A chain of nine ``sg13g2_buf_1`` and one ``sg13g2_buf_4`` from
placement's fanout repair carries one select signal to about 50 loads and takes 4.3 ns of the
path::

    setup/func/slow_1p08V_125C | 0.17391 ns (at least 0),
        u_config.camera[513]$_DFFE_PN0P_/Q to u_ray_setup.sy[28]$_DFFE_PN0P_/D

The flow's own extraction reads this endpoint at -0.092 ns, 0.27 ns below sign-off, both before
and after the ECO stage. In the flow's timing the data arrives 0.26 ns later, spread over every
stage of the path, so the flow's figure is the more pessimistic one. An ECO
stage that also resizes cells on a setup miss was tried on this run's routed database and
estimated +0.059 ns after two resizes, but sign-off already met the endpoint, so it was not
adopted.

Slew
----

The routed database had 21 pins over the ECO stage's limit (1.25 ns less 5%). The ECO stage
buffered seven nets with ``sg13g2_buf_8`` and left no violator::

    eco: 7 new cells: eco_buffer24434 eco_buffer24433 eco_buffer24432 eco_buffer24431 ...
    eco_edit: violating pins slew 0 capacitance 0 fanout 0

In run3 the ECO stage buffered eight nets whose slew had reached 3.47 ns. Sign-off's worst slew
at the slow corner is now an SRAM data input at 0.591 ns, against that pin's own limit of
0.595 ns.

Clock skew
----------

Sign-off's clock skew was 0.287 ns in run1, 0.436 ns in run3b and 0.472 ns here. The registers'
arrival times at the slow corner, on sign-off's parasitics, show where it comes from:

.. list-table::
   :header-rows: 1

   * - Registers
     - Count
     - Earliest (ns)
     - Mean (ns)
     - Latest (ns)
   * - Behind the lane's clock gate
     - 2,387
     - 2.330
     - 2.472
     - 2.523
   * - Behind the shader's clock gate
     - 1,125
     - 2.365
     - 2.504
     - 2.579
   * - Behind the tile writer's clock gate
     - 285
     - 2.298
     - 2.437
     - 2.536
   * - Behind the reorder buffer's clock gate
     - 464
     - 2.590
     - 2.611
     - 2.627
   * - Elevation bank output registers
     - 256
     - 2.444
     - 2.484
     - 2.527
   * - Albedo bank output registers
     - 128
     - 2.686
     - 2.692
     - 2.702
   * - Configuration, ray setup, parser, FIFO and frame control (free)
     - 2,569
     - 2.613
     - 2.755
     - 2.792

The bank output registers were the spread of run3 (the albedo bank 3 row 0.3 ns after the
mean). With subtrees of their own, each bank's registers now lie within 0.02 ns of each other.
The spread that is left comes from the gated branches and the elevation banks' subtrees, which
arrive 0.1 to 0.3 ns before the free registers. At the tree stage the same tree was balanced
(lane 2.847 ns, configuration 2.796 ns on estimated wires). The tree builder balances on wire
estimates that read the long branch wires slower than routing makes them. The lifted SRAM
subtree (0.33 to 0.62 ns ahead of each bank's first output register) is intended useful skew and
is not part of the register figures.

run6 adds clock buffers ahead of the early branches.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - run3c
     - run5
   * - Die
     - 2,328.00 x 1,474.20 um
     - 2,358.72 x 1,474.20 um
   * - Setup slack, slow corner, ``func``
     - -0.328 ns
     - +0.174 ns
   * - Setup slack, slow corner, ``shift``
     - +0.913 ns
     - +0.264 ns
   * - Hold slack, fast corner
     - +0.084 ns
     - +0.043 ns
   * - Nets buffered by the ECO stage
     - 8
     - 7
   * - Clock skew (sign-off), clock slew at typical
     - 0.436 ns (run3b), 78 ps
     - 0.472 ns, 66 ps
   * - Static IR drop
     - 0.132%
     - 0.099% (1.19 mV)
   * - Power on the workload
     - 88.5 mW
     - 91.2 mW
   * - Cells after synthesis, placed cells
     - 48,747
     - 47,507, 62,729
   * - Final utilization
     - 59.5%
     - 59.9%
   * - Router markers, DRC markers, LVS
     - 0, 0, pass
     - 0, 0, pass
   * - Mutants, coverage
     - 29 of 30 and 19 of 20, 99.4% lines
     - 30 of 30 and 19 of 20, 99.4% lines, 98.2% branches
