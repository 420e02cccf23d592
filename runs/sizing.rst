Sizing of MARCH_LANES
=====================

The lane count is the one whose synthesized cell count is nearest 31,000 among the counts whose
modelled ``cycles_per_pixel x MARCH_LANES`` is at most 96 (plan, "Throughput and sizing").

Cell counts come from ``make flow-sizing`` (the project's synthesis with scan flops, run at
commit ``1e6fbdc`` of the RTL, with the package's ``MARCH_LANES`` replaced in a build copy).
Logic cells leave out buffers, tie cells and macros, as the size check does. The throughput
figures come from the performance model (``runs/perf_model.rst``).

.. list-table::
   :header-rows: 1

   * - MARCH_LANES
     - Cells
     - Logic cells
     - Scan flops
     - Cell area (um2)
     - Modelled cycles per pixel
     - x MARCH_LANES
   * - 1
     - 47,112
     - 45,258
     - 8,191
     - 861,970
     - 39.98
     - 40.0
   * - 2
     - 63,182
     - 59,524
     - 10,827
     - 1,136,949
     - 23.99
     - 48.0
   * - 3
     - 78,980
     - 73,518
     - 13,458
     - 1,416,001
     - 19.29
     - 57.9

All three counts meet the throughput bound, so the cell count decides, and ``MARCH_LANES`` is 1
with a reorder buffer of 16 entries. The testbench's workload run then gives
``FIGURE cycles_per_pixel 40.019`` and ``FIGURE march_lanes 1`` (bench run ``test=workload``,
RTL at this commit), a product of 40.0.

Every count is well above the planned 31,000, because flip-flops take 60% of the area. Each
lane carries its eight contexts through eight stage registers (about 2,300 flops), the
configuration keeps staging, shadow and active copies of every group (about 2,100 flops), and
the kit has no flip-flop with a load enable, so every enabled register costs a multiplexer per
bit. One lane still renders a pixel in 40 cycles, inside the statement of work's 48.
