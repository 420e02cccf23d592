revb: revision B on run6's database
===================================

Revision B is the change order's ECO on revision A's routed database. The pixel bus
(``pix_valid``, ``pix_data[31:0]``) moves to channel chS between A3 and A2 on the south half of
the east edge, its output budget rises from 3.3 to 4.1 ns, and the ingress input budget rises
from 5.0 to 6.25 ns. The RTL and revision A's scripts stay as they are. ``eco/revb_edit.tcl``
edits run6's ``final.odb``, and ``make revb`` writes revision B's database, DEF, netlist, SPEF and
GDS into ``build/revb/``. Unless marked as run5's, every figure below comes from this run, made
with::

    make revb
    make revb-frozen

run9 repeated the same ECO on its own database from a clean checkout, with the same 137 moved
cells; its figures and revision B's verdict there (SIGNOFF OPEN on ``sdc``, see the open points
below) are in ``runs/run9.rst``. run11 repeated it on the database with the SRAM input diodes,
where the antenna repair had also put a diode on two pixel runs: the ECO moved the same 137 cells
and removed those two diodes with the old routes (139 of 63,027 changed), and its figures are in
``runs/run11.rst``.

``build/flow`` held run6's build. ``make revb`` builds revision A first only when the base has no
GDS, and it never rebuilds an existing base, because revision B and its checks stand on that
database. The ECO and its scripts are the same as in the earlier run on run5's database. The edit
took 835 s on four threads, most of it in the router's pin access (5 min 41 s) and detailed
routing (6 min 47 s).

What the ECO changes
--------------------

- The 33 pixel pins are placed again on Metal3 at revision A's pitch of 1.68 um and in revision
  A's order (``pix_data[0]`` to ``pix_data[31]``, then ``pix_valid``, from south to north),
  centred on chS at y = 373.00 um.
- Each of the 29 pixel outputs that switch is driven by a run of single-load buffers from the
  point where its register's net branches. In run6 these are the placement buffers (``place*``),
  the long-wire buffers of repair (``wire*``) and the port's output buffer (``output*``), four to
  six a port. In revision A the runs went north through chN. The ECO spreads each run's buffers
  evenly along a path south beside the albedo column and then east through chS, with the output
  buffer beside its pin. No run was longer than its buffers cover at the flow's 300 um wire
  limit, so no buffer was added.
- The tie cells of the four constant bits (``pix_data[12]`` to ``pix_data[15]``) move beside
  their pins.
- No port register moved, because no report called for it. The 29 registers stay on their eight
  clock leaves and on their scan chains.
- The ingress inputs were not touched, since the 6.25 ns budget still leaves 1.435 ns at the slow
  corner.

::

    revb: 33 pixel pins on Metal3 centred at y 373.00 um, between u_albedo_bank3 and u_albedo_bank2
    revb: pix_data[25], 6 buffers (0 added) over 832 um from u_pixel_port.pix_data\[25\]$_DFFE_PN0P_
    revb: 166 nets to reroute

Only the moved cells were legalized, with every other cell locked (137 cells, largest
displacement 8.8 um). The wires of the 166 nets on them were destroyed and rerouted
incrementally, and the router was clean after four iterations (427, 99, 95 and 0 violations).
``check_antennas`` then found no violation, so no diode was added. On run5's database the same
edit had needed one diode on a longer Metal3 run. The fill was placed again.

Changed instances
-----------------

``eco/revb_edit.tcl`` compares every standard cell and pin with revision A's final database, fill
aside, writes ``build/revb/revb_changes.txt``, and fails above 5% and on any change that it did
not make itself::

    revb: changed 137 of 62883 standard cells (0.22%, limit 5%)

.. list-table::
   :header-rows: 1

   * - Change
     - Cells
     - Which
   * - Added
     - 0
     -
   * - Moved
     - 137
     - 29 output buffers, 39 placement buffers, 65 wire buffers, 4 tie cells
   * - Resized
     - 0
     -
   * - Removed
     - 0
     -
   * - Changed in all
     - 137 of 62,883 (0.22%)
     - limit 5% (3,144 cells)

Sign-off's ``frozen`` check keeps clock tree, logic, netlist, outline, ports, pins, pin order and
the placement of every cell except the 137 moved cells and the 33 pins, which are listed by name (170
entries) in ``signoff/puffin_ptr_revb_frozen.toml``. ``make revb-frozen`` wrote that file from
this run's change report, and ``make check-revb-frozen`` fails when the committed file no longer
equals it. The list differs from the one of run5's database only in nine wire buffers
(``wire22499`` and ``wire22516`` to ``wire22523``), because run6's netlist numbers them
differently.

The router rerouted 44 nets beyond the 166, found by comparing every net's wiring in revision A's
and revision B's DEF. Their pins did not move, but the router ripped them up to clear its own
violations around the new wires. One of them is a clock leaf of the shader
(``clknet_leaf_103_u_shader.gated_clk``, six registers), whose latency grew by 12 ps at the slow
corner and 5 ps at the fast one, timed as the port paths below. We did not hold the other wires
in place.

Port paths
----------

Worst slack in ns at revision B's budgets, on extracted parasitics scaled to each corner, one
corner a session (``build/revb/timing_*.txt``). The before column is revision A's database timed
with revision B's SDC, so against revision A's own budgets its setup slack is 0.8 ns larger on
the pixel bus and 1.25 ns larger on the ingress.

.. list-table::
   :header-rows: 1

   * - Path
     - Slow, before
     - Slow, after
     - Fast, before
     - Fast, after
   * - Pixel outputs, setup (29 ports)
     - 2.076
     - 1.966
     - 3.281
     - 3.252
   * - Pixel outputs, hold
     - 1.191
     - 1.295
     - 0.423
     - 0.453
   * - Ingress inputs, setup (530 endpoints)
     - 1.435
     - 1.435
     - 4.098
     - 4.098
   * - Ingress inputs, hold
     - 0.502
     - 0.502
     - 0.183
     - 0.183

The worst pixel path after the ECO is ``pix_data[20]``. It takes 2.056 ns from the register's
clock pin to the pin at the slow corner, through five buffers, against the 4.022 ns that the
budget leaves.

Pixel clock leaf
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow, before
     - Slow, after
     - Fast, before
     - Fast, after
   * - Latency at the 29 port registers (ns)
     - 2.737 to 2.743
     - 2.732 to 2.738
     - 1.196 to 1.202
     - 1.194 to 1.200
   * - Slew at their clock pins (ns)
     - 0.032
     - 0.032
     - 0.015
     - 0.015
   * - Wire of the eight leaf nets (fF)
     - 41.7
     - 43.9
     - 32.7
     - 34.5
   * - Wire of the largest leaf net (fF)
     - 8.7
     - 9.3
     - 6.9
     - 7.3

The leaf wires were not rerouted. They gained capacitance from the new pixel runs beside them,
and the latency still fell by 2 to 5 ps. Every port register is on the same one of its eight
leaves before and after.

Sign-off
--------

Revision B's sign-off ran in ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=6`` at commit
``3fb3605``, after revision A's, with revision B's views built first::

    SIGNOFF PASS puffin_ptr_revb: 31 passed; not applicable: levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision B
   * - ``frozen`` (clock tree, logic, netlist, outline, ports, pins, pin order, placement)
     - 0 changes outside the 170 exceptions, every exception matched;
       ``cells_added=0 cells_removed=0 cells_resized=0 cells_moved=137 nets_rerouted=210``
   * - ``equiv``
     - 7,892 of 7,892 registers and 34 of 34 outputs proved equal to revision A's synthesized
       netlist
   * - ``rtl``
     - 8,050 of 8,057 registers proved equal to the RTL, the other 7 without a difference in
       64 random runs of 20,000 cycles
   * - Setup, slow corner
     - +0.309 ns in ``func`` (the ray setup, as in revision A), +0.076 ns over both modes
   * - Pixel outputs at 4.1 ns, slow corner
     - +1.921 ns (``u_pixel_port.pix_data[20]`` to ``pix_data[20]``)
   * - Hold, fast corner
     - +0.045 ns (+0.048 ns in revision A, the same tile writer path)
   * - Clock skew, port skew
     - 0.271 ns, 0.129 ns
   * - Static IR drop, power
     - 0.101% (1.215 mV), 91.4 mW
   * - DRC, LVS
     - 0 markers, pass

The revision B project checks passed: the exact frozen exceptions, the floorplan and pin sides
(pixel pins on the south half of the east edge at chS), utilization, the clock tree at both
corners, the latency bounds, the four-state reset simulation, the scan shift through every chain
and TopMetal2.

Checks seen to fail
-------------------

Each check that revision B adds was run on a bad input. These runs were made on run5's database,
with the same ECO and scripts, and were not repeated on run6's:

- ``eco/revb_timing.tcl`` stopped with FLW-0510 on revision A's ``func`` SDC (99 ports without
  revision B's budget), and with FLW-0512 on a copy of revision B's SDC with a pixel output
  delay of 7.0 ns (pixel setup -1.169 ns at the slow corner).
- ``eco/revb_edit.tcl`` stopped with FLW-0502 at a change limit of 0.1%.
- ``make check-revb-frozen`` failed on a copy of the committed exceptions without ``place7090``.
- ``scripts/check_floorplan.tcl`` with ``REVISION=B`` failed on revision A's database (every
  pixel pin off the south half and off chS, 66 failures) and on a copy of revision B's database
  with ``pix_data[0]`` and ``pix_data[1]`` swapped (order).
- Sign-off's ``frozen`` check, run alone with no exceptions, failed on the 33 pins and the 137
  moved cells.

Wiring outside the change, release 1.0
--------------------------------------

The change order freezes the clock buffers and their connections, and a clock wire that the
ECO's reroute moves breaks that freeze although sign-off's ``frozen`` check passes it. We compared
the wiring of every net in revision A's and revision B's final DEF of run11 (release 1.0) with
``scripts/compare_def_wiring.py``, which reads the COMPONENTS, PINS and NETS sections of both.
For every net it compares the connections and the routing shapes (wire segments with their end
points, vias and patches), whatever order the DEF writes them in. A net is counted as changed by
the ECO when its connections changed or one of its cells or ports moved or changed master. A net
whose wiring changed although none of its pins moved is collateral.

A clock net is one that the DEF marks ``+ USE CLOCK``. In run11 these are 1,694 nets in both
revisions: the nets of ``core_clk`` and ``fabric_clk``, the output of every clock buffer (the
tree, the branch delay buffers, the subtree roots and the SRAM subtree) and the outputs of the
four clock gates. The script also counts as clock nets any net on a ``CLK``, ``GCLK`` or
``A_CLK`` pin and any net that a buffer, inverter or delay cell drives from a clock net. In
run11 these rules find no net that the DEF leaves unmarked.

.. list-table:: Nets of run11's revision B against revision A
   :header-rows: 1

   * - Class
     - Nets
     - Clock
     - Signal
   * - Rewired, with pins moved or reconnected
     - 166
     - 0
     - 166
   * - Rewired, no pin moved (collateral)
     - 37
     - 1
     - 36
   * - Pins moved or reconnected, same wiring
     - 0
     - 0
     - 0
   * - In one revision only
     - 0
     - 0
     - 0
   * - Unchanged
     - 62,781
     - 1,693
     - 61,088

The 166 nets match the edit's own count (``revb: 166 nets to reroute``), and the 203
rewired nets in all equal sign-off's ``nets_rerouted`` figure for run11's revision B. The one
collateral clock net is the shader leaf ``clknet_leaf_103_u_shader.gated_clk`` (six registers),
the same leaf as on run6's database. Its Metal3 branch east of x = 1,838 um moved from
y = 597.24 um to 595.98 um (4 of its 26 shapes removed, 7 added). We did not time that leaf again
on run11. The 36 collateral signal nets are listed in ``runs/revb_wiring_release-1.0.txt`` with
the extent of each change. Every change lies within 0.5 um of a shape that the ECO's own nets
gained, between x = 1,758 and 2,186 um and y = 224 and 792 um, which points to the router's
clean-up around the new pixel runs. run6's database gave 44 collateral nets and run9's 39, each
with the same clock leaf.

``make check-revb-clock-wires`` runs the script with ``--check-clocks`` on
``$(REVB_BASE)/final.def`` and ``$(REVB_OUT)/final.def``. It fails on a clock net whose wiring or
connections changed, on a clock net of one revision that the other lacks, and on a missing or
unreadable DEF, an unparsed statement, a section whose count does not match its header and an
empty NETS section. We ran it in a clone whose ``build/flow`` and ``build/revb`` were run11's,
with ``make -o revb`` so that no stage ran, and on copies in ``/tmp``. Each run took about 17 s.

.. list-table::
   :header-rows: 1

   * - Revision B input
     - Result
   * - run11's revision B (release 1.0)
     - FAIL, ``clknet_leaf_103_u_shader.gated_clk`` rerouted
   * - run9's revision B against run9's revision A
     - FAIL, the same leaf
   * - Revision A's DEF itself
     - PASS, 1,694 clock nets
   * - Revision A's DEF with every net's shapes shuffled and half of the two-point segments
       reversed (61,991 nets written differently)
     - PASS, no net of any class changed
   * - Revision A's DEF with one Metal2 segment of ``clknet_leaf_7_u_shader.gated_clk`` moved by
       0.48 um
     - FAIL, 1 of 39 shapes removed, 1 added
   * - Revision A's DEF with ``clknet_leaf_5_core_clk_regs`` renamed
     - FAIL, missing from B and a new clock net in B
   * - Revision A's DEF with one ``NEW`` misspelt, with an empty NETS section, cut off at 20 MB,
       and a missing file
     - FAIL (exit 2) on each

::

    FAIL clock net clknet_leaf_103_u_shader.gated_clk was rerouted: 4 of 26 shapes removed, 7 added at (1838.30 591.78 1847.04 599.34) um
    FAIL 1 of 1694 clock nets differ between build/flow/final.def and build/revb/final.def

The check is one of the revision B project checks, and it stands open in ``signoff/pending``
until the reroute keeps every clock wire of revision A.

Wiring outside the change, release 1.1
--------------------------------------

Release 1.1's revision B (run13) is the ECO on run13's revision A database, with every wire
outside the change held as special wiring while the touched nets are routed
(``runs/revb_held.rst``). The edit listed the same 166 nets. The router marked one held signal
net beside a moved cell in its first round, ``net23275``, which was released and routed with the
166 in the second, so 167 nets were routed and one signal net beyond the moved pins' own. No
clock net was released. ``make check-revb-clock-wires`` passes: the 1,694 clock nets of revision
A's DEF have the same wiring and connections in revision B's. The reroute report
(``revb_route.txt``)::

    listed 166
    rounds 2
    released 1 net23275
    routed 167
    held 62700
    markers 0
    antenna_violations 0

Open points
-----------

- Sign-off cannot bind revision B's tighter port budgets, and its ``sdc`` check stands open in
  ``signoff/pending`` with a ``tool:`` row. Three arrangements were run with sign-off 1.6d:
  ``input_ns = [0.0, 6.25]`` and ``output_ns = [0.0, 4.1]`` after the locked limits' ``"*"``
  entry, and the same entries in a file included ahead of the locked limits, both fail the 9 port
  items of both modes as "never reached: put its entry ahead of the one that gives input_pct for
  "*""; entries in percent (50.0% and 49.2%) pass, but they bind no port that the locked ``in_*``
  and ``pix_*`` entries already name: on run5's database the ``sdc`` check passed them with
  revision A's ``func`` SDC (23 of 23 items). The configuration now states the budgets in ns, so
  ``sdc`` fails its 9 port items and revision B's verdict is SIGNOFF OPEN. Two project checks
  stand in: ``eco/revb_timing.tcl`` fails on a budget other than 4.1 and 6.25 ns or on negative
  slack at either corner, and ``scripts/check_revb_sdc.py`` (``make check-revb-sdc``) fails
  unless both SDCs of revision B equal revision A's, which sign-off judges in full, except for the
  two budgets. The second was seen to fail on a copy of revision B's ``func`` SDC with a setup
  uncertainty of 0.20 ns, on one with a pixel budget of 4.0 ns, and on a missing file.
- The router rerouted 44 nets whose pins did not move, one clock leaf among them (see above).
  The reroute now holds every other wire, and on run11's database it released one signal net and
  no clock net (``runs/revb_held.rst``).
- ``make check-revb-clock-wires`` fails on release 1.0's revision B, whose reroute moved the
  shader clock leaf ``clknet_leaf_103_u_shader.gated_clk`` (see above), and passes on release
  1.1's.
- ``scripts/clock_report.tcl`` reads revision A's ``func`` SDC. The revision B SDC differs only
  in two port budgets, which the clock report does not use.
- ``constraints/puffin_ptr_revb_shift.sdc`` equals revision A's, because shift mode gives every
  port 40% of the 40 ns period and uses neither changed budget.
