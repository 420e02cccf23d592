run26: the core reset source beside the pixel path, development layout
======================================================================

run26 laid out revision A from placement in a development clone, at 8 threads, with the core reset
source fixed between the ``core_rst_n`` pin and the pixel port registers and the pixel port's own
reset branch (``00bfdc6``). Synthesis, the floorplan and the power grid were those of run25 and
were not run again. It stopped twice: in the ECO on an antenna violation, and, once the flow could
repair that violation (``31261d1``, restarted from the route), at the end of the ECO on setup.
Revision B, the views and sign-off were not run.

Placement
---------

::

    Core reset source fixed at x 1370.5 y 374.2: u_reset_control.u_core_reset_sync.meta$_DFF_P_,
        u_reset_control.u_core_reset_sync.q$_DFF_P_, _49675_
    Pixel port reset branch: 4 buffers over 839.0 um, 4 leaves for 29 registers
    Core reset tree: root and 3 levels of 5, 33, 259 buffers

The core reset's clear of ``pix_valid``, clock pin of the synchronizer's last stage to the pin,
on the placement estimate with ideal clocks (clear-to-output arcs on, revision A's SDC):

.. list-table::
   :header-rows: 1

   * - Placed database
     - Clock to pin
     - Slack at 3.3 ns
   * - run25
     - 3.693 ns
     - +1.090 ns
   * - run26
     - 2.619 ns
     - +2.164 ns

In run25 the clear went from the root through five repair buffers to the third level of the shared
tree, then through two more repair buffers and the second and first levels (1.896 ns from the
mux's output to the register's clear). In run26 it goes from the mux through the branch's four
buffers and one leaf (0.772 ns). The shift-mode path from ``core_rst_n`` through the bypass to the farthest clear read
+4.681 ns against run25's +4.514 ns on the same estimate.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - run25 (release 1.2.2)
     - run26
   * - clock tree, setup WNS
     - +0.757 ns
     - +0.685 ns
   * - global route, setup WNS after repair
     - -0.149 ns
     - -0.620 ns, no overflow
   * - detailed route
     - 0 markers, 0 antenna violations
     - 0 markers; 10 antenna violations, 1 left by three diode rounds, none after its buffer
   * - routed and extracted, setup and hold
     - -0.072 ns, -0.038 ns (fast)
     - -0.222 ns (TNS -0.638 ns), -0.038 ns (fast)
   * - ECO, three rounds
     - +0.031 ns setup, +0.027 ns hold
     - estimated +0.025, +0.028 and +0.035 ns after sizing and pin swaps; extracted -0.162,
       -0.168 and -0.137 ns; the ECO check stopped (FLW-0404)

Antennas. ``albedo_rdata[9]`` runs from a bank output register at y 1,245 um to an
``sg13g2_nand2b_1`` input at y 966 um. Its Metal2 ratio at that input stayed at 310.41 against
200 through three diode rounds in the route, then three in the first ECO, which stopped
(FLW-0402). None of the diodes was joined to the input's own piece of Metal2. ``31261d1`` puts an
``sg13g2_buf_8`` before each gate that the diode rounds leave over the limit. In a trial on the
routed database it left no antenna violation and no DRC marker; in the route stage run again it
did the same (23.0 minutes).

Setup. Every ECO round's worst path was the ray setup's accumulator carry, from
``u_config.camera[73]`` to ``u_ray_setup.row_sz[31]``. After the third round: clock latency 3.296 ns
at the launch and 2.846 ns at the capture, 7.415 ns from clock pin to data pin over 37 gates, most
of them ``sg13g2_nand3_1`` and ``sg13g2_nand2b_1``, slack -0.137 ns. The same path read +0.685 ns
after the tree stage. The extracted loads of its gates were up to twice the estimate (an
``sg13g2_nand3_1`` output at 0.027 pF against 0.012 pF, 0.383 ns against 0.221 ns). The tree
stage's setup repair had brought every endpoint to +0.784 ns or more, and its hold repair, allowed
down to 0.05 ns, took this path back to +0.685 ns. The ECO's pin swaps were estimated on the
extraction from before the swap and gained nothing once routed. ``ddf46da`` raises the tree stage's
margin to 1.0 ns and keeps it through that stage's hold repair.

The core reset's fall at ``pix_valid`` on run26's routed database and extraction
(``scripts/check_reset_outputs.tcl`` on the route stage's SPEF)::

    revision A's SDC:
    core_reset_n to pix_valid, slow corner: slack 1.478 ns
    core_reset_n to pix_data[7], slow corner: slack 1.277 ns (not bounded)
    core_reset_n to pix_valid, fast corner: slack 3.502 ns
    core_reset_n to pix_data[7], fast corner: slack 3.448 ns (not bounded)
    revision B's SDC, on revision A's pins:
    core_reset_n to pix_valid, slow corner: slack 0.678 ns
    core_reset_n to pix_data[7], slow corner: slack 0.477 ns (not bounded)

Run25's routed database gave +0.110 ns at revision A's 3.3 ns budget (release 1.2.2).
