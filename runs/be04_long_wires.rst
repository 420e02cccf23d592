be04: buffering of long wires
=============================

This run repeated be03 on the place-5 database with every wire over 300 um buffered at the tree
stage (commit ``df0394f``). Repair found 1,332 long wires and added 2,313 buffers (1.3% of the
area)::

    [INFO RSZ-0037] Found 1332 long wires.
    [INFO RSZ-0038] Inserted 2313 buffers in 1388 nets.

Signoff ran with ``--only timing,layout,logic``. Only electrical and rtl failed (rtl because the
netlist predates the current RTL). Its figures:

=============================  ==========================================
figure                         signoff
=============================  ==========================================
setup slack, func slow         +0.005 ns (max RC, 5% derates)
setup slack, shift slow        +0.216 ns
hold slack, worst              +0.089 ns (fast corner)
clock skew, latency, slew      0.340 ns, 2.32 ns, 90 ps at typical
port skew                      0.182 ns
power                          88.9 mW, of which clock 33.5 mW, SRAMs 13.0 mW
IR drop                        0.21% (2.5 mV), feed points at the chip's straps
router violations, antennas    0, 0
utilisation                    59.9%
=============================  ==========================================

The slew misses did not go. The new buffers sit at the far end of the long runs, so the single
o21ai_1 gates still drive the whole wire, and the extracted load is about one and a half times
the placement estimate that repair works from::

    wire23473/A                             2.51    3.52   -1.01 (VIOLATED)
    _71057_/Y                               2.51    3.51   -1.00 (VIOLATED)

One SRAM output came back over its load limit (``u_elev_bank3.u_sram/A_DOUT[50] 0.06 0.09``).
Setup repair after the tree had taken out a buffer that repair_design put on it, because the
read stage is the tightest path of the block.

Run be05 repairs with a 50% slew margin and keeps setup repair from removing buffers.

.. list-table::
   :header-rows: 1

   * - Figure
     - be03
     - be04
   * - Setup WNS, slow (ns)
     - +0.288
     - +0.283
   * - Hold WNS, slow / fast (ns)
     - +0.248 / +0.057
     - +0.266 / +0.061
   * - Slew violators (flow report, pins)
     - 25
     - 13
   * - Capacitance violators
     - 0
     - 1
   * - Antenna violations
     - 0
     - 0
   * - Wire length (m)
     - 3.04
     - 3.07
   * - Area (um2)
     - 1,939,296
     - 1,967,474
