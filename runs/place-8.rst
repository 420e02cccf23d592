place-8: reference placement for CI
===================================

This is the database that ``make flow-ci`` and ``make flow-early`` built from the flow scripts
of ``d4fba3e`` and the RTL of ``0c32bf5``, which regroups the shader's product sums. It passes
the flow checks in both modes, the floorplan and scan check, and the early sign-off::

    PASS  exceptions   3 of 3 items passed, 40 s
    PASS  constrained  19 of 19 items passed, 41 s
            note: timed by set_max_delay alone, with no port budget: core_rst_n, fabric_rst_n
    PASS  sdc          23 of 23 items passed, 41 s
    SIGNOFF PARTIAL puffin_ptr (not signed off): 4 passed; not applicable: placement

Outline
-------

===========================  ======================
item                         value
===========================  ======================
cells after synthesis        48,531 (7,812 scan flops)
cell area, no buffers        822,794 um2
macro area                   919,289 um2
core at 53%                  2,293.44 x 1,436.40 um
die                          2,328.00 x 1,474.20 um
E0/E1 gap, albedo channel    133.8 um, 174.1 um
starting utilization         0.5288
placed utilization           0.5589
scan flops by domain         7,268 core (7 chains of up to 1,039), 544 fabric (chain 0)
===========================  ======================

.. figure:: place-8.png
   :width: 100%

   Run place-8 after detailed placement: cells (blue), macros (green) and signal pins (red).
   The rows of cells along each SRAM's pin edge are mostly tie cells of its mask and BIST pins.

Timing at the slow corner
-------------------------

With ideal clocks::

    core_clk setup WNS 0.088 ns TNS 0.000 ns failing endpoints 0
    fabric_clk setup WNS 2.100 ns TNS 0.000 ns failing endpoints 0
    hold worst slack -0.193 ns

The worst setup path runs from ``u_config.camera[1]`` to ``u_ray_setup.row_dz[23]`` (7.652 ns
of 7.740 ns). The worst hold slack is a removal check on the fabric domain's reset release into
``u_reset_control.u_core_clear_sync``, which is left to hold repair after the clock tree.

Stage times
-----------

Synthesis took 241 s, the floorplan 8 s, the grid 2 s, placement 390 s and the timing report
10 s, on 8 threads of a machine shared with other jobs. The flow checks take about 40 s a mode,
the floorplan check 20 s and the early sign-off about 45 s.

Not checked here
----------------

- Hold before the clock tree, and routability beyond global placement.
- The scan chains are not stitched yet; the floorplan check counts scan flops by domain only.
