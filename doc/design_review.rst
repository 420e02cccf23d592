Design review
=============

The plan was reviewed against the statement of work before design work started, by working
concrete cases through it. A second review of the plan added DR-12 to DR-14, and the review of
the routed run3 added DR-15 to DR-19, and the reviews of the work since release 1.0 added RV-1
to RV-8 (the last section). Each finding below
has its failing case, the fix now in the plan and the interface note, and the test or run that
covers it. Bench runs are named by their plusargs (``tb/puffin_ptr_tb.sv``).

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - The tile writer swapped slots as soon as a tile was complete. A 1,536-word tile loads in
       2,304 to 6,144 core cycles, so the swap fell inside a 1,024-pixel frame, and a third tile
       then loaded into the slot being read.
     - serious
     - Slots swap only at frame start, in the cycle of the configuration copy, after the previous
       frame has drained. A tile that follows a frame start packet waits until that frame starts.
     - bench run ``test=tiles``: tile load during a frame and a third tile back-to-back, every
       pixel of the running frame against the model for the old tile
   * - DR-2
     - A core reset at word 700 of a tile packet cleared the FIFO, and the host's word 701 was
       then parsed as a header.
     - serious
     - A fabric-side packet-open bit, which a core reset does not clear, drops words up to and
       including the next ``in_last``.
     - bench run ``test=reset_mid``: core reset at word 700 of a tile, the rest of the cut packet
       sent, the next packets parsed correctly; bench run ``test=sweep_core``: core resets after each
       of the last 14 words of a packet whose rest would parse as complete groups
   * - DR-3
     - A cut camera packet left new position and old attitude in the shadow set, and the next
       frame used the mix.
     - serious
     - A group is collected in a staging buffer and committed only from a packet that ended on
       ``in_last`` at its stated length.
     - bench run ``test=packets``: truncated and over-long configuration packets, the next frame
       uses the previous complete group
   * - DR-4
     - Each reset was released only through its own domain's synchronizer, so its release reached
       the other domain's flops (``in_ready`` among them) at a random phase.
     - serious
     - Four synchronizers: each reset pin passes one in the fabric domain, and the two closed
       flags registered from them reach the core through one each. Every clear comes from them, so
       both its assertion and its release land on an edge of its own domain. ``in_ready`` rises
       only after the core side's ready flag is seen in the fabric domain.
     - signoff ``crossings`` (passed in run1 and in run25, ``runs/release-1.2.2.rst``); bench runs
       ``test=reset_mid`` and ``test=reset_min`` with a transfer offered in the first cycle after
       each release and a check that ``in_ready`` waits for the core side's release and rises on
       the edge that the interface note gives (DR-18)
   * - DR-5
     - A ray at x = 63 requested word column 16, which wrapped to column 0, and at y = 63 the row
       carried into the slot bit.
     - moderate
     - Cells run from 0 to 62. A position outside that range never forms an address. Tiles
       overlap by one post.
     - bench run ``test=edges``: rays leaving each of the four tile edges, flags and range against
       the model
   * - DR-6
     - Conflicts were understated. With a quarter of footprints needing four banks, two lanes
       retire 1.28 steps per cycle and 96 slots buy 61 steps, while a lit pixel hit at step 30
       costs about 68.
     - serious
     - Footprint reuse, shared words and the above-tile skip are part of the lane, and the shadow
       ray ends lit above the tile's highest post.
     - performance model report (``runs/perf_model.rst``); ``FIGURE cycles_per_pixel`` of bench
       run ``test=workload`` against the locked goal
   * - DR-7
     - Three lanes cannot be served in proportion by four banks, yet the lane count was to be set
       by cell count alone.
     - serious
     - The lane count is chosen nearest 31,000 cells among the counts whose modelled
       ``cycles_per_pixel x MARCH_LANES`` is at most 96.
     - sizing record ``runs/sizing.rst``
   * - DR-8
     - After the hit, the shadow ray overwrote the context's footprint, so the shader received the
       shadow ray's last cell.
     - serious
     - The hit is handed to the shader when bisection ends. The shadow verdict joins the pixel in
       the reorder buffer, and the entry drains only when both have arrived.
     - bench runs ``test=workload`` and ``test=shading``: lit and shadowed pixels bit for bit
   * - DR-9
     - A fixed 32-entry reorder buffer filled when the oldest pixel was the slowest, idling 15
       contexts for about 850 cycles, and did not grow with the lane count.
     - moderate
     - At least 16 x ``MARCH_LANES`` entries, sized from the model so that a full buffer costs
       under 2% of the cycles.
     - performance model report (``runs/perf_model.rst``)
   * - DR-10
     - The floorplan needs a core at least 2,066 um wide, which at 53% and 1.6:1 holds only for
       about 0.49 mm2 of cells or more.
     - moderate
     - The plan states the floor, and the floorplan script stops below it. The utilization stays.
     - floorplan records ``runs/place-8.rst`` and the plan's fixed outline: 822,794 um2 of cells
       give a core of 2,293.44 um, above the floor
   * - DR-11
     - Revision B moved the 33 pixel port registers 710 um while their clock leaves stayed
       frozen, breaking the 150 ps clock-pin slew.
     - moderate
     - The port registers sit at mid-height west of the A1/A2 pair, on leaves of their own, in
       reach of both pin positions. Revision B moves pins and rebuffers output nets.
     - ``scripts/check_floorplan.tcl`` holds the port registers beside the A1/A2 pair (place-8);
       revision B's sign-off (``clocks``, ``electrical``, ``frozen``), its changed-instance count and
       the clock leaf of the port registers at both corners (``runs/revb.rst``)
   * - DR-12
     - No port or packet started a frame. Read as free-running, a frame could start between a new
       camera group and its sun group and tile, rendering a mixed set. Read as "a configuration
       packet starts the frame", a second tile held behind a waiting tile blocked that packet and
       ``in_ready`` stayed low for ever.
     - serious
     - A frame start packet commits the groups and the tile sent before it as one set. Later
       packets wait until that frame starts, and a tile sent before any frame start packet
       replaces a waiting one.
     - bench run ``test=packets``: a second tile replacing the first, a full new set committed by
       one frame start, a frame start packet waiting for a drain without deadlock; bench run
       ``test=tiles``: a tile held behind a waiting frame start
   * - DR-13
     - A core reset falling just before a fabric edge dropped ``in_ready`` asynchronously while
       the host, 5 ns away, still saw it high, and the packet-open bit sampled a changing value.
       A fabric reset moved the core-side read pointer between core edges.
     - serious
     - Either reset first closes the port. ``in_ready``, a plain register that the packet-open
       bit, the FIFO's push and the host all read, falls on the third fabric edge after the pin
       falls, and the logic behind the port enters reset only after that edge, each clear on an
       edge of its own domain. The write pointer and the drop bit clear one fabric edge after the
       closed flag that the core side's clear is synchronized from, so the core side is held
       clear before a cleared pointer reaches it. The minimum reset length covers the sequence.
     - bench run ``test=sweep_core``: a host that samples ``in_ready`` 5.0 ns before its edge, with
       ``core_rst_n`` falling 0.5 to 4.5 ns before the edge of a packet's last word and of a
       packet's header, each followed by a frame against the model; every run: ``in_ready``
       changes only on a fabric edge and equals its sample 5.0 ns earlier, and no word is taken
       after the close edge; bench run ``test=reset_min``: resets of exactly the minimum length,
       alone and together, from random register values; bench runs ``test=sweep_fabric`` and
       ``test=sweep_core``: resets asserted at successive points around a transfer; bench run
       ``test=reset_stream``: a full-rate stream with either reset and both asserted at random
       phases and a frame against the model after each round (also with ``+test_mode``);
       ``make fifo-race``: fabric, core and both resets at 16 phases, the core side must read the
       words in order, none replaced; ``make check-reset-outputs`` and ``make check-revb-reset-outputs``
       for the fall of ``pix_valid`` after the core's reset edge in each revision; signoff
       ``crossings``
   * - DR-14
     - The range check covered only the next position. A primary ray starting outside the tile
       (camera beside it at x = 70.2, looking west) addressed posts on the far side, giving a false
       hit or an early "left the tile".
     - serious
     - Every evaluated position is range-checked, start points included. A ray outside the tile
       steps without requests while it can still enter, and ends as ``left`` only once it cannot.
     - bench run ``test=edges``: camera beside the tile looking into it
   * - DR-15
     - The plan registers the tile write bus again before it reaches E1, E3 and the albedo
       column, but the RTL drove the bus from the queue's head select. In run3 that path missed
       setup by 0.328 ns at the slow corner (``u_tile_writer.head`` to
       ``u_albedo_bank2.u_sram/A_ADDR[8]``).
     - serious
     - The tile writer has a write stage, the register that drives the bus. The load rate and the
       frame start rule are unchanged, and a word is written one cycle later.
     - run5 and run6: every path from the tile writer and the ingress to a macro pin at placement
       and after routing (``runs/run5.rst``, ``runs/run6.rst``); sign-off's setup slack in run6,
       run9, run11 and run13 (``runs/run9.rst``, ``runs/run11.rst``, ``runs/run13.rst``); all
       bench runs, ``test=tiles`` and ``test=packets`` among them
   * - DR-16
     - The slew limit was the Liberty default, 2.507 ns at the slow corner. A single
       ``o21ai_1`` drove a 440 um run at 3.47 ns, and weak drivers took 2.6 ns of the failing
       path.
     - serious
     - Both SDCs limit transitions to 1.25 ns (the plan's design rules). Placement and tree
       repair estimate long nets with Metal4 and Metal5 RC, and placement buffers wires over
       300 um.
     - run5, run6, run9, run11 and run13: signoff ``electrical``, and the number of nets that the
       ECO stage buffered (``runs/run9.rst``, ``runs/run11.rst``, ``runs/run13.rst``)
   * - DR-17
     - Clock skew at the registers rose from 0.287 ns (run1) to 0.436 ns (run3b). It came from
       register groups against each other, not from the lifted SRAM subtree, whose pins the figure
       leaves out. The output registers of the far albedo bank were one level deeper and 0.3 ns
       after the mean. With those fixed, run5 showed the gated branches and the elevation banks'
       subtrees 0.1 to 0.3 ns early after routing (skew 0.472 ns).
     - moderate
     - Each bank's output registers get a clock subtree of their own, and clock buffers sit ahead
       of the early branches. The SRAM lift stays, since it is intended useful skew.
     - run5, run6, run9, run11 and run13: signoff ``clocks`` and ``clock_skew_ns``,
       ``make check-clocks``
   * - DR-18
     - ``in_ready`` had no latest time to rise after a reset, so a test-mode bypass stuck off
       only delayed it and no test could fail.
     - moderate
     - ``doc/interface.rst`` gives the rise as a fixed ``fabric_clk`` edge counted from both
       releases, and the bench checks it at every release.
     - every bench run; signoff ``mutants`` (the bypass mutant is killed by ``test=edges``)
   * - DR-19
     - The kit's extra DRC rules were left out of every run after run1, on an older layout.
     - moderate
     - They run once on the final GDS by ``make drc-extra``, sign-off's drc check with the extra
       rules, outside ``make signoff``.
     - run6's, run9's, run11's and run13's GDS of revision A (``runs/run6.rst``,
       ``runs/run9.rst``, ``runs/run11.rst``, ``runs/release-1.1.rst``), and run6's, run11's and
       run13's of revision B (``make drc-extra-revb``, ``runs/run7.rst``, ``runs/run11.rst``,
       ``runs/release-1.1.rst``)

Work since release 1.0
----------------------

The change orders for release 1.1 (sign-off on one Liberty revision) and release 1.2 (register
clock gating and shared tie cells) were reviewed against the statement of work and the released
project before work on them started. Their findings carry the ids RV-1 to RV-8.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RV-1
     - Dropping revision B's refused port entries would reach SIGNOFF PASS with a revision B SDC
       that kept revision A's budgets, because the locked ingress and pixel entries bind those
       ports first. A sign-off run with revision B's entries ahead of revision A's SDCs gave no
       failure and named no unbound entry.
     - serious
     - Revision B's ``sdc`` stays open on its ``tool:`` row, and revision B's own checks hold the
       exact budgets.
     - signoff ``sdc`` of revision B, open, in run13 and run20; ``eco/revb_timing.tcl`` and
       ``make check-revb-sdc`` in the same runs (``runs/run13.rst``, ``runs/release-1.2.rst``)
   * - RV-2
     - The hand-off models were expected to fail where sign-off passed, but the two hold misses
       were register-to-register paths, which boundary models do not contain. No comparison of
       the models' boundary arcs with sign-off's port timing existed.
     - serious
     - Flat timing with the netlist and SPEF is named as the place where internal misses show,
       and the models' boundary arcs are compared with sign-off's port timing corner by corner.
     - ``make views-boundary`` on run13's and run20's views of both revisions
       (``runs/release-1.1.rst``, ``runs/release-1.2.rst``)
   * - RV-3
     - The 44 unrelated rerouted nets and the moved clock leaf came from the ECO on run6's
       database, not release 1.0's. No check compared clock wiring, and the router moves FIXED
       wires.
     - moderate
     - Release 1.0's wiring was measured first, the reroute holds every other net as special
       wiring, and a project check compares clock wiring between the revisions.
     - ``runs/revb_wiring_release-1.0.txt``; ``make check-revb-clock-wires`` in run13 and run20
   * - RV-4
     - One tie cell per eight clear pins needs every tie cell at exactly eight pins, which
       partial groups make impossible, and a fanout derived from load and wire would break the
       kit's fanout limit of 8, which sign-off's ``electrical`` check holds.
     - serious
     - The fanout is at most eight, from the limit. Only the sharing distance is derived (the
       plan's tie cells), and the target is one tie cell per six clear pins.
     - place log of run19 and run20 (tie cells against clear pins); signoff ``electrical`` in
       run20
   * - RV-5
     - With the outline fixed, removing about 2,000 enable multiplexers starts the netlist near
       52%, and the floorplan and utilization checks, which held the start at 53%, would fail.
     - serious
     - Both checks hold the outline fixed at RTL freeze and report the new start, failing only
       above the frozen 53%. The netlist is not padded and the outline does not change.
     - ``make check-floorplan`` and ``make check-utilization`` in run20, each seen to fail on
       a floorplan with 4,000 extra cells (``runs/run19.rst``)
   * - RV-6
     - ``clockgate`` finds no gate through ``-liberty`` because the kit marks ``sg13g2_slgcp_1``
       dont_use, and with the cell named it ties ``SCE`` low or leaves it open. The flow joins
       only flip-flops' ``SCE`` to ``scan_en``, and sign-off holds ``scan_en`` at 0, so chains
       through gated banks would not shift and no sign-off check would show it.
     - serious
     - Synthesis names the cell and joins every new gate's ``SCE`` to ``scan_en``.
     - ``make check-scan-placed`` on the first placed database with the gates and
       ``make check-scan`` on the final one, in run19 and run20
   * - RV-7
     - Gates written into the RTL would make sign-off's ``rtl`` check compare against the gated
       RTL, and nothing would prove that the gates keep release 1.1's behaviour.
     - serious
     - The gates are made in synthesis and the RTL stays as released, so ``equiv`` and ``rtl``
       prove every gate as an enable.
     - signoff ``equiv``, ``rtl``, ``gatesim``, ``bench``, ``coverage`` and ``mutants`` in run20;
       ``git diff 0e76e4d e79581b -- rtl tb tests`` is empty (release 1.2)
   * - RV-8
     - Judging the gating at placement and global route, hold included, misses the gate's
       earlier clock, the gating check's budget and the gated-to-free skew, which exist only with
       propagated clocks, and the global route's hold estimate was 0.096 ns off sign-off in run11.
     - serious
     - Setup is judged at placement, gating checks and skew after the clock tree, and hold from
       the ECO stage's timing on the routed database.
     - ``runs/run19.rst`` (placement, tree and ECO figures); ``make check-clocks`` and
       ``make check-flow-timing`` (clock gating lines) in run20
