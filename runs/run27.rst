run27: the core reset source beside the pixel path, development layout with the 1.0 ns tree margin
==================================================================================================

run27 laid out both revisions in a development clone of ``ddf46da``, at 8 threads: run26's fixed
core reset source and pixel port reset branch, the antenna buffers of ``31261d1``, and the tree
stage's setup margin of 1.0 ns, which that stage's hold repair now keeps. It restarted from scan
on run26's placement, since placement was unchanged. It gave the views and revision B's frozen
list that the release commit holds, and the release run (run28) rebuilds it from an empty
``build/``.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - run25 (release 1.2.2)
     - run26
     - run27
   * - clock tree: setup after setup repair, after hold repair; hold buffers
     - +0.757 ns, +0.757 ns; 1,445
     - +0.790 ns, +0.685 ns; 1,740
     - +0.902 ns, +0.880 ns; 1,740
   * - global route, setup WNS after repair
     - -0.149 ns
     - -0.620 ns
     - -0.394 ns, no overflow
   * - detailed route
     - 0 markers, 0 antenna violations
     - 0 markers; 1 antenna violation left by the diode rounds, repaired by one buffer
     - 22.4 minutes, 0 markers; the same violation, repaired by one buffer
   * - routed and extracted, setup and hold
     - -0.072 ns, -0.038 ns (fast)
     - -0.222 ns, -0.038 ns (fast)
     - +0.067 ns, -0.045 ns (fast)
   * - ECO, first round
     - +0.031 ns setup, +0.023 ns hold
     - -0.162 ns after sizing and pin swaps
     - 14 slew buffers and 71 hold buffers; +0.068 ns setup, +0.025 ns hold
   * - ECO, second and third rounds
     - 2 hold buffers, 1 slew buffer
     - -0.168 ns, -0.137 ns, stopped
     - nothing to do

The worst routed path is again the ray setup's accumulator carry, now +0.067 ns, which the ECO
left as it was (+0.068 ns after the first round's rerouting). The tree stage ended at +0.880 ns
against run26's +0.685 ns, so routing lost 0.81 ns on it, inside the new 1.0 ns margin. The tree
stage's setup repair resized 145 cells, swapped the inputs of 58 and inserted 58 buffers, 16 of
which went again as rebuffer chains; its hold repair inserted 1,740
buffers, as in run26, so keeping the larger setup margin cost no hold repair there.

Revision B's ECO moved the same 121 port cells and removed 3 antenna diodes, with no cell added or
resized. Its held-wire reroute took two rounds, releasing two neighbouring signal nets
(``_00935_``, ``shade[19]``), and routed 152 nets with 0 markers and 0 antenna violations. Its flow
timing: pixel bus +1.935 ns at 4.1 ns and ingress +1.721 ns at 6.25 ns, slow corner; setup +0.068 ns
and hold +0.025 ns as in revision A.

The core reset's fall at ``pix_valid``, which sign-off does not time (clear-to-output arcs on)::

    make check-reset-outputs (revision A, 3.3 ns):
    core_reset_n to pix_valid, slow corner: slack 1.553 ns
    core_reset_n to pix_data[20], slow corner: slack 1.305 ns (not bounded)
    core_reset_n to pix_valid, fast corner: slack 3.531 ns
    core_reset_n to pix_data[20], fast corner: slack 3.462 ns (not bounded)
    make check-revb-reset-outputs (revision B, 4.1 ns):
    core_reset_n to pix_valid, slow corner: slack 0.693 ns
    core_reset_n to pix_data[17], slow corner: slack 0.443 ns (not bounded)
    core_reset_n to pix_valid, fast corner: slack 2.712 ns
    core_reset_n to pix_data[17], fast corner: slack 2.644 ns (not bounded)

Both pass; on release 1.2.2's layout revision B's check failed with -0.634 ns. ``pix_data`` now
also reaches 0 inside both budgets, which the interface still does not promise.
