Reference and performance models
================================

We keep two models in ``model/``. ``puffin_model.py`` is the bit-exact reference of the pixel
stream, against which the testbench compares every pixel word. ``perf_model.py`` replays the
reference model's per-pixel traces through a cycle-level model of the lanes, the bank arbiter,
the shader and the reorder buffer, and gives the throughput figures that size ``MARCH_LANES``
and ``ROB_DEPTH``.

Reference model
---------------

The reference model follows the interface specification with Python integers only. Every
lane value is wrapped to its width after each step, ``>>>`` is Python's ``>>`` on signed
integers, and nothing in the pixel path goes through floating point. ``Block`` holds the
functional state of the block without timing: shadow and active groups, both tile slots, the
parser state and the fabric side's packet-open bit. A complete frame start renders the whole
frame at once and appends its words to ``frames``.

.. list-table::
   :header-rows: 1

   * - Name
     - Use
   * - ``camera_packet``, ``sun_packet``, ``reflect_packet``, ``limits_packet``
     - Build a group packet from a dict of raw field values (missing fields are 0)
   * - ``tile_packet(elev, albedo)``, ``start_packet()``
     - Build a tile packet from ``[y][x]`` lists, or a frame start
   * - ``raw_packet(type, words, header_bits=0)``
     - Build any packet, for truncated, over-long or ignored ones
   * - ``scene_packets(scene)``
     - The four groups, the tile and a frame start of a scene
   * - ``Block.feed(words, lost=False)``
     - Words accepted at the ingress, as ``(data, last)``
   * - ``Block.core_reset()``, ``Block.fabric_reset()``
     - The effect of each reset on the functional state
   * - ``Block.frames``
     - One list of 32-bit pixel words per frame started
   * - ``Block.render_pixel(px, py)``
     - A ``Trace`` of one pixel with the active groups and the render slot
   * - ``reference_scene()``
     - The reference scene as a dict (``elev``, ``albedo``, ``cam``, ``sun``, ``refl``, ``lim``)

A ``Trace`` holds the pixel word, the outcome, the range, the intensity and the list of
evaluations in order. Each evaluation carries its kind (primary, bisection, final bisection
step, shadow) and the footprint cell that it reads, or none when the position is outside or
above the tile. The performance model is driven from these lists.

``python3 model/puffin_model.py --selftest`` checks the 48 RSQRT values, computed exactly in
integers, against the floating point formula and against ``rsqrt_table`` in
``rtl/puffin_pkg.sv``. It then checks a few packet and reset cases, renders the reference scene
both directly and through the packet stream, and prints the scene statistics. It exits
non-zero on any failure. With entry 37 of a copy of the package changed from 42808 to 42809,
it reports ``rsqrt_table(37) = 42809, formula gives 42808`` and fails.

Readings of the specification
-----------------------------

Where the interface specification leaves a case open, the model takes the following reading.
The testbench inherits these, so a change to the specification must be made here as well.

- A tile packet that ends on its header, or is cut by a reset before its first data word,
  leaves the load slot's valid bit as it was. Only the first data word clears it.
- A pixel that reaches the limit with ``primary_limit`` = 0 reports range 16, as for a limit
  of 1.
- Words that were accepted at the pins but lost in the FIFO to a reset are fed with
  ``lost=True``. They are not parsed, but they still set the packet-open bit that decides
  whether the fabric side drops words after a core reset.
- A frame is rendered when its frame start packet is parsed. A core reset that falls inside
  the frame cuts it in the RTL, and the testbench compares only the words that were sent.
- The tile's ``max_height`` is the highest of the 4,096 elevation posts of the complete
  packet, counted from zero at its first data word.

Reference scene
---------------

The scene is a 64 x 64 tile at a post spacing of 2 m and an elevation unit of 62.5 mm, so
``kz`` is exactly 1/32. Heights lie around a datum of 16,000 units. The terrain has a gentle
regional slope, a wrinkle ridge 5 m high crossing the view diagonally, six simple craters with
raised rims, and a small roughness term. In integers, with ``//`` rounding toward minus infinity
and ``mod`` giving a result from 0 up:

.. code-block:: text

   h(x, y) = 16000 + x + 2y + ridge + sum of craters + ((73856093 x) xor (19349663 y)) mod 7 - 3

   ridge  = 80 * (2548 - o^2)^2 // 2548^2  where o = 3x - 2y - 54 and o^2 < 2548, else 0
   crater = (-d r^2 + (d + m) rho^2) // r^2  for rho^2 <= r^2
          = m r^4 // rho^4                   otherwise
            with rho^2 = (x - cx)^2 + (y - cy)^2

.. list-table::
   :header-rows: 1

   * - Centre (cx, cy)
     - Radius r (posts)
     - Depth d (units)
     - Rim m (units)
   * - (36, 33)
     - 8
     - 96
     - 16
   * - (26, 26)
     - 5
     - 56
     - 10
   * - (43, 25)
     - 3
     - 30
     - 6
   * - (30, 39)
     - 4
     - 40
     - 8
   * - (12, 50)
     - 7
     - 80
     - 14
   * - (54, 12)
     - 6
     - 64
     - 12

The depth of each crater is about a fifth of its diameter, as for fresh simple craters, and its
inner wall is steeper than the sun. Heights run from 15,997 to 16,269, which is the tile's
``max_height``. The albedo is
``clamp(118 + (x - 32) // 4 + ejecta + ((83492791 x) xor (2654435761 y)) mod 13 - 6, 0, 255)``,
where each crater adds ``30 (4r^2 - rho^2) // (4r^2)`` out to twice its radius. It runs from 104
to 173.

The lander camera sits at post (30, 12), 40 m above the datum, heading 10 degrees from the +y
axis toward +x and looking 45 degrees down, with a square field of view of 30 degrees on
32 x 32 pixels. The directions are scaled so that the central ray advances half a post across
the ground per step. Across the image this runs from 0.41 to 0.66 post. The start points are
``S = camera + 17 D``. Seventeen steps is the largest whole number for which the steepest ray
is still above ``max_height``, so the skipped part of every ray is surely above the tile. The
image covers cells 26 to 41 in x and 20 to 41 in y, so the terrain fills it.

The sun stands 12 degrees high at an azimuth of -80 degrees (from +y toward +x), which is
typical of a landing and lights the ground across the view from the left. The shadow ray steps
one post across the ground, and ``bias`` is 2 units. The reflectance is lunar-Lambert with
``L`` = 160 (0.625) and a gain of 1.25, and ``E`` is the reverse of the central view
direction. The step limits are 48 and 32.

The fields are derived in floating point and rounded once to their fixed-point formats:

.. list-table::
   :header-rows: 1

   * - Group
     - Field values
   * - Camera
     - width 32, height 32, S0 (120738233, 96827926, 269330098), D0 (-299464, 2735075,
       -194098), SU (831530, -146621, 0), DU (48914, -8625, 0), SV (-103677, -587980, -74631),
       DV (-6099, -34587, -4390)
   * - Sun
     - SS (-16135, 2845, 6965), U (-15782, 2783, 3406), bias 2048
   * - Reflectance
     - lunar 1, L 160, gain 5120, kz 2048, E (-2012, -11409, 11585)
   * - Limits
     - primary_limit 48, shadow_limit 32

.. list-table:: Scene statistics
   :header-rows: 1

   * - Quantity
     - Value
   * - Lit hits
     - 885 (86.4 %)
   * - Shadowed hits
     - 139 (13.6 %)
   * - Left the tile, reached the limit, no tile
     - 0, 0, 0
   * - Primary evaluations per pixel
     - 17.53 (9 to 30)
   * - Bisection evaluations per pixel
     - 4.00
   * - Shadow evaluations per pixel
     - 17.93
   * - Footprint reads per evaluation without reuse
     - 0.796
   * - Intensity of lit hits
     - 0 to 914

No shadow ray reaches its limit. It ends when it climbs above ``max_height`` or meets the
ground, and the low sun makes it the larger part of the work.

Performance model
-----------------

The performance model advances one core cycle at a time. It takes each pixel's list of
evaluations from the reference model and decides only when each evaluation happens:

- Every lane has eight contexts in a barrel. A context does one evaluation per turn of eight
  cycles, makes its request in L1, finishes the evaluation in L6 and takes a new ray in L7, so
  a finished context starts its next ray on its next turn.
- A context requests a footprint only when the position is inside and not above the tile and
  its cell differs from the cell whose heights it carries. The carried cell is cleared with
  each new ray.
- The arbiter grants all banks of a request or none. Two lanes on the same bank word share the
  read. A retried request beats a new one, and between equals the priority alternates after
  each conflict. A loser repeats the evaluation on its next turn.
- Ray setup issues at most one ray per cycle, alternating between lanes with a free context in
  L7, and only while the pixel number is below the oldest unread pixel plus ``ROB_DEPTH``.
- The shader has a queue of two hits per lane and takes one hit every 16 cycles, round robin
  over the lanes. A context whose hand-off finds the queue full repeats its last evaluation on
  its next turn, without a bank request.
- The reorder buffer reads the oldest pixel once its verdict and, for a hit, its shade are
  present, at most one per cycle. The word reaches the pins three cycles later. The next frame
  starts in the cycle after the last word.

The figure is taken from the second of two back-to-back frames. With two lanes the reference
scene needs 23.99 cycles per pixel, so ``cycles_per_pixel x MARCH_LANES`` is 48.0 against the
bound of 96. One and three lanes give 40.0 and 57.9. Replays take 23 % of the request attempts
with two lanes and 40 % with three, and a full reorder buffer costs nothing measurable at 16,
32 and 64 entries for one, two and three lanes. Those are the recommended depths. Two lanes
with 16 entries would lose 16 % of the cycles. The performance record in ``runs/`` gives the
tables, including the shader service time at which the shader starts to limit three lanes.

The model leaves out the ingress and parser timing, albedo reads that meet tile writes, and
ray setup latency. Its three-lane arbiter, for which the specification gives no rule, serves
retried requests first and then rotates the priority by one lane after a conflict between
equals.
