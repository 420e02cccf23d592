run19: the release 1.2 flow
===========================

run19 built revision A at commit ``8a96db9`` of the release 1.2 work, whose flow is the release
commit's, in a clone at 8 threads. Synthesis, floorplan, power grid and placement were run17's,
whose inputs it shares (the stage stamps matched), and the run started at scan stitching. Revision
B's ECO, the views and a sign-off of revision A followed on its databases. The clean release run
(run20) rebuilds all of it from an empty ``build/``.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - synthesis (run17)
     - 106 bank gates on 4,481 flops, 39,538 cells, 773,713 um2
   * - placement (run17)
     - 877 shared clear ties for 5,767 pins; setup +0.324 ns (lane ``s3_probe[28]``)
   * - clock tree
     - setup repair at 0.6 ns margin: 16 resized, 4 buffers; 1,600 hold buffers; +0.565 ns
   * - global route
     - -0.226 ns after sizing, 87 hold buffers, no overflow
   * - detailed route
     - 18.2 min, 0 markers, 0 antenna violations
   * - ECO
     - round one: 5 cells resized, 72 new cells (hold and slew); round two: 2; round three: none
   * - final and GDS
     - design area 1,890,207 um2 with the macros

The ECO stage's view of the routed database and the final timing (``eco_before.log``,
``final_timing.txt``)::

    route func slow: setup WNS -0.255 TNS -1.056, hold WNS -0.006 TNS -0.007
    route func fast: setup WNS 3.730 TNS 0.000, hold WNS -0.054 TNS -1.062
    eco: setup WNS at the slow corner -0.255 ns before sizing, 0.042 ns estimated after, 5 cells resized
    final func slow: setup WNS 0.037 TNS 0.000, hold WNS 0.152 TNS 0.000
    final func slow: clock gating setup WNS 0.678, hold WNS 0.812
    final func fast: setup WNS 3.730 TNS 0.000, hold WNS 0.026 TNS 0.000
    final func fast: clock gating setup WNS 5.219, hold WNS 0.282
    final shift slow: setup WNS 1.584 TNS 0.000, hold WNS 0.174 TNS 0.000
    final shift slow: clock gating setup WNS 2.960, hold WNS 0.811
    final shift fast: setup WNS 5.554 TNS 0.000, hold WNS 0.026 TNS 0.000
    final shift fast: clock gating setup WNS 6.283, hold WNS 0.282

The tree stage's margin moved the lane path from -0.423 ns (run17) to -0.255 ns after routing,
and the ECO's sizing closed it at +0.037 ns. Setup stays below release 1.1's +0.098 ns. Hold is
+0.026 ns, held by the ECO's 0.025 ns margin, against +0.032 ns in release 1.1.

Clock tree
----------

``scripts/clock_report.tcl`` on the final extraction (slow corner; release 1.1 from run13's
database with the same script):

.. list-table::
   :header-rows: 1

   * - Sinks
     - Release 1.1
     - run19
   * - ``core_clk`` registers, insertion
     - 2.542 to 2.807, spread 0.265
     - 2.972 to 3.518, spread 0.546
   * - ``fabric_clk`` registers
     - 1.007 to 1.215, spread 0.208
     - 1.307 to 1.440, spread 0.133
   * - registers behind a gate, free
     - 4,261, 3,058
     - 6,515, 804
   * - gates' clock pins
     - 4, 1.195 to 1.795
     - 110, 0.632 to 2.969
   * - lead of a gate to its first flop
     - 0.885 to 1.371
     - 0.487 to 1.372, mean 0.625
   * - ``delaybuf`` cells in the netlist
     - 42
     - 151

At the fast corner the spread is 0.233 ns. Scan chains step from a gated flop to a free one 288
times, against 501 in release 1.1 (``scripts/scan_gate_links.tcl``).

Sign-off of revision A
----------------------

``signoff run signoff/puffin_ptr.toml -j 5`` on run19's databases, before the views were
committed: 28 checks passed, ``rebuilt`` failed on the old views and ``record`` on the figures
that the release moves::

    fail cell_area_um2: 9.7092e+05, recorded as 1.0621e+06 (within 2.12e+04)
    fail excepted_endpoints: 4730, recorded as 6354 (within 0.02)
    fail power_mw: 65.297, recorded as 92.291 (within 1.85)
    fail synth_cells: 39538, recorded as 47507 (within 950)
    fail wire_length_um: 2.9587e+06, recorded as 3.062e+06 (within 6.12e+04)

``equiv``, ``rtl``, ``gatesim``, ``crossings``, ``clocks``, ``electrical``, ``slack`` and the
rest passed. Power on the workload is 65.30 mW against the estimate of 66.36 mW.
