run3: full pass with the bank output registers at their pins
============================================================

run3 is ``make signoff`` on a clean clone, first at commit ``2ae5a15`` and then, after fixes, at
later commits of the same RTL (``551681e``, frozen). It follows run1 with these changes:

- the reorder buffer's fields are packed arrays (the rtl check's pairing fault of run1);
- the outline is fixed at 2,293.44 x 1,436.40 um;
- the bank output registers are fixed beside their ``A_DOUT`` pins and the SRAM tie pins share
  one tie cell per eight pins (place-9);
- repair keeps a slew margin and setup repair no longer removes buffers (be05);
- the IR-drop run is fed where the chip's TopMetal2 straps cross the block's TopMetal1 pins;
- the kit's extra DRC rules are left out, as a release does above 10,000 cells.

The first attempt stopped in the finish stage. The SPEF that it wrote named each grouped tie cell
and its net alike, with an escaped dot, and reading it back failed::

    [WARNING STA-1652] build/flow/final.spef line 247543, pin u_albedo_bank1.sram_tie_high_135:106 not found.

The tie cells and nets now have distinct flat names (``765d282``), and the second attempt (run3b)
reached GDS and sign-off.

run3b verdict
-------------

::

    SIGNOFF FAIL puffin_ptr (not signed off): 27 passed; failed: slack, electrical, record;
    not applicable: frozen, rebuilt, levels, faults

The project's own checks all passed (utilization, clock tree at both corners, latency bounds,
four-state reset simulation, scan shift of 2,048 bits, TopMetal2).

.. list-table::
   :header-rows: 1

   * - Figure
     - run1
     - run3b
   * - Setup slack, slow corner, ``func``
     - +0.056 ns
     - -0.333 ns (1 of 16,108 endpoints)
   * - Setup slack, slow corner, ``shift``
     - +0.217 ns
     - +0.912 ns
   * - Hold slack, fast corner
     - +0.104 ns
     - +0.084 ns
   * - Worst ``A_DOUT`` load, slow corner
     - 92.65 fF
     - 6.64 fF
   * - Slew misses, slow corner
     - 6 pins, worst 2.888 ns
     - 16 pins, worst 3.472 ns
   * - Antenna violations
     - 2 nets
     - 0
   * - ``rtl``, ``structure``
     - fail
     - pass
   * - Static IR drop
     - 0.108% over every pin shape
     - 0.131% (1.57 mV) at the chip's strap crossings
   * - Power on the workload
     - 88.5 mW
     - 88.5 mW
   * - Clock skew, clock slew at typical
     - 0.287 ns, 124 ps
     - 0.436 ns, 78 ps
   * - Utilization, final
     - 58.5%
     - 59.4%
   * - Router markers, DRC markers, LVS
     - 0, 0, pass
     - 0, 0, pass

Remaining misses
----------------

- ``electrical``: sixteen pins over the slew limit at the slow corner, worst ``wire22870/A`` at
  3.472 ns against 2.507 ns. They sit on about 440 um runs from single weak gates in the albedo
  channels, whose extracted load is three times the placement estimate. The ECO stage on the
  routed database (``runs/be06_eco.rst``) buffers every such net.
- ``slack``: one setup endpoint misses by 0.333 ns, from ``u_tile_writer.head`` to
  ``u_albedo_bank2.u_sram/A_ADDR[8]``. Two weak drivers on long runs toward the albedo column
  take 2.6 ns of the path. The plan registers the tile write bus again before it reaches E1, E3
  and the albedo column, and the RTL does not do that yet.
- ``record``: ``runs/signoff.csv`` did not exist.

run3c verdict
-------------

run3c pulled the ECO stage on the routed database (``flow/eco.tcl``, ``runs/be06_eco.rst``) and
ran ``make signoff SIGNOFF_FLAGS=--record``. A change to the back-end settings reran every stage
from scan. The ECO buffered eight nets and left no slew, capacitance or fanout violation::

    eco_edit: violating pins slew 0 capacitance 0 fanout 0

::

    SIGNOFF FAIL puffin_ptr (not signed off): 28 passed; failed: slack; not applicable: frozen,
    rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - run3c
   * - Setup slack, slow corner, ``func``
     - -0.328 ns (the same single endpoint)
   * - Setup slack, slow corner, ``shift``
     - +0.913 ns
   * - Hold slack, fast corner
     - +0.084 ns
   * - Electrical
     - 19 of 19 items pass
   * - Static IR drop
     - 0.132% (1.58 mV)
   * - Power on the workload
     - 88.5 mW
   * - Design area, final utilization
     - 1,958,541 um2, 59.5%

The record check wrote ``runs/signoff.csv`` from this run. Every project check passed again.
The one setup miss stays open in ``signoff/pending``.

.. figure:: run3.png
   :width: 100%

   run3c's GDS (``make layout-image``): Metal1 to Metal5, TopMetal1 and the cell outlines.
