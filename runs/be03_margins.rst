be03: repair margins, shift recovery and antenna rounds
=======================================================

This run repeated be02 on the same placed database (place-5, commit ``d918cd8``) with the
fixes of commit ``8bec6af``: repair_design at the tree stage with a 20% slew margin and a 25%
capacitance margin, setup repair with the shift SDC loaded, and up to three antenna rounds after
detailed routing. It was judged by the flow's own extraction and the project checks. Signoff
was not run on it.

Results
-------

- The SRAM outputs no longer exceed their 64 fF limit. The flow's report lists no capacitance
  violator, against 20 pins in be02.
- Recovery from the reset pins in shift mode, timed with the shift SDC on the extracted layout,
  went from -0.129 ns (signoff on be02) to +0.61 ns::

      u_ray_setup.sy[2]$_DFFE_PN0P_/RESET_B (sg13g2_sdfrbpq_1)    8.00    7.39    0.61 (MET)

- Antennas cleared in two rounds on routed wires::

      [INFO ANT-0002] Found 13 net violations.
      [INFO ANT-0002] Found 1 net violations.
      [INFO ANT-0002] Found 0 net violations.
      [INFO FLW-0302] Antenna violations after routing: 0

- Slew still misses on a few nets. They are driven by single o21ai_1 gates along the albedo
  column, about 500 um long, and reached 3.16 ns against 2.51 ns::

      _71086_/Y                               2.51    3.15   -0.65 (VIOLATED)
      u_albedo_bank1.u_sram/A_ADDR[1]         0.60    0.65   -0.06 (VIOLATED)

  The slew margin did not catch them on placement estimates. Run be04 buffers every wire over
  300 um at the tree stage.

.. list-table::
   :header-rows: 1

   * - Figure
     - be02
     - be03
   * - Setup WNS, slow (ns)
     - +0.303
     - +0.288
   * - Hold WNS, slow / fast (ns)
     - +0.161 / +0.052
     - +0.248 / +0.057
   * - Antenna violations
     - 3
     - 0
   * - Capacitance violators (flow report)
     - 20
     - 0
   * - Shift recovery (ns)
     - -0.129 (signoff)
     - +0.61 (flow)
   * - Detailed route time
     - 872 s
     - 1,276 s (two antenna rounds, a busy machine)
   * - Area (um2)
     - 1,937,349
     - 1,939,296

Global routing had no overflow and the detailed router ended with no markers in both runs. The
clock report passed at both corners (core_clk skew 0.349 ns slow, 0.192 ns fast).
