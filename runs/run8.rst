run8: two checkouts build the same layout
=========================================

run8 is ``make views`` on two clean clones of commit ``0af0f8f``, at two paths, run side by side
on eight threads each. ``0af0f8f`` is the first commit with synthesis in two Yosys processes
(``9f7c87c``, ``runs/run7.rst``). Each clone built revision A to GDS, revision B's ECO and the
views of both revisions from an empty ``build/``, in 75 minutes 13 seconds and 75 minutes 31
seconds of wall time.

Result
------

.. list-table:: Files of the two clones, compared byte for byte
   :header-rows: 1

   * - File
     - Result
   * - ``synth.v``, and the databases after placement, clock tree, global and detailed routing
     - the same
   * - Revision A: final database, DEF, netlist and GDS
     - the same
   * - Revision B: ECO change report, DEF, netlist and GDS
     - the same; its final database differs in one stretch of bytes, with the same size
   * - LEF and Liberty views of both revisions
     - the same
   * - SPEF views
     - the same but for the ``*DATE`` line

The routed database had setup +0.008 ns and fast-corner hold +0.017 ns in the flow's own timing,
with nine pins over the stage's slew limit. The ECO stage added five buffers in its first round,
one more for the three pins that its reroute left over the limit in the second, and passed the
database on unchanged in the third. Revision A ends with 62,880 standard cells, and revision B's
ECO moved 137 of them (0.22%).

The committed LEF and Liberty of both revisions were then taken from this build (``b55c27a``).
The Liberty entries moved by a few ps from run6's; the LEF files did not change.
``make check-revb-frozen`` passed on revision B's change report: the ECO changed the same 170
cells and pins as on run6's database.
