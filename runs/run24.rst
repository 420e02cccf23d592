run24: the sequenced ingress reset, development layout
======================================================

run24 laid out both revisions from the sequenced reset in the development clone of run23, at 8
threads, after the two flow changes of ``b21c3e3``: the tree stage repairs setup with a 0.8 ns
margin, and the ECO's setup repair may also swap the inputs of commutative gates. It restarted
from the clock tree, since synthesis, placement and scan were unchanged. It gave the views and
revision B's frozen list that ``f1efa89`` commits, and the release run (run25) rebuilds it from an
empty ``build/``.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - run21 (release 1.2.1)
     - run23
     - run24
   * - clock tree, setup WNS
     - +0.603 ns
     - +0.594 ns
     - +0.757 ns
   * - global route, setup WNS after repair
     - -0.177 ns
     - -0.297 ns
     - -0.149 ns, no overflow
   * - detailed route
     - 22.1 min, 0 markers
     - 20.0 min, 0 markers
     - 18.1 min, 0 markers, 0 antenna violations
   * - routed and extracted, setup and hold
     - -0.100 ns, -0.049 ns (fast)
     - -0.141 ns, -0.015 ns (fast)
     - -0.072 ns, -0.038 ns (fast)
   * - ECO, first round
     - 8 resized, 235 new cells
     - 2 resized, then stopped
     - 2 resized, 1 with swapped pins, 6 hold buffers, 10 slew buffers; +0.031 ns setup,
       +0.023 ns hold
   * - ECO, second round
     - nothing to do
     -
     - 2 hold buffers, 1 slew buffer; +0.031 ns, +0.027 ns
   * - final, ``func`` slow setup, ``shift`` slow setup
     - +0.061 ns, +0.443 ns
     -
     - +0.031 ns, +0.812 ns (the flow's extraction)

The worst routed path moved to the shader's first multiplier (``u_shader.mul1_b[1]`` to
``u_shader.product1[37]``, -0.072 ns), which sizing and one pin swap closed. The ray setup path
of run23 no longer limits. With the larger margin the tree stage's setup repair inserted 25
buffers and resized 69 cells (run23: 9 and 39), and its hold repair inserted 1,447 buffers, as in
run23.

Shift-mode setup, the recovery check from ``core_rst_n`` through the test-mode bypass, rose from
+0.443 to +0.812 ns, because the pin net no longer also reaches ``in_ready`` at the ingress corner.

Revision B's ECO moved the same 121 port cells and removed 1 antenna diode, and its held-wire
reroute took two rounds (13.3 minutes), releasing two neighbouring signal nets.

The core reset's fall at ``pix_valid``, which sign-off does not time (``make check-reset-outputs``,
clear-to-output arcs on)::

    core_reset_n to pix_valid, slow corner: slack 0.110 ns
    core_reset_n to pix_data[9], slow corner: slack -0.123 ns (not bounded)
    core_reset_n to pix_valid, fast corner: slack 2.975 ns
    core_reset_n to pix_data[9], fast corner: slack 2.911 ns (not bounded)

``pix_data`` reaches 0 up to 0.123 ns after its budget at the slow corner. The receiver ignores it
while ``pix_valid`` is low, and the integration notes say so. Against revision B's 4.1 ns budget
the same fall misses by 0.634 ns (``runs/release-1.2.2.rst``).
