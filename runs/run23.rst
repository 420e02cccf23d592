run23: the sequenced ingress reset, first development layout
============================================================

run23 laid out revision A from the sequenced reset's RTL, constraints and sign-off configuration
(``75e8d22``) in a development clone at 8 threads (``make flow-gds``). Its routed database missed
setup by 0.141 ns on a path that the ECO could not size, so the run was stopped in the ECO and the
flow changed. run24 is the layout that followed.

Cause and fix
-------------

Release 1.2.1 cleared ``in_ready`` asynchronously from either reset pin, up to 3.3 ns after the
pin fell. A host samples ``in_ready`` up to its 5.0 ns output budget before the edge, so for a
reset falling less than 8.3 ns before a ``fabric_clk`` edge the host could count a word that the
block's packet-open bit and push did not take, or the reverse. The packet-open bit could also
sample a changing value. After the release the fabric side then dropped the next packet, or read
the rest of a packet as a header.

Either reset now closes the port first. Each pin passes a two-flop synchronizer in the fabric
domain, and ``in_ready``, a plain register, falls on the third fabric edge after the pin (the close
edge). Two closed flags fall on the same edge, and every clear in the block comes from them: the
fabric domain's reset on the close edge, the write pointer and the drop bit on the next edge, and
the core's reset and the fabric reset's core-side clear through core synchronizers. The host, the
packet-open bit and the push all read the one ``in_ready`` register, and no word is taken once the
logic behind the port is in reset. The minimum reset length rose from four periods of each clock
(50 ns) to six fabric periods plus four core periods (108.3 ns), which covers the sequence.

Tests before and after
----------------------

.. list-table::
   :header-rows: 1

   * - Test
     - Release 1.2.1 RTL (``383ca22``)
     - Sequenced reset
   * - bench, 12 runs
     - 12 fail: the ten function-mode runs at the first release (``in_ready rose on fabric edge
       6 ... before edge 9 that the rise rule gives``), the two test-mode runs on ``in_ready fell
       away from a fabric_clk edge``
     - 12 of 12 pass
   * - ``test=sweep_core``, host sampling 5.0 ns before its edge, ``core_rst_n`` 0.5 to 4.5 ns
       before the edge of a packet's last word, then before a header
     - the 4 x 3 frame never comes (its camera group dropped); with those resets taken out, the
       rest of the ignored packet is parsed and renders a 2 x 2 frame
     - both frames as the model gives them
   * - ``make fifo-race``, fabric, core and both resets, 10,368 cases
     - (the harness needs the new ports)
     - every word read in order, none taken after the close edge
   * - coverage, lines and branches
     - 99.39%, 97.94%
     - 99.38%, 98.15%
   * - mutants, all and control
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20 (the same survivor)
   * - ``make check-reset-outputs``, core reset to ``pix_valid``, slow corner
     - -3.595 ns, from ``core_rst_n`` through the old asynchronous clear (run21's layout)
     - see run24

The release 1.2.1 RTL ran with its own ``design.json`` in a scratch folder. The new bench's first
failures there, with the checks that failed first taken out of a scratch copy one at a time::

    BENCH FAIL test=sweep_core at 26.457 us, core cycle 3175: in_ready fell away from a fabric_clk edge
    BENCH FAIL test=sweep_core at 26.458 us, core cycle 3175: in_ready was 1 5.0 ns before fabric edge 2117 and 0 at the edge
    BENCH FAIL test=sweep_core at 230.000 us, core cycle 27601: no word taken and no pixel for 200 us (frame 1 pixel 0, 1574 words taken)
    BENCH FAIL test=sweep_core at 27.086 us, core cycle 3251: frame 2 pixel 4: sof is 1

The third is the missing 4 x 3 frame: the host counted the last word of the limits packet and the
port had not taken it, so the camera group after the reset was dropped. The fourth is the 2 x 2
frame of the ignored packet's data. With a host that counts words from the edge instead, both
frames pass on that RTL, so the early-sampling host is what shows the fault.

The core domain now runs from its random start values until the first reset reaches it, so the
design's assertions fired in ``reset_min`` with random-start seeds 3 to 5 before the first reset
had acted. The bench turns them on at the first release.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - run21 (release 1.2.1)
     - run23
   * - synthesis
     - 39,504 cells, 773,764 um2
     - 39,444 cells, 773,732 um2
   * - placement
     - 881 shared clear ties for 5,778 pins
     - 868 for 5,783 pins
   * - clock tree, setup WNS
     - +0.603 ns
     - +0.594 ns, 1,447 hold buffers
   * - global route, setup WNS after repair
     - -0.177 ns, no overflow
     - -0.297 ns, no overflow
   * - detailed route
     - 22.1 min, 0 markers, 0 antenna violations
     - 20.0 min, 0 markers, 0 antenna violations
   * - routed and extracted, setup and hold
     - -0.100 ns, -0.049 ns (fast)
     - -0.141 ns, -0.015 ns (fast)
   * - ECO, first round
     - 8 resized, 235 new cells
     - 2 resized; -0.065 ns after extraction
   * - ECO, second round
     - nothing to do
     - 0 resized; -0.065 ns

The worst path after routing runs from a camera register to the ray setup's row accumulator,
through 50 ``nand2`` and ``nand3`` stages of a ripple carry. The kit has ``sg13g2_nand3`` in one
drive only, so sizing found nothing to change. The camera registers sit behind their clock gate,
0.41 ns later than the capturing register::

    Startpoint: u_config.camera[272]$_DFFE_PN0P_
    Endpoint: u_ray_setup.row_sy[30]$_DFFE_PN0P_
       3.069 ^ u_config.camera[272]$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)
       6.624 v _51107_/Y (sg13g2_nand3_1)          slew 0.514
      10.478 ^ u_ray_setup.row_sy[30]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)
      10.988 ^ u_ray_setup.row_sy[30]$_DFFE_PN0P_/CLK
      -0.065   slack (VIOLATED)

The path read +0.594 ns after the tree and -0.141 ns once routed, a loss of 0.735 ns against the
tree stage's 0.6 ns margin, which had been set from the lane's loop path in run17. Letting the
ECO also swap the inputs of commutative gates, which adds no cell or net, gave -0.002 ns after
one round and -0.037 ns after the second, since the extraction before a swap no longer fits the
rerouted wires. The run was stopped there. Two changes went into run24: the tree stage repairs with
a 0.8 ns margin, which covers the loss seen here, and the ECO keeps the pin swaps.
