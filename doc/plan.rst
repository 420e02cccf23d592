Puffin-PTR plan
===============

Puffin-PTR renders the image that the lander's camera should see from the predicted pose, so
that the correlator downstream can match it against the live frame. The host streams
configuration groups and 64 x 64-post terrain tiles into the block over a 64-bit ingress port on
the 80 MHz fabric clock. The block marches one ray per pixel through the tile, shades the hit
point and returns one 32-bit pixel word per pixel, in raster order, on the 120 MHz core clock.

The block is implemented flat in IHP SG13G2 as one level, ``puffin_ptr``. Ports, packet formats,
the pixel word and the exact arithmetic are specified in the interface note (``interface.rst``).
This note covers the structure, the timing budgets, the clocks and resets, the floorplan and the
reference scene.

Units and data flow
-------------------

Data flows from west to east. Packets enter at the west edge, rays are issued in the west half,
the march lanes and the bank crossbar sit in the central band between the two rows of elevation
banks, and the shader, the albedo banks and the reorder buffer sit in the east next to the pixel
pins.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Clock
     - Function
   * - Ingress FIFO
     - ``puffin_ingress_fifo``
     - fabric to core
     - 8-deep asynchronous FIFO of 65-bit words, Gray pointers, packet-open bit
   * - Reset control
     - ``puffin_reset_control``
     - both
     - four reset synchronizers, closed flags and release handshake
   * - Packet parser
     - ``puffin_packet_parser``
     - core
     - header decode, length check, abort on reset, frame start hold
   * - Configuration
     - ``puffin_config``
     - core
     - staging, shadow and active registers per group, slot state
   * - Tile writer
     - ``puffin_tile_writer``
     - core, gated
     - bank writes of the load slot, highest post, slot valid
   * - Ray setup
     - ``puffin_ray_setup``
     - core
     - pixel scheduler, start point and step by fixed-point increments
   * - March lanes
     - ``puffin_march_lane`` (x ``MARCH_LANES``)
     - core, gated
     - eight ray contexts in a barrel: march, bisection, shadow ray
   * - Bank arbiter
     - ``puffin_bank_arbiter``
     - core
     - grants the eight banks each cycle, crossbar to the macro pins
   * - Bank wrappers
     - ``puffin_elev_bank``, ``puffin_albedo_bank``
     - core
     - SRAM macro and its output register
   * - Shader
     - ``puffin_shader``
     - core, gated
     - normal, Lambert or lunar-Lambert, bilinear albedo
   * - Reorder buffer
     - ``puffin_reorder_buffer``
     - core, gated
     - joins shade and shadow verdict, drains in raster order
   * - Pixel port
     - ``puffin_pixel_port``
     - core
     - the 33 port registers

Tile store and bank mapping
---------------------------

Each tile slot holds 64 x 64 posts: 16-bit elevation in four 512 x 64 macros and 8-bit albedo in
four 512 x 32 macros, four posts per word. The word column is ``wc = x[5:2]``, the bank is
``{y[0], wc[0]}`` and the word address is ``{slot, y[5:1], wc[3:1]}``.

.. list-table::
   :header-rows: 1

   * - Bank
     - Rows
     - Word columns
     - Elevation macro
     - Albedo macro
   * - 0
     - even
     - even
     - E0 (RM_IHPSG13_1P_512x64_c2_bm_bist)
     - A0 (RM_IHPSG13_1P_512x32_c2_bm_bist)
   * - 1
     - even
     - odd
     - E1
     - A1
   * - 2
     - odd
     - even
     - E2
     - A2
   * - 3
     - odd
     - odd
     - E3
     - A3

A footprint (``x..x+1``, ``y..y+1``) needs one even-row and one odd-row bank of the same word
column parity, and all four banks when ``x[1:0] = 3``. Footprint cells run from 0 to 62, and a
position outside that range never forms an address, so no address wraps into the next word
column or the other slot. Neighbouring tiles therefore overlap by one post. Writes are whole
words, so the bit masks are tied high. BIST inputs are tied off and ``A_DLY`` is tied to 1.

The lanes read only the elevation banks. When bisection ends, the lane hands the hit (its four
heights, fractions, cell and range) to the shader, which reads only the albedo banks. The context
then continues with the shadow ray from the hit point, and its verdict joins the shaded word in
the reorder buffer.

Lane loop
---------

Each lane runs eight contexts in a barrel. One context enters each stage per cycle, so a context
returns to L0 exactly eight cycles after it left it, which is the latency bound of the
statement of work.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - L0
     - cell, range and above-tile checks, reuse check, footprint banks and addresses
   * - L1
     - arbitration and crossbar, address at the macro pins before the clock edge
   * - L2
     - SRAM access, ``A_DOUT`` captured by the bank output register beside the pins
   * - L3
     - return crossbar, post select by ``x[1:0]``, differences ``h10 - h00``, ``h01 - h00`` and
       the cross term ``(h11 - h01) - (h10 - h00)``
   * - L4
     - first interpolation level: ``r0`` and ``r1 - r0``, one 8-bit product each
   * - L5
     - second interpolation level: ``(r1 - r0)*fy`` in carry-save form, beside
       ``256*ceil((z - 4*r0)/4)``
   * - L6
     - hit compare (the sign of one sum) and context state (march, bisect, shadow, done)
   * - L7
     - next position: fixed step, bisection midpoint, shadow start or a new ray

A request that loses arbitration makes its turn a bubble, and the context repeats the evaluation
eight cycles later with priority over new requests. A context whose cell has not changed since its
last read reuses the heights that it carries and makes no request. Positions outside the tile or
above its highest post make no request either, because their verdict is known. Two requests for
the same bank word share one read.

Only the hit decision leaves L6, so the terrain height itself is never formed. The compare
``z <= 4*h`` holds exactly when ``256*ceil((z - 4*r0)/4) <= (r1 - r0)*fy``, which lets L5 leave
its product unresolved.

The SRAM read stage sets the clock. At the slow corner ``A_DOUT`` arrives 6.4 to 6.6 ns after
``A_CLK`` (the kit's Liberty at light load), 6.9 ns with the 5% derate. Of the 8.333 ns period,
0.25 ns of uncertainty and about 0.3 ns of setup leave under 0.9 ns for wire and skew. The bank
output registers therefore sit in a row along each macro's pin edge, and the clock plan below
clocks the SRAMs early against them.

Throughput and sizing
---------------------

A lane issues at most one evaluation per cycle. The target of one pixel per 48 cycles with two
lanes gives a pixel 96 lane slots, replays included, and the bound scales with the lane count. The performance model (``model.rst``) measures the
evaluations per pixel, the bank requests per evaluation and the replay rate on the reference
scene. ``MARCH_LANES`` is set in the package after the first synthesis, to the lane count whose
cell count is nearest 31,000 among those whose modelled ``cycles_per_pixel x MARCH_LANES`` is at
most 96. The sizing record (``runs/sizing.rst``) gives 47,112 cells with one lane, 63,182 with two
and 78,980 with three, all within the throughput bound, so ``MARCH_LANES`` is 1. The reference
scene then takes 40 cycles per pixel in the model and in the testbench.

The reorder buffer holds ``ROB_DEPTH`` entries, at least 16 per lane, indexed by pixel number. Ray
setup issues pixel ``n`` only while ``n`` is less than the oldest unsent pixel plus
``ROB_DEPTH``. The depth is chosen from the model so that a full buffer costs under 2% of the
cycles: 16 entries for one lane, whose longest pixel residency (544 cycles) needs about 14.

From the reorder buffer read to the east pins the pixel path has three registers: the read
register and a transport register in the reorder buffer, and the port register. This is the
3-cycle bound of the statement of work.

Frames and tile slots
---------------------

A frame starts only on a frame start packet, and only once the previous frame has drained. The
frame start copies every configuration group from shadow to active and, if the load slot holds a
complete tile, swaps the slots, all in one cycle. The parser takes nothing after a frame start
packet until its frame has started, so each frame uses exactly the groups and the tile sent
before its frame start packet, and a tile never changes under a running frame. A tile sent while
the load slot already holds a complete tile replaces it, which avoids the deadlock of holding a
tile ahead of the packet that would release it.

Tile writes go only to the load slot, so a write never meets a render read on one address. A
tile write takes a bank that no read wants in that cycle, and after waiting three cycles it wins
the bank in the fourth. At full ingress rate a 1,536-word tile therefore loads in 1,536 fabric
cycles (2,304 core cycles) while reads leave its banks free, and in at most four core cycles a
word (6,144) while reads want them in every cycle.

The tile writer holds two words in its queue and one more in a write stage, which is the register
that drives the write bus to the arbiter and the banks. A word leaves the queue for the stage in
the cycle that the stage is empty or its write is granted, so the stage still passes one word per
cycle and the load rate is unchanged. Without contention a word is written two core cycles after
the parser hands it to the tile writer, one more than before the stage was added (RTL freeze).
The slot becomes valid one cycle after its last word is written, and a frame start waits for
that, so the frame start rule is unchanged.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Function mode
     - Shift mode
     - Setup uncertainty
     - Hold uncertainty
   * - ``core_clk``
     - 8.333 ns (120 MHz)
     - 40 ns
     - 250 ps
     - 50 ps
   * - ``fabric_clk``
     - 12.5 ns (80 MHz)
     - 40 ns
     - 375 ps
     - 50 ps

The two clocks are asynchronous. The only crossings are the ingress FIFO (Gray pointers through
two-flop synchronizers, data words qualified by the synchronized write pointer) and the resets.

Either reset pin first closes the ingress port, and only then resets the logic behind it. Each
pin passes a two-flop synchronizer in the fabric domain, and ``in_ready``, a plain register, falls
on the next fabric edge, the third after the pin falls (the close edge). On the close edge two closed flags fall with it, one for
each reset, and every clear in the block comes from them:

- a fabric reset puts the fabric flops in reset on the close edge (its closed flag is the fabric
  domain's reset), and reaches the core through a two-flop synchronizer, which clears the FIFO's
  read side and aborts the packet being parsed three core edges after the close edge;
- a core reset reaches the core through a two-flop synchronizer, and the core is in reset from the
  second core edge after the close edge, ``pix_valid`` with it;
- either reset clears the FIFO's write pointer on the fabric edge after the close edge, and a core
  reset sets the drop bit there if a packet is open.

Every clear is therefore asserted and released on an edge of its own domain, and the words that
the port takes up to the close edge are taken by logic that is not yet in reset. The packet-open
bit, the FIFO's push and the host all read the same ``in_ready`` register, which changes only on a
fabric edge, so they agree on every transfer. Each closed flag crosses to the core one fabric edge
ahead of the write pointer's clear, so with the third stage of the pointer's synchronizer the core
side is held clear before it can see a cleared pointer, and no word is parsed in place of another.
``in_ready`` rises only after the core's ready flag, which either reset lowers, has come back
through a fabric synchronizer. The fabric side keeps a packet-open bit that only the fabric reset
clears, so after a core reset the rest of a cut packet is dropped up to its ``in_last``.

.. list-table::
   :header-rows: 1

   * - Step of a reset
     - ``fabric_clk`` periods, at most
     - ``core_clk`` periods, at most
   * - pin to the close edge (an edge that may miss the fall, two synchronizer stages, the close
       edge)
     - 4
     -
   * - close edge to the core's reset or the fabric reset's clear of the read side (an edge that
       may miss, two stages)
     -
     - 3
   * - the core's ready flag falls
     -
     - 1
   * - that fall reaches the input of ``in_ready`` (an edge that may miss, two stages), less the
       two periods that the release needs to pass the pin's synchronizer
     - 1
     -

Each reset must be held low for at least six ``fabric_clk`` periods plus four ``core_clk``
periods (108.3 ns in function mode), which covers the steps above with one fabric period to spare.
A shorter reset could leave the core out of reset, or let ``in_ready`` rise on a stale ready flag.
In test mode the synchronizers are bypassed and each domain's reset follows its pin.

What each reset clears and what survives it is listed in the interface note.

Scan is full mux-D scan in eight chains. Chain 0 holds the fabric domain and chains 1 to 7 the
core domain, so no chain crosses clocks, and no chain ends on a synchronizer's first stage. In
``test_mode`` the reset synchronizers are bypassed from the pins, every clock gate's test enable
follows ``scan_en``, and ``A_MEN`` is held low while ``scan_en`` is high. The modes are ``func``
(``scan_en`` = 0, ``test_mode`` = 0) and ``shift`` (both 1), each with its own SDC.

Clock gates (``sg13g2_slgcp_1`` in ``puffin_clock_gate``) sit one in each lane, in the shader, in
the reorder buffer and in the tile writer.

The core reset reaches its 2,100 loads through a planned buffer tree, built after global
placement like a clock tree but without balancing. Its source, the two stages of the core reset
synchronizer and the test-mode bypass mux that drives ``core_reset_n``, is fixed before global
placement on one row halfway from the ``core_rst_n`` pin to the pixel port registers, at
(1,370.5, 374.2) um. The core reset's clear lowers ``pix_valid``, a clocked path from the
synchronizer's last stage to the pixel pins that must meet each revision's pixel bus output
budget, so the source sits towards the port. The pin's own path in test mode runs through the mux
to the far end of the tree and is bounded by one core period. Left to the placer, the source
sits at the west edge beside the closed flags, 1.6 mm from the port (run25).

The 29 pixel port registers have a branch of their own, so that the clear takes no detour through
the shared levels: four ``sg13g2_buf_4`` leaves of at most eight registers within the registers'
box, fed by a straight chain of four ``sg13g2_buf_8`` over 839 um from beside the mux, at most
280 um apart, so that no repair buffer joins it. The mux drives the chain's first buffer and the
root of the shared tree. The other loads are split in halves along the longer side until each
group holds at most eight, a buffer sits at the centre of each group, and the buffers are grouped
the same way up to one ``sg13g2_buf_16`` beside the mux:

.. list-table::
   :header-rows: 1

   * - Level
     - Buffers
     - Cell
   * - root, beside the mux
     - 1
     - ``sg13g2_buf_16``
   * - 3
     - 5
     - ``sg13g2_buf_8``
   * - 2
     - 33
     - ``sg13g2_buf_8``
   * - 1, at most eight loads each
     - 259
     - ``sg13g2_buf_4``
   * - pixel port branch, beside the mux to the port
     - 4
     - ``sg13g2_buf_8``
   * - pixel port leaves
     - 4
     - ``sg13g2_buf_4``

The resizer then adds repeaters where a shared tree wire runs over 300 um. Left to the resizer
alone, the net became chains of up to twelve ``sg13g2_buf_1`` and ``sg13g2_buf_2``, and its
shift-mode recovery path from ``core_rst_n`` used all but 0.035 ns of the 8.333 ns bound (run11).
The fabric reset has 21 loads and keeps the resizer's buffers.

Clock plan
----------

Each clock has one tree. The core tree enters through the gap between E2 and E3 on the south
edge. The SRAM clock pins hang on a shallower branch than the bank output registers, so that the
SRAM read stage gains useful skew, paid for by the address path into the macros, which has
several nanoseconds of slack. The pixel port registers sit on leaves of their own, and so do
each bank's output registers. The fabric tree is small and serves the west ingress region only.
Leaf clusters have at most eight sinks, because the kit's Liberty limits every fanout to 8.

The tree builder balances on estimated wires, and it reads the long wires of the gated branches
and of the elevation banks' subtrees slower than routing makes them. In run5 those registers
arrived 0.1 to 0.3 ns before the free registers at the slow corner, and the registers' arrival
spread was 0.50 ns. Two clock buffers therefore sit ahead of the lane, shader and tile writer
gates and of each elevation bank's subtree, and one ahead of the reorder buffer's gate.

From release 1.2 the register banks have clock gates of their own (Power, below), and nearly
every core register sits behind a gate. The tree builder balances the gated branches against the
free ones coarsely, with chains of delay buffers on the shallower branches, so the registers'
arrivals spread wider than in release 1.1: 0.546 ns against 0.265 ns at the slow corner on the
final extraction, and 0.233 ns at the fast corner (run19, ``make check-clocks``). Sign-off times
every path with the spread, and the worst setup path lies inside the lane's own branch.

Floorplan
---------

The die is a rectangle 1.6 times as wide as it is tall. The core is sized for 53% utilization,
counting the macro area and the standard cells of the netlist that enters floorplanning, with its
scan flops:

.. code-block:: text

   macro area   = 4 x 784.48 x 191.34 + 4 x 416.64 x 191.34 = 919,290 um2
   core area    = (cell area + macro area) / 0.53
   core height  = sqrt(core area / 1.6),  core width = 1.6 x core height

At RTL freeze the netlist (run1, commit ``0c32bf5``) had 822,794 um2 of cells without synthesis
buffers, which gives the fixed outline:

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Core
     - 2,293.44 x 1,436.40 um (4,778 sites of 0.48 um, 380 rows of 3.78 um)
   * - Die
     - 2,358.72 x 1,474.20 um (3,477,225 um2), with 32.64 um margins west and east and 18.90 um
       margins north and south
   * - Starting utilization
     - 52.9% at RTL freeze, 53.1% with the tile writer's write stage (run5), 50.6% with the clock
       gates of release 1.2
   * - Aspect ratio of the die
     - 1.600
   * - Aspect ratio of the core
     - 1.597

The outline has been fixed since RTL freeze, and the locked limits hold the die and the core. A
later netlist therefore starts at whatever utilization its cells give in that outline. The clock
gates of release 1.2 replace the feedback multiplexers of about 5,000 flops, and the netlist starts
at 50.6%. ``scripts/check_floorplan.tcl`` and ``scripts/check_utilization.tcl`` hold the core to
the frozen one and report the start, and they fail only above the frozen 53%, where the netlist
would no longer fit the outline that was sized for it. The netlist is never padded to reach 53%.

The core is a whole number of sites and rows, so its own ratio cannot be exactly 1.6. The power
ring needs 16.5 um outside the core on every side, and the west and east margins are widened
beyond that until the die is exactly 1.6 times as wide as it is tall.

The arrangement below needs a core at least 2,066 um wide: two elevation macros (1,568.96 um),
20 um between them, a 60 um channel and the albedo column (416.64 um). At 53% and 1.6:1 this
holds for about 0.49 mm2 of cells or more. If a netlist comes in under that, the floorplan is
redesigned before placement and the utilization stays. The floorplan script derives the outline
from the netlist and stops below that width.

.. code-block:: text

    N  +--------------------------------------------------------------+
       | E0 R0, pins S           | E1 R0, pins S           |  | A0 R0  |
       |                                                   |   chN   |
    W  | ingress  config  ray     lanes, arbiter,   shader | A1 MX   | E
       | FIFO     parser  setup   crossbar          ROB    | A2 R0   |
       |                                                   |   chS   |
       | E2 MX, pins N           | E3 MX, pins N           |  | A3 MX  |
    S  +--------------------------------------------------------------+
           clocks, resets and scan enter through the E2/E3 gap

- The elevation macros form a north row (even rows) and a south row (odd rows), flush with the
  core edge, their pins facing the central band. Every footprint reads one north and one south
  bank, so the lanes sit on the vertical middle line.
- The albedo macros form an east column. A0 and A1 face channel chN, A2 and A3 face channel chS.
  The shader sits west of the A1/A2 pair and reads one bank in each channel.
- The ingress pins are centred on the west edge. The pixel pins are on the east edge at chN
  (revision A) and at chS (revision B). The reorder buffer and the pixel port registers sit at
  mid-height west of the A1/A2 pair, so both pin positions are within one cycle and revision B
  needs no new stage and no change to the clock tree.
- A routing channel of at least 60 um separates the elevation rows from the albedo column.
  Macros have keep-outs of 10 um, and soft blockages cover channel mouths where congestion shows.
- The tile write bus leaves the ingress in the west and is registered again before it reaches
  E1, E3 and the albedo column. The register is the tile writer's write stage, so the bus to the
  banks starts at a register and not at the queue's head select.
- Macros stay in R0 or MX, because their pins are on Metal2 along one long edge.

Power grid
----------

The grid uses Metal1 rails, horizontal Metal5 straps that also cross every SRAM's Metal4 supply
pins (``VDD!``, ``VDDARRAY!``, ``VSS!``), and vertical TopMetal1 straps, which are the block's
supply pins. ``VDDARRAY`` joins ``VDD``. TopMetal2 belongs to the chip and is not used. The
static drop limit is 3% on each rail, and since the block is flat all of it belongs to this
level. The drop is analysed with the feed points where the chip's straps cross the TopMetal1
pins.

Power
-----

Release 1.1 spent four fifths of its power in the clock tree and the flops, because the kit's scan
flop has no enable: a register with a load enable holds its value through a feedback multiplexer,
and its clock pin toggles in every cycle. Release 1.2 gates the register banks that hold their
value in most cycles. The RTL is unchanged, and synthesis makes the gates (Clock gating below).
The measurement of release 1.1, the enable duty of every bank on the workload and the estimate
that follows are generated by ``scripts/gating_estimate.py``:

.. include:: power_estimate.rst

Clock gating
~~~~~~~~~~~~

Synthesis runs Yosys's ``clockgate`` on the generic netlist, ahead of the scan flop mapping, and
gives every bank of four or more flops that shares a load enable an ``sg13g2_slgcp_1`` of its own,
in place of the bank's feedback multiplexers. The kit marks the cell dont_use, so ``clockgate``
is given it by name, and it then leaves ``SCE`` open. Synthesis joins every new gate's ``SCE`` to
``scan_en``, as the RTL's four gates are joined, so every flop shifts in the shift mode. Sign-off's
``equiv`` and ``rtl`` checks prove each gate as the enable that it replaces, because the RTL stays
as released. Each gate is named after its bank's first register (``u_config.camera_clock_gate``).

The smallest gated banks have four flops (``u_packet_parser.group``, ``u_shader.front_step``).
Below four, the gate's own clock pin and its place on a leaf cost about as much as the flops'
clock pins save, and every gate is one more branch for the tree to balance. Banks are left
ungated for three reasons, listed with their figures in the table above:

- The pixel port registers keep their own clock leaf, which fixes the pixel bus's clock-to-output
  for both revisions.
- The ray setup's step registers (``row_*`` and ``column_*``, 368 flops) feed a 7.6 ns adder path
  back into each other. Behind two gates their launch and capture clocks part after the root
  branch, and run15 missed setup there by 0.177 ns after routing, which the ECO's sizing could not
  recover. The row gate's own enable check had +0.036 ns.
- ``u_shader.product0`` and ``product1`` load whenever the shader's own gate is open (52.0%), and
  ``u_packet_parser.count`` loads in every cycle, so a gate would only add its own power.

The gating check
~~~~~~~~~~~~~~~~

A gate latches its enable while its clock is low and must see it settle before the rising edge
at its own clock pin. That edge comes earlier than the edge at the bank's flops by the gate's
delay and the subtree below it, so an enable has the period less that lead, the gate's setup time
and the uncertainty, where a flop's data input has the full period. The lead is measured on the
tree by ``make check-clocks`` (``scripts/clock_report.tcl``):

.. list-table::
   :header-rows: 1

   * - Item
     - Slow corner (ns)
   * - Insertion delay at the gates' clock pins
     - 0.632 to 2.969
   * - Lead from a gate's clock pin to its first flop
     - 0.487 to 1.372, mean 0.625
   * - Gate's setup time at ``GATE``
     - about 0.1
   * - Enable budget, 8.333 less 0.25 of uncertainty, the lead and the setup time
     - 6.6 to 7.5

The figures are run19's, on its final extraction, for the 102 gates on ``core_clk`` that drive
flops (the 8 of the ingress FIFO are on ``fabric_clk``). A flop's data input has about 7.7 ns by
the same count, so a gate costs an enable between 0.2 and 1.1 ns.

The enables come from the configuration's packet decode and from control registers a few gates
away, so the budget is wide everywhere but in the ray setup, which is left ungated. The flow's
final timing reports the gating checks of both modes and corners on their own lines, and
``make check-flow-timing`` fails on a negative one. In run19 the worst gating check has +0.678 ns
of setup at the slow corner and +0.282 ns of hold at the fast corner.

Tree and scan chains
~~~~~~~~~~~~~~~~~~~~

The tree builder makes one tree from the root to every gate and the free sinks, and one from each
gate to its flops, and balances the gated branches against the free ones with delay buffers on
the shallower side. Each gate sits near its bank, because the gate's output is an ordinary net to the
placer, which draws the gate and its flops together. With the gates, nearly every core register is behind a
gate: the free leaves are the bank output registers, the pixel port registers and about 400
others.

A scan chain that steps from a flop behind one gate to a flop on another branch is a hold path
between two leaves that share only the root's branch, the class of release 1.1's 29 scan inputs
under +0.06 ns. Stitching therefore keeps each bank of up to 128 flops together as one unit of
the chain, placed at the bank's centre, and a chain changes branch only between banks. Against
release 1.1's order, the links from a gated flop to a free one fell from 501 to 288 in run19
(``scripts/scan_gate_links.tcl``), and the links inside one bank rose from 3,464 to 5,921. Links
into the ray setup's free registers and across banks of over 128 flops remain.

Shared tie cells
~~~~~~~~~~~~~~~~

Every flop without a reset holds its clear pin (``RESET_B``) high. The resizer's tie repair gives
each pin a cell of its own, which was about 6,100 ``sg13g2_tiehi`` in release 1.1, 9.6% of the
placed instances. Placement now removes those cells and shares one cell among up to eight clear
pins, the kit's fanout limit. The pins are split in halves along the longer side until a group
holds at most eight pins lying within the sharing distance of its centre, and the group's cell is
placed at that centre.

The distance follows from the placement and the wire. Grouped by location alone, eight neighbouring
clear pins lie within 27.9 um of their centre for the median group and 69.6 um for the 90th
percentile (run14's placement, 5,767 pins), so a distance well under 70 um still fills most groups.
At 60 um the farthest pin has about 60 um of wire to its cell. A tie net is never timed and its
load is constant, so the wire costs only routing. Even on Metal2 alone, 60 um is 12 um2 of metal
against a ``RESET_B`` gate area of 0.33 um2, an antenna ratio of 37 against the kit's 200, and the
tie cell's output diffusion discharges the net once it is joined. The shared nets therefore stay
short in the sense the global route stage assumes. That stage leaves tied SRAM pins out of its
diode placement for the same reason, and the shared clear ties, which drive no SRAM pin, go through
the router's antenna repair like every other net. Distances against tie cells, on run14's
placement:

.. list-table::
   :header-rows: 1

   * - Sharing distance (um)
     - Tie cells
     - Clear pins per cell
   * - 40
     - 1,043
     - 5.53
   * - 50
     - 944
     - 6.11
   * - 60
     - 887
     - 6.50
   * - unbounded
     - 721
     - 8.00

The flow uses 60 um, the smallest distance that keeps clear margin over six pins per cell. On
run19's placement it gives 877 cells for the 5,767 clear pins, 6.58 pins per cell.

Port budgets
------------

Port delays count from the mean clock arrival at the port registers.

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Budget (revision A)
     - Budget (revision B)
     - Left for the block
   * - Ingress inputs
     - west, centred
     - input 5.0 ns on ``fabric_clk``
     - input 6.25 ns
     - 7.1 ns (A), 5.9 ns (B) to the first register
   * - ``in_ready``
     - west
     - output 5.0 ns
     - output 5.0 ns
     - 7.1 ns from the register
   * - Pixel bus
     - east, north half (A) or south half (B)
     - output 3.3 ns on ``core_clk``
     - output 4.1 ns
     - 4.8 ns (A), 4.0 ns (B) from the port register
   * - Scan ports
     - south
     - 40% of the period
     - 40% of the period
     -

About 800 um of output route costs about 1.4 ns, well inside revision B's 4.0 ns.

Design rules
------------

Both SDCs limit every transition to 1.25 ns. That is 15% of the core period, and it keeps every
delay lookup inside the fine part of the kit's tables, whose input transitions run 0.019, 0.097,
0.174, 0.329, 0.641 and 1.263 ns before a single step to 2.507 ns, the Liberty default limit.
Under the default, a weak gate on a long wire could take 3.5 ns, nearly half the period, and
the delay in that last step is an extrapolation across a 1.24 ns gap. The SRAM inputs keep their
own, tighter Liberty limit (0.595 ns at the slow corner). Placement and tree repair keep a margin
below the limit for the growth from estimated to routed wires, and long nets are estimated with
the RC of Metal4 and Metal5, on which two thirds of their length was routed (run3).

Antennas are repaired with ``sg13g2_antennanp`` diodes, in global routing and in up to three
rounds on the routed wires. A diode protects a gate only where the router joins it to the gate's
own piece of metal below the layer that reaches a driver, so a gate that the rounds leave over the
limit gets an ``sg13g2_buf_8`` beside it instead, whose input (0.73 um2 of gate against 0.18 um2
for the smallest inputs) takes the long wire, and the net is routed again. The route stage and
every ECO round do this (``flow/antenna.tcl``); in run27 it took one buffer, on a bank output
register's net whose Metal2 ratio at an ``sg13g2_nand2b_1`` input stayed at 310 against 200.

Cell libraries
--------------

The flow times the block with the kit's standard-cell Liberty, revision 0.1.4
(``$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib``), at the slow (1.08 V, 125 C) and fast
(1.32 V, -40 C) corners. Release 1.0 was signed off on the flow platform's copy of that Liberty,
which is revision 0.1.3 (``$FLOW_HOME/platforms/ihp-sg13g2/lib``). Release 1.1 signs off on
0.1.4, so the flow and sign-off read the same standard cells.

The SRAM models are the same in both, although sign-off reads them from other places:

.. list-table::
   :header-rows: 1

   * - Macro
     - Flow
     - Sign-off
   * - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - the kit's view (``libs.ref/sg13g2_sram/lib``), fast corner at 1.32 V, -55 C
     - a copy of the flow platform's view that sign-off writes at run time
   * - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - the kit's view, fast corner at 1.32 V, -55 C
     - the kit's view

The platform's 512x64 view differs from the kit's in one line at each corner: the
``max_capacitance`` of ``A_DOUT`` is written as the string ``"6.4e-14"``, where the kit has
``0.064`` (pF). Sign-off's copy carries ``0.064`` and is otherwise the kit's file byte for byte
at the slow, typical and fast corners, so both read the same model. The platform has no 512x32
view.

``make liberty-compare`` (``scripts/liberty_compare.py``) reads 0.1.3 against 0.1.4 at the slow,
typical and fast corners. What changed:

.. list-table::
   :header-rows: 1

   * - Item
     - 0.1.3 to 0.1.4
   * - Cells
     - 84 at each corner, none added or removed
   * - Units, default limits, operating conditions, table templates
     - unchanged
   * - Pin limits (``max_transition``, ``max_capacitance``, ``max_fanout``)
     - unchanged
   * - Delay and transition tables
     - changed in ``a21oi_1``, ``a21oi_2``, ``a22oi_1``, ``nand4_1``, ``nor4_2`` and ``o21ai_1``:
       delay by at most 4.2 ps at slow and 1.5 ps at fast, transition by at most 15 ps at the
       largest slew and load
   * - Flop tables
     - changed in ``dfrbpq_1``, ``dfrbpq_2``, ``sdfrbp_1`` and ``sdfrbp_2``, none of which the
       design uses: clock-to-Q by at most 2.5 ps, setup, hold, recovery and removal by at most
       3 ps
   * - Pin capacitance ranges
     - 394 of 412 ``rise_capacitance_range`` and ``fall_capacitance_range`` entries become true
       ranges, where 0.1.3 gave the pin capacitance twice
   * - Pin capacitance
     - 58 to 69 values per corner, by at most 0.31 fF
   * - Power
     - 17% to 20% of the internal power tables, leakage by under 0.02%
   * - Other
     - footprint names, flop functions rewritten (``RESET_B'`` as ``!RESET_B``), ``sdf_edges`` and
       ``sdf_cond`` text, without effect on timing

The cells that set the block's critical timing keep every table:

.. list-table::
   :header-rows: 1

   * - Cell
     - Use
     - Tables
     - Capacitance range, slow
     - Capacitance range, fast
   * - ``sdfrbpq_1``, ``sdfrbpq_2``
     - every flop
     - clock-to-Q, setup and hold at ``D``, ``SCD`` and ``SCE``, recovery and removal at
       ``RESET_B`` unchanged
     - ``CLK`` -7.8/+6.5%, ``D`` -11.6/+8.5%, ``SCD`` -11.0/+8.1%, ``SCE`` -7.6/+10.9%,
       ``RESET_B`` -5.4/+3.6%
     - ``CLK`` -9.5/+8.5%, ``D`` -13.4/+10.0%, ``SCD`` -12.8/+9.7%, ``SCE`` -15.4/+12.9%,
       ``RESET_B`` -7.2/+5.5%
   * - ``buf_4``, ``buf_8``, ``buf_16``
     - clock tree, long wires
     - unchanged
     - ``A`` -6.1 to -7.9/+6.2 to +7.2%
     - ``A`` -9.2 to -9.9/+8.4 to +12.0%
   * - ``buf_1``, ``buf_2``
     - fanout and reset trees
     - unchanged
     - ``A`` -8.8/+7.3%
     - ``A`` -10.5/+9.5%
   * - ``dlygate4sd3_1``
     - hold repair
     - unchanged
     - ``A`` -4.6/+5.1%
     - ``A`` -8.1/+9.2%
   * - ``slgcp_1``
     - clock gates
     - unchanged
     - ``CLK`` -10.1/+11.4%, ``GATE`` -13.2/+64.6%
     - ``CLK`` -15.1/+14.8%, ``GATE`` -8.3/+55.2%

The ranges are given against each pin's rise or fall capacitance, which 0.1.4 keeps for these
cells, and where a row names several cells it gives the widest ends among them. The timer
takes the low end of a range on early paths and the high end on late ones. With 0.1.4 every late
path therefore drives about 7% more pin load and every early path about 9% less at the slow
corner, a little more at the fast corner, and the launch
and capture clocks of one check no longer see the same loads in the clock tree. On run11's
revision A database this costs 0.212 ns of setup in ``func`` at the slow corner, 0.039 ns of
hold at the fast corner and 0.060 ns of recovery in ``shift`` at the slow corner, against the
same parasitics on 0.1.3 (``runs/release-1.1-before.rst``). The flow has timed with 0.1.4 from
the start, so its own figures already carry this.

Timing margins
--------------

Placement and global routing repair on estimated wires, with 0.05 ns of setup and 0.08 ns of hold
margin. The clock tree stage repairs setup with a margin of 1.0 ns and keeps it through its own
hold repair: the estimate reads Metal4 and Metal5 RC on every wire, and on the ray setup's
accumulator carry, a chain of ``sg13g2_nand3`` that the kit has in one drive only, extraction
found up to twice the estimated load and routed slack 0.907 ns below the tree stage's (run26). The ECO stage and the final report time the routed database
on extracted parasitics as sign-off does: the kit's nominal rules, with each corner's
capacitance scaled by 1.12 (slow) or 0.88 (fast), both modes, both corners. On run11's database
the flow's slack on that extraction equalled sign-off's on every worst endpoint but the shift-mode
recovery path, which sign-off reads 0.015 ns worse, because its session takes the reset budget
from another mean clock arrival (``runs/release-1.1-before.rst``). The ECO's margins follow:

.. list-table::
   :header-rows: 1

   * - Check
     - Flow to sign-off
     - ECO margin
     - Reason
   * - Setup and recovery
     - 0 to -0.015 ns
     - 0.02 ns
     - the recovery path's 0.015 ns and the 5 ps that rerouting may cost a neighbouring net
   * - Hold and removal
     - 0
     - 0.025 ns
     - no difference to cover, so the margin holds sign-off's hold at release 1.0's +0.023 ns

Before the ECO stage repaired hold, the gap between global routing's estimate and sign-off was
0.096 ns at the fast corner (run11, +0.080 ns after repair against -0.016 ns), more than the
0.08 ns margin of the earlier stages. Hold closes on the routed database.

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

Verification
------------

The reference model (``model/puffin_model.py``) computes every pixel word from the packets, bit
for bit, and the testbench compares the RTL against it. The performance model
(``model/perf_model.py``) gives the step statistics and the throughput of the lane counts. The
testbench, the runs and the reset tests are described in ``tb/README.rst``. The review findings
and the runs that cover them are in ``design_review.rst``.
