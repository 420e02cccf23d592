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
- A word is accepted while a reset is asserted only up to the reset's close edge, before the
  logic behind the port enters reset. Words accepted at the pins before then and lost in the FIFO
  to the reset, unparsed, are fed with ``lost=True``. They are not parsed, but they
  still set the packet-open bit that decides whether the fabric side drops words after a core
  reset.
- A frame is rendered when its frame start packet is parsed. A core reset that reaches the core
  inside the frame cuts it in the RTL, and the testbench compares only the words that were sent.
- The tile's ``max_height`` is the highest of the 4,096 elevation posts of the complete
  packet, counted from zero at its first data word.

Reference scene
---------------

The reference scene (terrain formula, camera pose, sun, image size and step limits) is fixed in
the plan, section "Reference scene", and ``reference_scene()`` builds it.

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
