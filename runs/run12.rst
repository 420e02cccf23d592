run12: Liberty 0.1.4 closure, reset tree and hold in the ECO stage
=====================================================================

run12 developed release 1.1's flow changes on run11's synthesis, floorplan and power grid, which
no change touched, from the placement stage on. It ran in two build folders: the first with an
ECO hold margin of 0.01 ns, the second from the first's routed database with the margin of
0.025 ns that ``doc/plan.rst`` derives. A clean clone of ``82b37fe`` then built revision A from an
empty ``build/`` (49 minutes at eight threads) and gave the second folder's routed and
final databases, DEF and GDS byte for byte.

Cause
-----

Signed off on the kit's Liberty 0.1.4, release 1.0's database failed two classes of path
(``runs/release-1.1-before.rst``):

- shift-mode recovery from ``core_rst_n`` through the test-mode bypass to 2,100 reset pins,
  -0.025 ns. The resizer had built the net as chains of up to twelve ``sg13g2_buf_1`` and
  ``sg13g2_buf_2``;
- fast-corner hold on scan inputs, -0.016 ns, where a flop on a gated branch launches into the
  ``SCD`` pin of a flop on a free leaf 0.215 ns later.

Neither showed in the flow, whose ECO stage timed only the functional mode and repaired no hold,
and whose final report read one nominal extraction for both corners.

Fix
---

- Placement builds the core reset as a planned tree after global placement (``flow/place.tcl``,
  ``doc/plan.rst``): a root ``sg13g2_buf_16`` beside the bypass mux, then 5 and 33
  ``sg13g2_buf_8`` and 263 ``sg13g2_buf_4``. The resizer adds repeaters on the longer trunk
  wires, which leaves the deepest load behind ten buffers, all of ``sg13g2_buf_2`` or stronger
  (319 in all, against 380 mostly ``sg13g2_buf_1`` in run11).
- ``flow/extract.tcl`` writes one nominal extraction and each corner's copy scaled by 1.12 or
  0.88, for the ECO stage, the final report and the views.
- The ECO stage checks both modes at both corners and repairs hold in both modes as well as
  setup and slew. It passes the database on only when setup and hold are above their margins.
- ``flow/final_timing.tcl`` times the final database in both modes at both corners on the scaled
  extraction, and ``make check-flow-timing`` fails on any negative slack. It was seen to fail on
  a copy of the report with one hold figure of -0.003 ns and on one with a corner missing.

Results
-------

The reset path from the pin gained 1.6 ns at placement (arrival 2.908 against 4.504 ns, slow
corner, estimated wires)::

    1.102 ^ reset_tree_root/X (sg13g2_buf_16)
    2.078 ^ reset_tree_3_5/X (sg13g2_buf_8)
    2.676 ^ reset_tree_2_29/X (sg13g2_buf_8)
    2.906 ^ reset_tree_1_234/X (sg13g2_buf_4)

On the routed database the ECO stage found four slew violators, the functional setup at
-0.046 ns and hold at +0.016 ns (``eco_before.log``). One resize brought setup to +0.098 ns, and
with the 0.025 ns margin one ``sg13g2_dlygate4sd3_1`` brought hold to +0.032 ns. The next two
rounds found nothing to do.

.. list-table:: Sign-off on Liberty 0.1.4, revision A
   :header-rows: 1

   * - Figure
     - run11 (release 1.0's database)
     - run12, hold margin 0.01 ns
     - run12, hold margin 0.025 ns
   * - Setup, ``func``
     - +0.032 ns
     - +0.098 ns
     - +0.098 ns
   * - Recovery, ``shift``
     - -0.025 ns
     - +1.312 ns
     - +1.312 ns
   * - Hold, fast corner
     - -0.016 ns
     - +0.016 ns
     - +0.032 ns
   * - Clock skew
     - 0.249 ns
     - 0.255 ns
     - 0.255 ns
   * - Power
     - 92.09 mW
     - 92.29 mW
     - 92.29 mW
   * - Placed cells
     - 63,027
     - 63,348
     - 63,349

The flow's final timing gave the same worst setup, recovery and hold to the picosecond in both
folders. Sign-off failed only ``rebuilt``, since the committed views were release 1.0's, and
``record``, whose count of excepted endpoints fell from 6,358 to 6,354 with the same 16
exceptions.

The scan inputs are no longer the thinnest hold paths. On the second folder's layout the worst
is a tile writer path at +0.032 ns, and 29 ``SCD`` pins lie under +0.06 ns, the lowest at
+0.034 ns (``u_config.sun[106]``, launched from ``lane[0].u_lane.s0_context[225]``). Placement
moved with the reset tree, so the chains link other neighbours: ``u_config.sun[79]/SCD`` has
+0.24 ns.

Not checked
-----------

- The count of excepted endpoints was not traced to the paths that left.
- The repeaters that the resizer adds on the reset tree's trunk are not planned, so the depth can
  change with placement.
