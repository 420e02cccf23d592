Puffin-PTR interface
====================

Puffin-PTR takes configuration and terrain tiles as packets on a 64-bit ingress stream in the
``fabric_clk`` domain and returns one 32-bit pixel word per pixel, in raster order, on the
``core_clk`` domain. This note gives everything that is seen at the ports: the port list, the
packet formats, the register fields that packets write, the pixel word, the arithmetic that
produces each pixel, and the outcome wherever two requests can meet. The reference model in
``model/`` implements the arithmetic below bit for bit.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock, 120 MHz (8.333 ns) in function mode, 25 MHz in shift mode
   * - ``fabric_clk``
     - in
     - 1
     -
     - Fabric clock, 80 MHz (12.5 ns), asynchronous to ``core_clk``
   * - ``core_rst_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``fabric_rst_n``
     - in
     - 1
     - async
     - Fabric reset, active low
   * - ``in_valid``
     - in
     - 1
     - ``fabric_clk``
     - Ingress word valid
   * - ``in_ready``
     - out
     - 1
     - ``fabric_clk``
     - Ingress word accepted when high together with ``in_valid``
   * - ``in_data``
     - in
     - 64
     - ``fabric_clk``
     - Ingress word
   * - ``in_last``
     - in
     - 1
     - ``fabric_clk``
     - Last word of a packet
   * - ``pix_valid``
     - out
     - 1
     - ``core_clk``
     - Pixel word valid, for exactly one cycle per pixel
   * - ``pix_data``
     - out
     - 32
     - ``core_clk``
     - Pixel word
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable, 0 in function mode
   * - ``test_mode``
     - in
     - 1
     -
     - Test mode, 0 in function mode
   * - ``scan_in``
     - in
     - 8
     -
     - Scan chain inputs, chain 0 in the fabric domain and chains 1 to 7 in the core domain
   * - ``scan_out``
     - out
     - 8
     -
     - Scan chain outputs

The clocks may run at any ratio, each at or below its function-mode frequency, and either may stop
outside a reset.

``pix_data`` and ``pix_valid`` come straight from flip-flops. ``in_ready`` comes straight from a
flip-flop in the fabric domain, so it changes only on a ``fabric_clk`` edge, in every mode and at
every reset. After a reset pin falls, ``in_ready`` falls on the third ``fabric_clk`` edge (the
first in test mode). After a core reset ``pix_valid`` falls just after the second ``core_clk``
edge that follows that fabric edge (see Resets). ``pix_data`` is held at its last value when
``pix_valid`` is low, and a core reset clears it to 0. The pixel bus has no ready signal: the
receiver takes every word with ``pix_valid`` high.

Ingress stream
--------------

A word is transferred on a rising edge of ``fabric_clk`` where ``in_valid`` and ``in_ready`` are
both high. ``in_valid`` may rise and fall freely, ``in_data`` and ``in_last`` are read only on a
transfer, and ``in_ready`` may fall while ``in_valid`` is high. A packet is a sequence of words
whose last word has ``in_last`` high. Its first word is the header, whose bits 63:56 give the
packet type. Header bits 55:0 are ignored.

.. list-table::
   :header-rows: 1

   * - Type
     - Packet
     - Data words after the header
   * - ``0x01``
     - Camera group
     - 10
   * - ``0x02``
     - Sun group
     - 3
   * - ``0x03``
     - Reflectance group
     - 2
   * - ``0x04``
     - Limits group
     - 1
   * - ``0x10``
     - Tile
     - 1,536
   * - ``0x20``
     - Frame start
     - 0
   * - other
     - Ignored
     - any

A packet is complete when ``in_last`` arrives on exactly its last data word (on the header
itself for frame start). A packet that ends early or runs on past its length is incomplete. An
incomplete configuration packet changes nothing, an incomplete tile leaves the load slot
invalid, and an incomplete frame start is ignored. Words of an ignored type are dropped up to
and including ``in_last``. Bits that the tables below do not name are ignored.

Configuration groups
--------------------

Each group has three copies. The packet in progress is collected in a staging buffer. A complete
packet copies the staging buffer to the group's shadow registers in the cycle after its last
word. At frame start every group's shadow registers are copied to its active registers, which
the frame uses. Core reset sets shadow and active registers to the reset values below.

Signed fields are two's complement. ``Qm.n`` is a fixed-point number with ``n`` fraction bits.

Camera group (type ``0x01``). The ray of pixel (``px``, ``py``) starts at
``S = S0 + px*SU + py*SV`` and advances by ``D = D0 + px*DU + py*DV`` per step, each component
computed modulo its field width (see Ray setup).

.. list-table::
   :header-rows: 1

   * - Word
     - Bits 31:0
     - Bits 63:32
   * - 0
     - 7:0 ``width``, 15:8 ``height`` (pixels, 0 to 255)
     - ignored
   * - 1
     - ``S0x`` (32-bit, Q10.22)
     - ``S0y`` (32-bit, Q10.22)
   * - 2
     - ``S0z`` (32-bit, Q18.14)
     - ``D0x`` (23:0, Q2.22)
   * - 3
     - ``D0y`` (23:0, Q2.22)
     - ``D0z`` (23:0, Q10.14)
   * - 4
     - ``SUx``
     - ``SUy``
   * - 5
     - ``SUz``
     - ``DUx``
   * - 6
     - ``DUy``
     - ``DUz``
   * - 7
     - ``SVx``
     - ``SVy``
   * - 8
     - ``SVz``
     - ``DVx``
   * - 9
     - ``DVy``
     - ``DVz``

``U`` and ``V`` fields have the format of the ``0`` field in the same place. The direction
fields use bits 23:0 of their half word. Reset value of every field: 0.

Sun group (type ``0x02``):

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
     - Format
   * - 0
     - 15:0, 31:16, 51:32
     - ``SSx``, ``SSy``, ``SSz``, shadow ray step
     - Q2.14, Q2.14, 20-bit Q10.10
   * - 1
     - 15:0, 31:16, 47:32
     - ``Ux``, ``Uy``, ``Uz``, unit vector toward the sun
     - Q1.14 each
   * - 2
     - 15:0
     - ``bias``, height added at the shadow ray start
     - unsigned Q6.10

Reset value of every field: 0.

Reflectance group (type ``0x03``):

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
     - Format
   * - 0
     - 0
     - ``lunar``: 0 Lambert, 1 lunar-Lambert
     -
   * - 0
     - 15:8
     - ``L``, lunar-Lambert weight
     - unsigned Q0.8
   * - 0
     - 31:16
     - ``gain``
     - unsigned Q4.12
   * - 0
     - 47:32
     - ``kz``, elevation unit over post spacing
     - unsigned Q0.16
   * - 1
     - 15:0, 31:16, 47:32
     - ``Ex``, ``Ey``, ``Ez``, unit vector toward the camera
     - Q1.14 each

Reset value of every field: 0.

Limits group (type ``0x04``):

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
     - Reset value
   * - 0
     - 7:0
     - ``primary_limit``, evaluations of a primary ray (0 acts as 1)
     - 48
   * - 0
     - 15:8
     - ``shadow_limit``, evaluations of a shadow ray (0 acts as 1)
     - 32

Tile packets and slots
----------------------

The tile store has two slots of 64 x 64 posts. At any time one is the render slot and the other
the load slot. A post is at (``x``, ``y``), ``x`` being the column. Each slot carries a valid bit
and the tile's highest post ``max_height``.

Tile data words 0 to 1,023 are elevation: word ``i`` holds row ``y = i >> 4``, posts
``x = 4*(i & 15) + k`` for ``k = 0..3``, post ``k`` in bits ``16k+15:16k`` (unsigned). Words 1,024
to 1,535 are albedo: word ``1024 + j`` holds row ``y = j >> 3``, posts ``x = 8*(j & 7) + k`` for
``k = 0..7``, post ``k`` in bits ``8k+7:8k`` (unsigned).

The first data word of a tile packet clears the load slot's valid bit, so a second tile sent
before a frame start replaces the first. The tile writer writes every word into the load slot
and tracks the highest elevation post. A complete tile sets the load slot's valid bit and its
``max_height``. An incomplete tile leaves the load slot invalid once a data word has arrived. A
tile packet that ends on its header, or is cut by a reset before its first data word, changes
nothing.

Frames
------

A frame starts when a complete frame start packet has been received, the previous frame has
drained (its last pixel word has appeared on the pixel bus), and the last word of any preceding
tile has been written into its bank. In the frame start
cycle every configuration group is copied from shadow to active, and if the load slot is valid
the slots swap: the load slot becomes the render slot and the old render slot becomes the
invalid load slot. The packet parser takes no word after a frame start packet until that frame
has started, so every frame uses exactly the groups and the tile that preceded its frame start
packet. Packets that follow are held in the FIFO and then by ``in_ready`` low.

A frame has ``width * height`` pixels. Pixel number ``n = py*width + px`` runs in raster order,
``px`` fastest. Each pixel gives exactly one word on the pixel bus, in pixel number order, at
most one per cycle. A frame with no pixels drains at once. If the render slot is invalid at frame
start, every pixel of the frame is flagged ``notile``.

Pixel word
----------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 31
     - ``sof``
     - First pixel of a frame
   * - 30
     - ``hit``
     - The primary ray met the terrain
   * - 29
     - ``shadow``
     - Hit point in shadow (only with ``hit``)
   * - 28
     - ``left``
     - The primary ray left the tile
   * - 27
     - ``limit``
     - The primary ray reached ``primary_limit`` without a hit
   * - 26
     - ``notile``
     - No valid tile in the render slot
   * - 25:16
     - ``intensity``
     - Unsigned, 0 unless ``hit`` and not ``shadow``
   * - 15:0
     - ``range``
     - Ray parameter of the hit in steps, unsigned Q12.4

Exactly one of ``hit``, ``left``, ``limit`` and ``notile`` is set. A range is at most
``16*255`` (4,080), so bits 15:12 are always 0 and have no port register.

Ray arithmetic
--------------

All arithmetic is on integers. ``>>>`` is an arithmetic shift right (rounding toward minus
infinity), ``>>`` a logical one, ``sat16`` saturates to the signed 16-bit range, and ``clamp``
limits to a closed range. Widths are exact: a sum or product is computed in full and then
truncated or extended only where stated.

Ray setup
~~~~~~~~~

Each field of the camera group is an accumulator value: the start accumulators are 32 bits, the
direction accumulators 24 bits, and ``S0 + px*SU + py*SV`` wraps modulo 2^32 (2^24 for ``D``).
The lane position and step are the upper bits of the accumulators:

.. list-table::
   :header-rows: 1

   * - Lane value
     - Bits of accumulator
     - Format
   * - ``x``, ``y``
     - 31:8 of ``Sx``, ``Sy``
     - signed 24-bit Q10.14
   * - ``z``
     - 31:4 of ``Sz``
     - signed 28-bit Q18.10
   * - ``dx``, ``dy``
     - 23:8 of ``Dx``, ``Dy``
     - signed 16-bit Q2.14
   * - ``dz``
     - 23:4 of ``Dz``
     - signed 20-bit Q10.10

Position arithmetic wraps at the lane widths. A step adds the sign-extended step to the position.

Cells and footprints
~~~~~~~~~~~~~~~~~~~~

For a position, the cell is ``cx = x >>> 14`` and ``cy = y >>> 14`` and the fractions are
``fx = x[13:6]`` and ``fy = y[13:6]``. The position is inside the tile when
``0 <= cx <= 62`` and ``0 <= cy <= 62``. Outside the tile, a ray can no longer enter when
``cx < 0`` and its step in x is at most 0, or ``cx > 62`` and its step in x is at least 0, or
the same holds in y. A position is above the tile when ``z >>> 10 > max_height`` of the render
slot.

The footprint of an inside cell is its four posts ``h00 = h(cx, cy)``, ``h10 = h(cx+1, cy)``,
``h01 = h(cx, cy+1)`` and ``h11 = h(cx+1, cy+1)``. The terrain height is

.. code-block:: text

   r0 = h00*256 + (h10 - h00)*fx              Q16.8
   r1 = h01*256 + (h11 - h01)*fx              Q16.8
   h  = r0 + (((r1 - r0)*fy) >>> 8)           Q16.8

and the position is below the terrain when ``z <= h*4``.

Primary ray
~~~~~~~~~~~

The primary ray evaluates positions ``p(n) = S + n*D`` for ``n = 0, 1, ...``. At each
evaluation, in this order:

1. If the render slot is invalid, the pixel is ``notile`` with range 0.
2. If ``p(n)`` is outside the tile and can no longer enter (with step ``D``), the pixel is
   ``left`` with range ``16*n``.
3. If ``p(n)`` is outside or above the tile, it is not below.
4. Otherwise the footprint is read and the position compared.

If ``p(0)`` is below, the pixel is a hit at ``p(0)`` with range 0 and no bisection. If ``p(n)``
is below for ``n >= 1``, bisection follows. If ``p(n)`` is not below and ``n + 1`` equals
``primary_limit``, the pixel is ``limit`` with range ``16*primary_limit``. Otherwise ``n`` is
increased.

Bisection
~~~~~~~~~

Bisection starts from ``b = p(n)`` and ``t = 16*n``. For ``j = 1, 2, 3`` it evaluates
``m = b - (D >>> j)`` (each component shifted alone): if ``m`` is inside, not above the tile and
below, then ``b = m`` and ``t = t - (16 >> j)``. Positions that are outside or above count as not
below and read nothing. The hit point is then ``f = b - (D >>> 4)`` with range ``t - 1``, and a
fourth evaluation reads the footprint of ``f``. If ``f`` is outside the tile, its cell and
fractions are clamped: ``cx < 0`` reads cell 0 with ``fx = 0``, ``cx > 62`` reads cell 62 with
``fx = 255``, and likewise in y. A bisection always takes four evaluations.

Shadow ray
~~~~~~~~~~

The shadow ray of a hit at ``f`` (or ``p(0)``) evaluates ``q(k) = f + (0, 0, bias) + k*SS`` for
``k = 1, 2, ...``, with ``bias`` added to ``z`` as Q18.10. At each evaluation, in this order:

1. If ``q(k)`` is outside and can no longer enter (with step ``SS``), the point is lit.
2. If ``q(k)`` is above the tile, the point is lit.
3. If ``q(k)`` is inside and below, the point is in shadow.
4. If ``k`` equals ``shadow_limit``, the point is lit. Otherwise ``k`` is increased.

Shading
~~~~~~~

The shader takes the hit's footprint ``h00..h11`` and fractions ``fx``, ``fy`` and reads the
albedo posts ``a00..a11`` of the same cell in the render slot.

.. code-block:: text

   a  = ar0 + (((ar1 - ar0)*fy) >>> 8)        Q8.8, with
   ar0 = a00*256 + (a10 - a00)*fx,  ar1 = a01*256 + (a11 - a01)*fx

   gx = (h10 - h00) + (h11 - h01)
   gy = (h01 - h00) + (h11 - h10)
   sx = sat16((gx*kz) >>> 5)                  Q4.12 slope
   sy = sat16((gy*kz) >>> 5)

   dot_u = (4096*Uz - sx*Ux - sy*Uy) >>> 12   Q.14
   dot_e = (4096*Ez - sx*Ex - sy*Ey) >>> 12
   nn    = sx*sx + sy*sy + 2^24               unsigned 32-bit, Q.24

   k     = smallest of 0..3 with nn < 2^(26 + 2k)
   i     = (nn >> 2k) >> 20                   16..63
   r     = RSQRT[i] >> k                      Q0.16, about 1/sqrt(nn/2^24)
   cos_i = clamp((dot_u*r) >>> 16, 0, 16384)  Q1.14
   cos_e = clamp((dot_e*r) >>> 16, 0, 16384)

   Lambert:       R = cos_i
   lunar-Lambert: s = cos_i + cos_e
                  q = 0 if s = 0, else floor(cos_i*16384 / s)
                  R = (((256 - L)*cos_i) >> 8) + ((L*q) >> 7)

   intensity = min(1023, ((((a*R) >> 14)*gain) >> 18))

``RSQRT[i] = round(65536 / sqrt((i + 0.5) / 16))`` for ``i = 16..63``, rounded half up. The
package ``puffin_pkg`` holds the 48 values, and the reference model checks them against this
formula. A pixel in shadow has intensity 0.

Resets
------

``core_rst_n`` and ``fabric_rst_n`` may be asserted and released at any time, without regard to
either clock, with both clocks running. In function mode each reset first closes the ingress port
and only then resets the logic behind it, with every clear asserted and released on an edge of the
clock of the flip-flops that it clears:

1. The pin passes a two-flop synchronizer in the fabric domain. ``in_ready`` is registered low on
   the third ``fabric_clk`` edge after the pin falls (the close edge). A word may be taken on the
   close edge and the two before it, and none after it while the reset lasts.
2. A fabric reset puts the fabric side (the packet-open bit and the synchronizers of the fabric
   domain) in reset on the close edge, and clears the FIFO's write pointer and the drop bit on the
   next ``fabric_clk`` edge. It reaches the core through a two-flop synchronizer: the FIFO's read
   side is cleared and the packet being parsed is aborted on the third ``core_clk`` edge after the
   close edge.
3. A core reset clears the FIFO's write pointer on the ``fabric_clk`` edge after the close edge,
   and on that edge sets the drop bit if a packet is open. It reaches the core through a two-flop
   synchronizer, and the core is in reset from the second ``core_clk`` edge after the close edge:
   ``pix_valid`` and ``pix_data`` fall just after that edge, so the last pixel can be taken on it.

So the packet-open bit counts every word that the host saw taken, and no word is taken once the
logic behind the port (the FIFO, the packet-open and drop bits, and the core that reads the FIFO)
is in reset. Words taken before the close edge are parsed or lost as below. On silicon, an edge
that meets the pin's fall within its setup and hold window may or may not count, so the close
edge is the third or the fourth edge after the fall, and likewise for each synchronizer after it.
After power-up ``in_ready`` is undefined until the first close edge of a reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Survives
   * - ``core_rst_n``
     - every core flip-flop: configuration (to reset values), both slots' valid bits, frame and
       pixel state, lanes, shader, reorder buffer, ``pix_valid``; the FIFO's write side on a
       ``fabric_clk`` edge
     - SRAM contents, the fabric-side packet-open bit
   * - ``fabric_rst_n``
     - every fabric flip-flop (packet-open bit, and the FIFO's write side on a ``fabric_clk``
       edge); on a ``core_clk`` edge, the FIFO's read side and the packet being parsed (an
       unfinished tile leaves the load slot invalid)
     - configuration, slots, a received frame start, the frame in progress

A fabric reset reaches the core side within three ``core_clk`` edges of its close edge. Words
parsed before then keep their effect (a complete frame start among them stays pending), and words
not yet parsed are lost, which are at most the last nine words accepted. No word is parsed in place
of another. Until the core is in reset it runs on: the pixels of a frame in progress leave up to
that edge, and what words parsed before it changed is then cleared with the rest of the core, SRAM
contents apart. After a core reset, if a packet was open
at the fabric side (a word without ``in_last`` had been taken and its ``in_last`` had not), the
fabric side accepts and drops words up to and including the next ``in_last``, so the rest of a cut
packet is never read as a header. ``pix_valid`` is low while the core is in reset.

Each reset must be held low for at least six ``fabric_clk`` periods plus four ``core_clk``
periods (108.3 ns at the function-mode frequencies). Up to four fabric periods pass before the
close edge (one edge may miss the fall, two synchronizer stages, the close edge). Up to three core
periods pass before the core synchronizer puts the core in reset or takes a fabric reset to it, and
one more core edge lowers the core's ready flag. That fall must reach the input of ``in_ready``
through a fabric synchronizer before the release can raise ``in_ready``, which takes up to three
fabric periods less the two that the release itself needs to pass the pin's synchronizer. A
shorter reset may leave the core out of reset, or let ``in_ready`` rise before the core is ready.

Once both resets are released, ``in_ready`` rises on one fixed ``fabric_clk`` edge, counted in
three steps from the releases with the numbers in the table below. In function mode, each release
is taken on the third ``fabric_clk`` edge after it (its take edge); in test mode the release is its
own take edge. The ready edge is the first rising edge of ``core_clk`` that is at least the stated
number of edges after each take edge. ``in_ready`` then rises on the first rising edge of
``fabric_clk`` that is at least the third after that ready edge and at least the stated number
after the take edge of ``fabric_rst_n``, and it is low on every earlier edge. After a core reset
alone in function mode, for example, ``in_ready`` rises on the third ``fabric_clk`` edge after the
fifth ``core_clk`` edge that follows the third ``fabric_clk`` edge after the release. The first
transfer may be offered in the first cycle after release, and it is taken once ``in_ready`` rises.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``core_clk`` edges after the take edge of ``core_rst_n``
     - ``core_clk`` edges after the take edge of ``fabric_rst_n``
     - ``fabric_clk`` edges after the ready edge
     - ``fabric_clk`` edges after the take edge of ``fabric_rst_n``
   * - function
     - 5
     - 3
     - 3
     - 3
   * - test (``test_mode`` = 1)
     - 1
     - 1
     - 3
     - 3

An edge counts only if it comes after the release, take or ready edge that it is counted from. On
silicon, an edge within the setup and hold window of that event may or may not count. At the
function-mode frequencies the rise comes more than 66.7 ns and at most 116.7 ns after the later
release.

In ``test_mode`` the reset synchronizers are bypassed: each domain's reset follows its pin, at
once, and ``in_ready`` is registered low on the first ``fabric_clk`` edge after a pin falls. A word
taken on that edge is counted by the packet-open bit, but the logic behind the port may already be
in reset, so the word is lost. With ``scan_en`` low the block otherwise works as in function mode.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two lanes want one bank word
     - One read serves both.
   * - Two lanes want different words of one bank
     - A lane that lost its last request wins over one that did not. Between equals the
       priority rotates among the lanes (with two lanes it alternates), moving on after each
       such conflict. The loser reads nothing and
       repeats the evaluation on its next turn, eight cycles later.
   * - A lane wants a bank that a tile write wants
     - The lane wins, unless the write has waited three cycles: in its fourth cycle the write
       takes the bank and the lane loses.
   * - The shader wants an albedo bank that a tile write wants
     - As for a lane.
   * - Lane against shader
     - Never: lanes read elevation banks and the shader albedo banks.
   * - A read and a tile write on one address
     - Never: reads use the render slot and writes the load slot.
   * - A request needs several banks
     - It is granted all of them or none.
   * - A tile packet while the load slot holds a complete tile
     - The new tile replaces it, unless a frame start packet comes first (then it waits for
       that frame to start).
   * - A configuration packet during a frame
     - It is taken into the shadow registers and used from the next frame start.
   * - A frame start packet while a frame drains
     - It waits for the drain, and the stream waits behind it.
   * - The reorder buffer is full
     - No new ray is issued until the oldest pixel has been sent.
   * - A hit while the shader's input queue is full
     - The context repeats the evaluation that ended its bisection (or evaluation 0) on its
       next turn.
   * - Both resets together
     - Each acts as alone; the longer one decides when ``in_ready`` rises.
