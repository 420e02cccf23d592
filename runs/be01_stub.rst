be01: back-end stages on the placed stub
========================================

We brought up the stages after placement (scan, clock tree, global and detailed routing, finish)
on a small stub of the top before the real RTL was placed. The stub has the real ports, the
eight macros, the five clock gates, the reset and pointer synchronizers and the 33 pixel port
registers, with a cut-down lane: 15,900 cells and 3,250 scan flops on a scratch floorplan of
2,200 x 1,000 um. Its timing is not meaningful and was relaxed to 100 ns for routing.

Scan
----

Eight chains were stitched by location and every synchronizer kept its second stage next in
the chain::

    [INFO FLW-0104] 12 synchronizer first stages keep their second stage next in the chain
    [INFO FLW-0106] Chain 0 on fabric_clk: 531 flops
    [INFO FLW-0106] Chain 1 on core_clk: 389 flops

The shift simulation passed on the stitched netlist (2,048 bits at scan_out). With the SCD pin
of one flop of chain 3 tied low in a scratch copy of the netlist it failed as it should::

    chain 3 cycle 389: scan_out 0, expected 1
    FAIL 135 of 2048 bits wrong at scan_out

Clock tree
----------

- The tree builder stopped on its dummy load cell (``CTS-0118 No phyiscal master cell found for
  dummy cell sg13g2_inv_4``). The tree is built with ``-dont_use_dummy_load``.
- Hanging the SRAM clock pins on the net above their leaf broke the fanout limit and the SRAM pin
  slew (``clkbuf_2_0_0_core_clk_regs/X 8 14 -6 (VIOLATED)``, ``u_albedo_bank2.u_sram/A_CLK 0.38
  0.63 -0.25 (VIOLATED)``). The SRAM pins now get a subtree of their own, which the builder
  balances, and its root is then moved up the tree by a set number of buffers.
- A subtree root of a tree buffer type made the builder skip the whole core tree (``CTS-0105 Net
  "core_clk" already has clock buffer port_clock_root``). Subtree roots are sg13g2_buf_2, which
  is not among the tree buffers.

Routing
-------

- The first global route overflowed because the scratch floorplan put pins over the macros.
  With the pins on their edges it routed with no overflow.
- ``repair_design`` on global-route parasitics had not finished after ten minutes, and was
  dropped from the routing stage. Repair after global routing is timing repair only.
- Antenna repair took about four minutes a round at this size (60 violations, then 22, then 2,
  then 0). The stage now runs two rounds before fill and one after detailed routing if needed.
- Detailed routing stopped on a deprecated option (``DRT-0509 -bottom_routing_layer is
  deprecated``) after 25 minutes of global work. Routing is now two stages, so a detailed routing
  fault restarts from the database with fill.

.. list-table::
   :header-rows: 1

   * - Step
     - Before
     - After
   * - Tree build
     - stopped (CTS-0118)
     - built, 5 levels
   * - Clock fanout after SRAM taps
     - 14 on one net
     - at most 8
   * - Global route overflow
     - 1,545
     - 0
   * - Antenna violations at global route
     - 60
     - 0 after three rounds

The detailed routing, finish and GDS stream of the stub were not run to the end. The GDS stream
was checked on the stub's clock tree database (19,337 via instances in the top cell, no empty
cell beyond the SRAM's placeholders).
