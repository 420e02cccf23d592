be05: slew margin and kept buffers
==================================

This run repeated be04 on the place-5 database with commit ``bfc9be8``: repair_design with a
50% slew margin, and setup repair that removes no buffer. It was judged by the flow's
extraction and the clock report. Signoff was not run on it.

- No SRAM output is over its load limit any more. The flow's report lists no capacitance
  violator, against one in be04 (``u_elev_bank3.u_sram/A_DOUT[50]`` at 96 fF in signoff).
- Antennas cleared in three rounds on routed wires (7, 3, then 0 nets).
- The six slew misses are unchanged, so the wider margin did nothing for them. The worst net
  runs 442 um north from an o21ai_1 in channel chS, between A2 and A3, to a buffer in channel
  chN. Its extracted wire load is 226 fF, three times what 442 um gives on the placement
  estimate, so repair never saw it::

      Driver pins
       _71103_/Y output (sg13g2_o21ai_1) (2160, 512)
      Load pins
       wire23594/A input (sg13g2_buf_4) 0.003-0.004 (2152, 955)
       Wire capacitance: 0.226-0.226

  The long-wire repair of be04 put its buffer at the far end of the run. Two steps remain
  untried: a shorter max_wire_length (150 um), and keeping the albedo read logic out of the
  channels between the albedo macros with soft blockages at placement.

.. list-table::
   :header-rows: 1

   * - Figure
     - be04
     - be05
   * - Setup WNS, slow (ns)
     - +0.283
     - +0.283
   * - Hold WNS, slow / fast (ns)
     - +0.266 / +0.061
     - +0.274 / +0.058
   * - Slew violators (flow report, pins)
     - 13
     - 12
   * - Capacitance violators
     - 1
     - 0
   * - Antenna violations
     - 0
     - 0
   * - core_clk skew, slow / fast (ns)
     - 0.359 / 0.198
     - 0.355 / 0.198
   * - Area (um2)
     - 1,967,474
     - 1,968,996
