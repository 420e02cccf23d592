be02: first route of the full RTL
=================================

This run took the placed database of run place-5 (commit ``d918cd8``, MARCH_LANES 1, 47,600
cells after synthesis) through scan, the clock tree, routing and the GDS stream. It was run by
hand from ``build/flow_be_real``, with the stage scripts at commit ``bfcd17d``. Signoff ran on it
with ``--only timing,layout,decks,logic``, through a scratch copy of the configuration that
points ``[files]`` at this run and adds the feed points of ``scripts/power_sources.tcl``.

Three trial trees came before it.

- The first tree lifted the SRAM subtree two buffers. The clock report then had E2 and E3
  clocked after their banks' first output registers (``u_elev_bank2.u_sram/A_CLK 2.517 2.445
  -0.072``), because those registers sit near the tree's root at the south gap. Four buffers give
  every SRAM a lead of 0.12 to 0.43 ns at the slow corner after the tree.
- Setup repair after the tree left -0.358 ns on the ray setup's row registers. The worst path
  ran through 37 ``rebuffer`` cells in a row (3.7 ns), which repair had strung on a side path.
  Chains of four or more are now removed and repair runs again without buffering, which gave
  +0.027 ns.

Stages
------

================  ========  ==============================================================
stage             time      result
================  ========  ==============================================================
scan              25 s      8 chains, 544 fabric flops, 1,037 or 1,038 core flops a chain
clock tree        138 s     setup +0.027 ns slow, hold +0.080 ns fast, 1,141 hold buffers
global route      129 s     overflow 0, 4.04 m; setup -1.038 ns, after repair -0.547 ns
detailed route    872 s     0 violations after 6 iterations, 3.04 m, 396,117 vias
finish            50 s      extracted setup +0.303 ns slow, hold +0.161 slow, +0.052 fast
GDS               6 s       444,941 via instances, no cell without layout
================  ========  ==============================================================

Signoff
-------

Timing passed in function mode at every corner, and clocks, sdc, constrained, power, ir, grid,
routing, parasitics, macros, placement, equiv and lvs passed. IR drop was 0.20% on VDD and 0.10%
on VSS, with both nets fed at the crossings of the chip's TopMetal2 straps. These failed:

::

    FAIL  antenna      net9505 on Metal2 at u_albedo_bank3.u_sram/A_ADDR[0] (ratio 261.71, at most 200.00)
                       and 2 more nets
    FAIL  electrical   slew/func/slow_1p08V_125C: 57 pins over; worst _71315_/A1 3.48 ns (at most 2.507)
                       capacitance/func/slow_1p08V_125C: 20 pins over; worst u_elev_bank1.u_sram/A_DOUT[41]
                       86.66 fF (at most 64)
    FAIL  slack        recovery/shift/slow_1p08V_125C: -0.12946 ns, core_rst_n to
                       u_config.camera_shadow[319]$_DFFE_PN0P_/RESET_B
    FAIL  structure    constant_output: pix_data[12] to pix_data[15]
    FAIL  crossings    535 crossings with no [[crossing]] entry
    FAIL  exceptions   6 exceptions of the shift SDC match no path
    FAIL  rtl          197 registers differ from the RTL, which had moved on since place-5

The first three belong to this flow and are addressed in be03:

- Slew and capacitance were met on placement estimates and missed on routed wires. The tree
  stage now repairs with a slew margin of 20% and a capacitance margin of 25%.
- The reset pins reach the flops through the test-mode bypass in shift mode, where the tree
  stage only repaired hold. It now repairs setup there too, without buffering.
- One antenna round on routed wires left three nets at SRAM pins. Up to three rounds now follow
  detailed routing, each with one repair iteration, as the router asks
  (``GRT-0121 repair_antennas should perform only one iteration when the routing source is
  detailed routing``).

The other four are outside the back-end stages and are listed for the constraints, the RTL and
the configuration.

Project checks
--------------

============  ======  ========================================================================
check         result  figures
============  ======  ========================================================================
utilization   pass    52.96% at the floorplan, 59.03% final, core unchanged
clocks        pass    core_clk skew 0.356 ns slow, 0.194 ns fast; SRAM leads 0.29 to 0.54 ns slow
latency       pass    lane loop 8 stages, 29 pixel pins 3 registers, pix_data[15:12] constant
scan          pass    2,048 bits through 8 chains of the final netlist
TopMetal2     pass    no shape on TopMetal2 or TopVia2
============  ======  ========================================================================

Each check was also run on a bad input and failed: the scan simulation with the SCD pin of one
flop of chain 5 tied low (``chain 5 cycle 1038: scan_out 0, expected 1``), the latency report
with an extra register on ``pix_data[0]`` (``FAIL pix_data[0] is 4 registers from the reorder
buffer entries, the bound is 3``), the clock report on the stub, whose banks have no output
registers, the TopMetal2 check with one TopMetal2 box added to a copy of the GDS, and the
utilization check on a database of another floorplan.
