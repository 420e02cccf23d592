run1: first full pass to GDS and sign-off
=========================================

We ran ``make signoff`` on a clean clone of commit ``0c32bf5`` (the RTL with the rewritten shader
adders), from synthesis to GDS and then ``signoff run signoff/puffin_ptr.toml`` in full, both modes
and every corner, followed by the project's own checks. The flow took 29 minutes to GDS on eight
threads of a shared machine (detailed routing 15 minutes), and the sign-off run 33 minutes, set
by DRC with the kit's extra rules, which ran on one core.

Verdict
-------

::

    SIGNOFF FAIL puffin_ptr (not signed off): 25 passed; failed: rtl, structure, antenna,
    electrical, record; not applicable: frozen, rebuilt, levels, faults

Every project check passed: utilization, clock tree at both corners, latency bounds, the
four-state reset simulation, the scan shift simulation (2,048 bits at ``scan_out``) and the
TopMetal2 check.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, slow corner, ``func``
     - +0.056 ns (+0.217 ns in ``shift``)
   * - Hold slack, fast corner
     - +0.104 ns
   * - Clock skew, insertion at the slow corner
     - 0.287 ns, 2.27 ns
   * - Register lead of the SRAM clocks, slow corner
     - 0.35 to 0.60 ns
   * - Clock slew at typical
     - 124 ps
   * - Power on the workload
     - 88.5 mW (clock 33.4 mW, macros 13.0 mW)
   * - Static IR drop
     - 0.108% (fed over every pin shape, see below)
   * - Utilization, floorplan and final
     - 52.88%, 58.54%
   * - Wire length, vias
     - 3.02 m, 394,628
   * - Router markers, DRC markers
     - 0, 0
   * - LVS
     - 11 of 11 items passed

Misses and fixes
----------------

- ``structure``: ``pix_data[12]`` to ``pix_data[15]`` are constant. A range is at most 16 x 255
  (4,080), so its top four bits are always 0. They are now listed under ``[[allow]]`` and the
  interface says so.
- ``rtl``: 22 registers of reorder buffer entry 1 differ from the RTL::

      fail registers: 59 of 7978 registers' next states differ from the RTL:
      u_reorder_buffer.intensity[1][0], u_reorder_buffer.intensity[1][1], ...

  The check's reading of the RTL inferred the unpacked ``intensity`` and ``range`` arrays as
  memories and mapped them into 40-bit words, so its ``intensity[1]`` holds entries 4 to 7 while
  the netlist's is entry 1. The gate-level simulation of every bench run passed on both netlists,
  so the netlist itself is right. The arrays are now packed, which every tool reads as plain
  registers (commit ``551681e``).
- ``antenna``: two nets break the ratio of 200: ``net10816`` on Metal4 at
  ``u_elev_bank2.u_sram/A_DIN[53]`` (320.7) and ``u_albedo_bank0.sram_dout[19]`` on Metal2 at its
  bank output register (249.7).
- ``electrical``: six pins over the slew limit (worst 2.888 ns against 2.507 ns) and fourteen SRAM
  outputs over their 64 fF load at the slow corner (worst ``u_elev_bank0.u_sram/A_DOUT[16]``,
  92.65 fF). The bank output registers were placed up to hundreds of micrometres from their
  ``A_DOUT`` pins, which the plan does not allow. The placement stage now places them beside the
  pins, and the floorplan check holds them within 40 um.
- ``record``: there is no ``runs/signoff.csv`` yet.

Not checked or weak
-------------------

- The IR drop was fed over all 33 VSS and 32 VDD pin shapes, which hides the drop. The
  configuration now gives the points where the chip's straps cross the block's TopMetal1 pins.
- The kit's extra DRC rules passed here but set the run's length. A release leaves them out above
  10,000 cells, and later runs do too.
- Revision B was not built.
