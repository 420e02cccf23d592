Puffin-PTR integration notes
============================

Puffin-PTR is a flat hard block, ``puffin_ptr``, in IHP SG13G2. It takes configuration and terrain
tiles on a 64-bit ingress stream clocked by ``fabric_clk`` and returns one 32-bit pixel word per
pixel on ``core_clk``. Its signals are routed on Metal2 to Metal5, its supply grid ends on
TopMetal1, and TopMetal2 is left to the chip. We deliver two revisions of the same RTL:

- revision A, with the pixel bus on the north half of the east edge;
- revision B, the floorplan change order, with the pixel bus on the south half of the east edge
  and the change order's port budgets.

Revision A's figures come from run28, the release 1.2.3 run, and revision B's from its ECO in the
same run, made by ``make flow-gds`` and one ``make signoff`` on a clean checkout. Pin positions are read from the LEF by
``scripts/check_lef.tcl``; the LEF of each revision is the same as in run6, run9 and the ECO run
on run6's database (revb).

Outline and pins
----------------

The block is a rectangle of 2,358.720 x 1,474.200 um (1.6:1) with its origin at the lower left
corner. Revision B keeps the outline. Every signal pin is one rectangle 0.2 um wide and 0.8 um
deep at the die edge, on Metal2 along the south edge and on Metal3 along the west and east edges.
Positions are pin centres, measured along the edge from the die's south-west corner.

.. list-table:: Pins (run28; the same in run6, run9, run11, run13, run20, run22, run25 and revb)
   :header-rows: 1

   * - Port
     - Pins
     - Layer
     - Edge
     - Revision A (um)
     - Revision B (um)
   * - ``core_clk``
     - 1
     - Metal2
     - south
     - 888.960
     - 888.960
   * - ``fabric_clk``
     - 1
     - Metal2
     - south
     - 883.200
     - 883.200
   * - ``core_rst_n``
     - 1
     - Metal2
     - south
     - 887.040
     - 887.040
   * - ``fabric_rst_n``
     - 1
     - Metal2
     - south
     - 885.120
     - 885.120
   * - ``in_valid``
     - 1
     - Metal3
     - west
     - 789.180
     - 789.180
   * - ``in_ready``
     - 1
     - Metal3
     - west
     - 792.540
     - 792.540
   * - ``in_data``
     - 64
     - Metal3
     - west
     - 681.660 to 787.500
     - 681.660 to 787.500
   * - ``in_last``
     - 1
     - Metal3
     - west
     - 790.860
     - 790.860
   * - ``pix_valid``
     - 1
     - Metal3
     - east
     - 1,128.120
     - 399.840
   * - ``pix_data``
     - 32
     - Metal3
     - east
     - 1,074.360 to 1,126.440
     - 346.080 to 398.160
   * - ``scan_en``
     - 1
     - Metal2
     - south
     - 879.360
     - 879.360
   * - ``test_mode``
     - 1
     - Metal2
     - south
     - 881.280
     - 881.280
   * - ``scan_in``
     - 8
     - Metal2
     - south
     - 864.000 to 877.440
     - 864.000 to 877.440
   * - ``scan_out``
     - 8
     - Metal2
     - south
     - 890.880 to 904.320
     - 890.880 to 904.320

Bus bits are spaced evenly, with bit 0 at the low end of each range. The views list the ports
in the order of the port table of the interface specification (Puffin-PTR interface, Ports), each
bus from its highest bit down, with the supply pins last.

Supply pins
-----------

``VDD`` and ``VSS`` are the block's vertical TopMetal1 straps, given in the LEF as the pins'
shapes:

.. list-table::
   :header-rows: 1

   * - Pin
     - Straps
     - Width (um)
     - Centre of the first (um)
     - Pitch (um)
     - Extent in y (um)
   * - ``VDD``
     - 30
     - 2.2
     - 84.04
     - 75.6
     - 2.4 to 1,471.8
   * - ``VSS``
     - 31
     - 2.2
     - 46.24
     - 75.6
     - 2.4 to 1,471.8
   * - ``VDD`` ring
     - 2
     - 5.0
     - 18.64 and 2,340.08
     -
     - 2.4 to 1,471.8
   * - ``VSS`` ring
     - 2
     - 5.0
     - 25.64 and 2,333.08
     -
     - 9.4 to 1,464.8

The SRAMs' ``VDDARRAY!`` pins are joined to ``VDD`` inside the block.

The chip feeds the block from horizontal TopMetal2 straps that drop through TopVia2 wherever they
cross a TopMetal1 strap of the same net. The block's static IR drop was analysed with the supply
entering at exactly those crossings, for chip straps 2.2 um wide at a pitch of 75.6 um, with
``VDD`` straps centred 13.6 um and ``VSS`` straps 51.4 um above the die's south edge. The feed
points are in ``signoff/puffin_ptr_power.toml``, written from the power grid by
``scripts/power_sources.tcl``. A chip grid with a larger pitch or other crossings must be
analysed again. Where a chip strap is wider than 5 um, its TopMetal2 neighbours must keep the
kit's 5 um spacing (TM2.bR) along runs over 50 um.

The block takes 65.37 mW on the workload's second frame at the typical corner (run28's sign-off,
release 1.1: 92.29 mW): 24.79 mW in the clock tree, 22.36 mW in the flops, 5.29 mW in logic and
12.93 mW in the SRAMs. The frame brings no packet, so the configuration and ingress registers stay
gated throughout, and a frame with configuration traffic costs more.

The specification allows 3% static drop per rail. The block measured 0.113% (1.353 mV) in
run28. Revision B keeps every supply shape, and its own figure is in its run record. The chip's
own drop up to the crossings adds to the block's, so the two levels share the 3%.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Function mode
     - Shift mode
     - Setup uncertainty
     - Hold uncertainty
   * - ``core_clk``
     - 8.333 ns (120 MHz)
     - 40 ns (25 MHz)
     - 250 ps
     - 50 ps
   * - ``fabric_clk``
     - 12.5 ns (80 MHz)
     - 40 ns (25 MHz)
     - 375 ps
     - 50 ps

The two clocks are asynchronous to each other. They may run at any ratio, each at or below its
function-mode frequency, and either may stop outside a reset. Every crossing is inside the block
(the ingress FIFO and the reset synchronizers), so the chip needs no timing relation between them.
Each clock has its own tree, entered at its pin on the south edge. The timing models give the
insertion delay of the rising edge from the pin to the block's clock sinks, early and late, with the
5% derates (models written from run28's databases; release 1.2's clock gates add about 0.5 ns at the
slow corner):

.. list-table:: Clock insertion delay, rising edge (ns)
   :header-rows: 1

   * - Clock
     - Revision A, slow
     - Revision A, fast
     - Revision B, slow
     - Revision B, fast
   * - ``core_clk``
     - 2.096 to 3.040
     - 0.939 to 1.382
     - 2.096 to 3.040
     - 0.939 to 1.382
   * - ``fabric_clk``
     - 0.875 to 1.180
     - 0.415 to 0.552
     - 0.875 to 1.180
     - 0.415 to 0.552

Clock gates sit inside the block on both clocks. Besides the four unit gates of the RTL (lane,
shader, reorder buffer, tile writer), release 1.2 has 106 register bank gates that synthesis
makes from the RTL's load enables, 98 on ``core_clk`` and 8 on ``fabric_clk``, all
``sg13g2_slgcp_1`` with ``SCE`` on ``scan_en``. They add a gate and its subtree to most clock
paths, so the registers' insertion delay on the final extraction is 2.873 to 3.272 ns at the
slow corner and 1.294 to 1.497 ns at the fast corner for ``core_clk`` (release 1.1: 2.542 to
2.807 ns at the slow corner), and 1.286 to 1.452 ns at the slow corner for ``fabric_clk``
(run28, ``make check-clocks``). The chip sees the gates only through the models' insertion and
port arcs. In shift mode ``scan_en`` opens every gate.

Resets
------

``core_rst_n`` and ``fabric_rst_n`` are active low and may be asserted at any time, without
regard to either clock. Each passes synchronizers inside the block, for its assertion and its
release, so the chip may assert and release them in any order and at any phase.

- Each reset must be held low for at least six ``fabric_clk`` periods plus four ``core_clk``
  periods with both clocks running, which is 108.3 ns in function mode and 400 ns in shift mode.
- In function mode a reset first closes the port: ``in_ready`` falls on the third
  ``fabric_clk`` edge after the pin falls, and it changes only on a ``fabric_clk`` edge, so a host
  within the 5.0 ns output budget sees every transfer that the block takes. Words offered on that
  edge and the two before it may be taken. The logic behind the port enters reset only after it,
  the core on the second ``core_clk`` edge after that fabric edge, and ``pix_valid`` falls then.
  The fall meets each revision's pixel bus output budget at both corners, 3.3 ns in revision A
  and 4.1 ns in revision B (``make check-reset-outputs``, ``make check-revb-reset-outputs``), so
  the chip's flop sees ``pix_valid`` low on the next ``core_clk`` edge. ``pix_data`` is cleared by
  the same reset, but its fall is not bounded, so the chip must ignore it while ``pix_valid`` is
  low.
- After both releases ``in_ready`` rises more than 66.7 ns and at most 116.7 ns after the later
  release in function mode.
- A transfer may be offered in the first cycle after release, and it is taken once ``in_ready``
  rises.
- With ``test_mode`` high the synchronizers are bypassed, each reset follows its pin, and
  ``in_ready`` falls on the first ``fabric_clk`` edge after the pin falls.

What each reset clears and the exact edges on which ``in_ready`` falls and rises are given in the interface
specification (Puffin-PTR interface, Resets).

Port budgets
------------

Port delays count from the mean clock arrival at the block's port registers. In the block's own
sign-off every input is driven by an ``sg13g2_buf_4`` and every output drives 10 fF.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Revision A
     - Revision B
   * - Ingress inputs
     - ``in_valid``, ``in_data``, ``in_last``
     - ``fabric_clk``
     - input delay 5.0 ns
     - input delay 6.25 ns
   * - Ingress output
     - ``in_ready``
     - ``fabric_clk``
     - output delay 5.0 ns
     - output delay 5.0 ns
   * - Pixel bus
     - ``pix_valid``, ``pix_data``
     - ``core_clk``
     - output delay 3.3 ns
     - output delay 4.1 ns
   * - Scan
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - both
     - 40% of the period
     - 40% of the period

In function mode ``scan_en`` and ``test_mode`` must be held at 0. The resets are asynchronous
and are bounded by one core period from the pin to their synchronizers, without a clocked budget.
Bits 15:12 of ``pix_data`` are always 0.

The timing models give these boundary figures, measured from the clock pin. Setup and hold are
the ranges over the interface's inputs and over rising and falling data, and clock-to-output
delays are at a load of 10 fF, over both output edges. The models are those written from run28's
databases with the 5% derates. The slow model's clock-to-output delays are the late ones, for setup, and the fast
model's are the early ones, for hold.

.. list-table:: Boundary timing from the models (ns)
   :header-rows: 1

   * - Arc
     - Revision A, slow
     - Revision A, fast
     - Revision B, slow
     - Revision B, fast
   * - Setup, ``in_valid``, ``in_data``, ``in_last``
     - 0.498 to 3.033
     - 0.135 to 1.042
     - 0.498 to 3.033
     - 0.135 to 1.042
   * - Hold, ``in_valid``, ``in_data``, ``in_last``
     - -0.767 to 0.153
     - -0.211 to 0.149
     - -0.767 to 0.153
     - -0.211 to 0.149
   * - Clock to ``in_ready``
     - 2.665 to 2.696
     - 1.011 to 1.022
     - 2.665 to 2.696
     - 1.011 to 1.022
   * - Clock to ``pix_valid``, ``pix_data``
     - 4.189 to 4.881
     - 1.583 to 1.782
     - 4.341 to 4.949
     - 1.626 to 1.795

The ingress inputs now also reach the enables of the FIFO's eight storage gates, whose check
comes earlier than a flop's by the gate's subtree.

These arcs include the block's clock insertion delay. A chip's timer takes an input's required
time as the clock pin's edge plus the period less the setup, and an output's arrival as the clock
pin's edge plus the clock-to-output delay. The budgets above count from the mean clock arrival at
the port registers, which the models do not give. ``make views-boundary`` compares one revision's
models with its sign-off at both corners, with each budget placed where sign-off places it, and
lists the model's slack beside sign-off's for every port group and check. For run28's models
against run28's sign-off, the model's slack is within -0.041 to +0.119 ns of sign-off's in every
setup check with the slow model, in every hold check with the fast model, and at the inputs at
both corners (``runs/release-1.2.3.rst``). What remains comes from the SDC's driving cell at the ports,
which the models replace with an ideal edge (see Limits of the views). Release 1.0's models,
which had no on-chip variation, were optimistic by 0.08 to 0.24 ns at the slow corner
(``runs/views_boundary_release-1.0.rst``).

Views
-----

``make views`` builds both revisions into ``build/views/revA`` and ``build/views/revB``, each from
its revision's final database and SDCs, and checks each LEF against its database with
``scripts/check_lef.tcl`` (outline, every pin's layer, edge, half and shapes, the supply pins on
TopMetal1, the obstructions and the pin order). ``make views-commit`` copies the LEF and the
timing models into ``views/``. ``make signoff`` and ``make signoff-revb`` build their revision's
views first, and sign-off holds the committed files to the rebuilt ones.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Committed
   * - Layout
     - ``puffin_ptr.gds``
     - no
   * - Netlist without supply pins, cells without logic left out
     - ``puffin_ptr.v``
     - no
   * - Netlist with ``VDD`` and ``VSS`` for chip-level LVS, antenna diodes kept, fill cells left
       out
     - ``puffin_ptr_power.v``
     - no
   * - Abstract
     - ``puffin_ptr.lef``
     - ``views/revA/``, ``views/revB/``
   * - Timing model, slow corner
     - ``puffin_ptr_slow_1p08V_125C.lib``
     - ``views/revA/``, ``views/revB/``
   * - Timing model, fast corner
     - ``puffin_ptr_fast_1p32V_m40C.lib``
     - ``views/revA/``, ``views/revB/``
   * - Parasitics
     - ``puffin_ptr_slow.spef``, ``puffin_ptr_fast.spef``
     - no
   * - Constraints, function and shift mode
     - ``puffin_ptr_func.sdc`` and ``puffin_ptr_shift.sdc`` (revision B:
       ``puffin_ptr_revb_func.sdc`` and ``puffin_ptr_revb_shift.sdc``)
     - ``constraints/``

The corners are the kit's slow corner (1.08 V, 125 C) and its fast corner (1.32 V, -40 C, with
the SRAMs' -55 C view). The chip's setup is timed with the slow model and its hold with the fast
model. The parasitics are one extraction with the kit's nominal rules, with the capacitance
scaled by 1.12 at the slow corner and 0.88 at the fast corner in the ``C_UNIT`` line, as in the
block's sign-off.

Each timing model is written by OpenSTA's ``write_timing_model`` in a session that loads only its
own corner, because with both corners loaded the fast model takes the slow clock-to-output
delays. The session reads the function-mode SDC without its ``set_driving_cell`` line, since the
writer would otherwise add the port driver to every arc. The models give setup and hold at the
inputs, clock-to-output delay and transition against load at the outputs, and the clock insertion
as clock tree path arcs. ``VDD`` and ``VSS`` are ``pg_pin`` groups.

The models carry the SDC's 5% derates (0.95 early, 1.05 late, on cell and net delays), although
the writer itself drops every ``set_timing_derate``. ``flow/views_timing.tcl`` therefore annotates
every cell and net arc with its own early delay times 0.95 and its late delay times 1.05, removes
the derates, and fails unless every port's setup and hold slack and the worst slacks are then
those of the derated timing within 0.1 ps. Timing checks keep their library values, as the
derates leave them. The writer then sees the derated delays, so setup, hold and the clock
insertion are exact. Its clock-to-output tables need three corrections, which the script makes
and fails where it cannot match a table to its output:

- the writer places the output's arrival at the capacitance of the output's own net (4.2 fF at
  ``pix_data[5]`` at the slow corner) without the SDC's 10 fF load, so each table is moved to
  give that arrival at 10 fF (by up to 0.032 ns at the slow corner);
- the writer gives only the late arrival, which a chip's timer also takes for hold, so the fast
  model's tables are set to the early arrival (0.08 to 0.23 ns lower);
- the writer takes the driving cell's change in delay with load without the derate, so that
  change is scaled by 1.05 in the slow model and 0.95 in the fast model.

Against the same timer on the same layout and conditions, the models' setup and hold arcs and
their clock-to-output delays at 10 fF agree within 0.1 ps. With other output loads (set before
the parasitics are read) the clock-to-output tables agree within 2 ps from 1 to 50 fF and fall
below the timer at heavier loads, by up to 0.011 ns at 300 fF in both models.

The abstract has one obstruction on each of Metal1 to Metal5 and TopMetal1, over the die from its
south edge to 1,471.8 um, the top of the highest shape. The signal pins lie at the die edge,
inside those obstructions, and are reached from outside the die. TopMetal2 carries neither pins
nor obstructions.

Limits of the views
-------------------

- The timing models cover function mode. The scan ports keep the arcs that function mode gives
  them, and shift mode is timed at chip level from the shift SDC and the netlist.
- The reset inputs carry setup arcs only, taken from their one-period bound. They are
  asynchronous at the chip.
- The arcs carry the block's 5% derates, so the chip's timing must not derate them again. A
  chip-level derate is set back to 1.0 on the block's instance.
- Each output has one clock-to-output table, which a chip's timer takes for both setup and hold.
  The slow model's tables carry the late arrival and the fast model's the early one, so the slow
  model is for setup only and the fast model for hold only. Output hold taken with the slow model
  is larger than in the block's sign-off by 0.175 ns on ``in_ready`` and 0.415 to 0.429 ns on the
  pixel bus, and output setup taken with the fast model by 0.098 to 0.218 ns (run28's models). Output hold at the slow corner is to be taken from the block's sign-off.
- Every arc is taken at an ideal edge at the port. Sign-off drives each input with an
  ``sg13g2_buf_4``, whose slow edge at the clock pins delays the first clock buffers. At the slow
  corner the port registers' clock arrived 0.037 to 0.045 ns later in sign-off than in the models
  (release 1.2.2's models; not measured again for this release),
  beyond the driving cell's own delay. A chip clock with a slow edge at the block's pins has the
  same effect, which the models cannot show.
- The LEF has no antenna figures, so a chip net across the block's edge can break the antenna
  rule in the GDS while the chip's own antenna check passes. We recommend an ``sg13g2_antennanp``
  beside each of the block's inputs and beside each chip gate that the block drives.
- The SDCs source the sign-off tool's ``sdc.tcl`` for the mean clock arrival at the port
  registers. The timing models need no such file.

Sign-off status
---------------

Sign-off, the netlist with its SPEF and the timing models share one standard-cell library: the
kit's ``sg13g2_stdcell`` Liberty, revision 0.1.4, at the slow, typical and fast corners, with
the kit's SRAM views. A chip team that times the block flat with that Liberty, the hand-off
netlist and SPEF sees what the block's sign-off saw. Release 1.0 was signed off on the flow
platform's copy of the Liberty, revision 0.1.3. Release 1.2.3 replaces release 1.2.2, whose
``pix_valid`` fall after the core's reset edge reached revision B's pins after the 4.1 ns budget.

Revision A is signed off; revision B is not. One ``make signoff`` on a clean checkout (run28, at
commit ``1709b7d``) gave SIGNOFF PASS for revision A (29 checks) and SIGNOFF OPEN (29 checks
passed, ``sdc`` open) for revision B. Every project check passed on both revisions. Revision A has
setup +0.068 ns in function mode and +0.953 ns in shift mode, hold +0.025 ns, static IR drop
0.113%, DRC and LVS clean. Revision B has the same setup in function mode and +0.958 ns in shift
mode, the same hold, and +1.935 ns on the pixel bus at its 4.1 ns budget and +1.721 ns at the
ingress at its 6.25 ns budget in the flow's timing (+1.913 ns on the pixel bus in sign-off's). Revision B's ``sdc`` item is
sign-off's, not the design's: the tool cannot take its port budgets (below). The release run is in
the release record.

The following are not part of sign-off:

- The kit's extra DRC rules (``sg13g2_maximal.drc``). ``make drc-extra`` and
  ``make drc-extra-revb`` run sign-off's drc check with them, outside ``make signoff``. On GDS
  files byte for byte run28's they ran 862 rules and found no marker on either revision (run on run27's files).
- Antennas at SRAM inputs. OpenROAD's antenna check and sign-off leave out the SRAM pins' partial
  metal area, so the flow puts an ``sg13g2_antennanp`` beside each of the 480 SRAM inputs that
  logic drives. The strict form of the kit's antenna deck (``make antenna-strict``,
  ``make antenna-strict-revb``), which counts a diode only at the layers that already reach it,
  marks no gate on run28's GDS of either revision (run on run27's files, byte for byte the
  same).
- Revision B's tighter port budgets. The locked limits' own ``in_*`` and ``pix_*`` entries bind
  those ports before any later entry, so sign-off 1.6d refuses the 4.1 ns and 6.25 ns entries,
  its ``sdc`` check stands open for revision B and revision B's verdict is SIGNOFF OPEN, not
  SIGNOFF PASS. The project's ``eco/revb_timing.tcl`` checks both budgets and the slack of every
  pixel and ingress path at both corners, and ``scripts/check_revb_sdc.py`` holds revision B's
  SDCs to revision A's except for the two budgets (revision B's run record).
- Revision B's clock wiring. The change order freezes the clock buffers and their connections,
  and ``make check-revb-clock-wires`` holds every clock net's wiring in revision B's DEF to
  revision A's. In run28 all 2,543 clock nets are unchanged.
