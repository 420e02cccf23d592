run14 to run18: the first gated netlists
========================================

These runs built revision A with the clock gates made in synthesis, at commits of the release 1.2
work that later changed. Each ran ``make flow-gds`` in a clone of its own at 8 threads.

.. list-table::
   :header-rows: 1

   * - Run
     - Flow
     - Stopped
   * - run14
     - 110 bank gates, ties shared within 40 um
     - after the ECO's second round, setup -0.042 ns
   * - run15
     - as run14, ties within 60 um and shared after the resizer's tie repair
     - in the ECO, setup -0.177 ns after routing
   * - run16
     - as run15, the gates held off their banks during global placement
     - at global route, for run17 and run18
   * - run17
     - as run15, the ray setup's step registers, the shader's products and the parser's count
       ungated (106 gates)
     - in the ECO, setup -0.423 ns after routing
   * - run18
     - as run17, the gates held off their banks during global placement
     - in the ECO, setup -0.581 ns after routing

Synthesis
---------

``clockgate`` turned 4,936 of the 5,009 flops with a load enable into 110 banks of four or more
flops (``build/flow/clock_gates.txt``), and the cell area after synthesis fell from 848,527 um2 to
765,978 um2, most of it the feedback multiplexers: ``mux2_1`` and ``mux2_2`` from 1,661 to 352.
The starting utilization fell from 53.1% to 50.6% in the fixed outline.

Shared ties
-----------

run14's placement log gave 1,043 shared cells for the 5,767 clear pins, but its DEF still held
5,826 ``sg13g2_tiehi``: the resizer's ``repair_tie_fanout`` ran after the sharing and split every
tie net again. From run15 the sharing runs after the tie repair and removes the resizer's cells
first::

    Shared clear ties: 887 cells for 5767 clear pins, in place of 5767

Timing
------

.. list-table::
   :header-rows: 1

   * - Stage, slow corner, ``func``
     - Release 1.1 (run13)
     - run14
     - run15
   * - placement, setup WNS
     - +0.515
     - +0.752
     - +0.752
   * - clock tree, setup WNS (estimated wires)
     - +0.194
     - +0.449
     - +0.447
   * - global route, setup WNS after repair
     - -0.254
     - -0.451
     - -0.445
   * - routed and extracted, setup WNS
     - -0.046
     - -0.067
     - -0.177
   * - after the ECO's sizing
     - +0.098
     - -0.042
     - -0.177

The worst endpoints after routing in run15 (``report_checks`` on ``route.odb`` with its slow
extraction)::

    u_ray_setup.row_sy[30]$_DFFE_PN0P_/D                     10.886   11.063   -0.177 (VIOLATED)
    lane[0].u_lane.s4_difference_xy[16]$_DFF_P_/D            10.323   10.419   -0.096 (VIOLATED)
    u_ray_setup.sy[30]$_DFFE_PN0P_/D                         10.968   11.063   -0.095 (VIOLATED)
    u_ray_setup.sz[28]$_DFFE_PN0P_/D                         10.836   10.878   -0.043 (VIOLATED)
    u_ray_setup.row_clock_gate/GATE                           9.650    9.614    0.036 (MET)

The ray setup's step registers feed a 7.6 ns chain of ``nand2``, ``nand3`` and ``nand2b`` cells
from one bank to the other. In run14 the launch clock came through ``u_ray_setup.column_clock_gate``
and seven buffers below it at 3.233 ns, and the capture clock through ``u_ray_setup.row_clock_gate``
at 2.854 ns on the early side. The common path ends above the gates, so the 0.230 ns of
reconvergence credit does not cover the two subtrees. The path's ``nand3_1`` and ``nand3b_1``
have no larger size in the kit, and the ECO's sizing found nothing (-0.067 to -0.042 ns in run14,
none in run15). In run15 the row gate's own enable check had +0.036 ns. These two banks are left
ungated from run17.

Lane loop
---------

The lane's loop path (``s7_delta_y`` to ``s0_context``, and ``s3_probe`` to ``s4_difference_xy``)
carries no new gate, yet in run14 it came out 0.5 ns slower than in run13 on the same logic: its
nets carried 0.61 pF against 0.456 pF. Before the tree, each bank gate's output is an ordinary
net of up to 757 pins to the placer. run16 clocked the banks' flops ahead of their gates during
global placement and placed each gate at its bank's centre afterwards; its placement timing came
out at +0.199 ns with the lane's ``s3_probe[28]`` path as the worst, against +0.752 ns in run15,
and it was stopped at global route. run17 and run18 built the netlist with the ray setup ungated,
without and with that step:

.. list-table::
   :header-rows: 1

   * - Stage, slow corner, ``func``
     - run17
     - run18
   * - placement, setup WNS
     - +0.324
     - +0.474
   * - clock tree, setup WNS (estimated wires)
     - +0.092
     - +0.082
   * - global route, setup WNS after repair
     - -0.268
     - -0.417
   * - routed and extracted, setup WNS
     - -0.423
     - -0.581

Holding the gates off their banks did not help, and the step was dropped. In both runs the lane's
``s3_probe[28]`` to ``s4_difference_xy[13]`` path failed, as in release 1.1 the block's worst: the
probe bit reaches the difference logic through a string of repeaters (``max_length``, ``place``
and ``wire`` buffers, 1.2 ns) and several single gates on 40 to 65 fF. At the tree stage it read
+0.092 ns, with Metal4 and Metal5 RC on every long net, and -0.423 ns once routed, a gap of 0.52
ns. Only 17 endpoints lay under 0.6 ns at the tree stage, so run19 repairs setup there with a
0.6 ns margin (``tree_setup_margin``).

Clock tree
----------

On run14's tree with placement-estimated wires, slow corner (``scripts/clock_report.tcl``):

.. list-table::
   :header-rows: 1

   * - Sinks
     - Release 1.1 (run13's tree)
     - run14
   * - ``core_clk`` registers, insertion min to max
     - 2.660 to 3.190
     - 2.974 to 3.559
   * - ``core_clk`` registers, spread
     - 0.530
     - 0.585
   * - ``fabric_clk`` registers, spread
     - 0.284
     - 0.398
   * - registers behind a gate
     - 4,261
     - 6,894
   * - clock gates' clock pins
     - 4, at 1.539 to 2.043
     - 114, at 1.017 to 2.926
   * - lead from a gate's clock pin to its first flop
     - 0.891 to 1.394
     - 0.484 to 1.372, mean 0.624

The tree builder balances the deeper gated branches against the free sinks with chains of
``delaybuf`` buffers, up to ten in a row ahead of the pixel port subtree.

Scan
----

``make check-scan-placed`` passed on run14's first placed database with the gates (2,048 bits
checked at ``scan_out``, chains of 544 and 1,001 to 1,112 flops). With each bank of up to 128 flops
kept together in the chain, run14's chains step from a gated flop to a free one 43 times, against
501 in release 1.1 (``scripts/scan_gate_links.tcl``).
