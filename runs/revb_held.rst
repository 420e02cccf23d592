revb-held: revision B with every other wire held
=================================================

Revision B's reroute used to run in the edit's own session: ``global_route -end_incremental`` and
``detailed_route`` on the patched database. The detailed router then ripped up wires of nets whose
pins had not moved, to clear its own violations around the new runs. In run11, 37 nets beyond the
166 of the edit had new wiring in revision B's DEF, one of them a shader clock leaf
(``clknet_leaf_103_u_shader.gated_clk``), although the change order freezes the clock buffers and
their connections. We now hold the other wires as special wiring in a routing session of their
own.

This run made revision B from run11's revision A database (hard links to run11's ``build/flow``)
with ``make revb`` on four threads. Revision A was not rebuilt.

How the reroute works now
-------------------------

``make revb`` runs four stages in place of the old edit:

.. list-table::
   :header-rows: 1

   * - Stage
     - Script
     - What it does
     - Time
   * - ``revb_edit``
     - ``eco/revb_edit.tcl``
     - the same pin, buffer and diode edit, legalization of the moved cells only, fill and change
       report as before; destroys the wires of the 166 touched nets and writes ``revb_edit.odb``,
       ``revb_edit.def`` and ``revb_nets.txt``
     - 56 s
   * - ``revb_route``
     - ``eco/revb_route.tcl``
     - reads the LEFs and ``revb_edit.def``, turns every other routed net into a special net whose
       wire shapes are special wires, routes the listed nets (global route, jumpers for antennas,
       detailed route) and writes ``revb_route.def``, ``revb_routed_nets.txt`` and
       ``revb_route.txt``
     - 937 s, two rounds
   * - ``revb_splice``
     - ``eco/revb_splice.py``
     - puts the routed nets' NETS entries into the patched DEF, and fails unless placement, pins,
       every other net and every other line are the patched DEF's byte for byte
     - 6 s
   * - ``revb_final``
     - ``eco/revb_finish.tcl``
     - copies the routed nets' wires from the spliced DEF into ``revb_edit.odb``, writes
       ``final.odb``, ``final.def``, ``final.v`` and ``final.spef``, and fails unless
       ``final.def`` equals the spliced DEF line for line
     - 40 s

The final database starts from the patched one, so it keeps what a DEF does not carry. Against
release 1.0's revision B database it has the same 63,033 cells other than fill, with the same
masters, placement status and source, the same 62,986 nets with the same connections, signal
types and special flags, and the same pins. The guides of the 167 rerouted nets were removed,
because revision A's no longer match their wires.

Pins under held wires
---------------------

The first attempt held every wire and routed the 166 nets. After 64 iterations (77 minutes) the
router still had 65 markers on Metal2, 53 shorts and 12 spacing, all but one between a rerouted
net and a held one beside the pins of moved cells. They named 28 held nets, and the stage stopped
on the clock leaf among them::

    violation type: Short
        srcs: net:clknet_leaf_103_u_shader.gated_clk net:net10437
        bbox = (1846.4600, 594.1550) - (1846.6600, 594.4450) on Layer Metal2

The buffer ``place10437`` had been legalized with its output pin under the clock leaf's Metal2,
which the held wire leaves no way to reach. The edit now looks for such pins after legalization: a
moved cell with a signal pin within Metal2 spacing of a held Metal2 shape is placed again, with a
placement blockage over that wire in its row, and the blockages are removed afterwards. Four
rounds placed 52 of the 137 cells again (52, 23, 7 and 2 cells a round), with no pin left near a
held wire. Against release 1.0's positions, these 52 cells moved by 3.4 um at the median and
13.9 um at most, 15 of them to another row. The same 137 cells moved, so the frozen exceptions are
unchanged (``make check-revb-frozen`` passes).

One marker then remained, a Metal2 spacing between ``net7095`` and the held signal net
``_25862_`` at (1896.58, 756.74), and the stage released that net. The second round routed 167
nets with 62,381 held and no marker::

    revb route round 0: releasing 1 held signal nets: _25862_
    revb route round 1: 62381 nets held as special wiring (871550 shapes), 167 to route
    revb route round 1: 0 markers

Each round is a session of its own. Released and routed again in the session that had held it,
``_25862_`` stopped the router with DRT-0218 (guide not connected to the design).

Antennas
--------

Before jumpers were added, the rerouted run ``net17702`` reached a cumulative ratio of 208.37
against 200 on Metal3 at ``wire20235/A``, and the stage stopped (FLW-0529). A diode would change
the placement and fill that the patched DEF fixes. ``repair_antennas -jumper_only`` in the
global routes now inserts one jumper on that net, and ``check_antennas`` finds no violation on
the 167 routed nets. Release 1.0's reroute needed no repair after routing.

Results
-------

Wiring compared net by net between revision A's ``final.def`` and revision B's, SPECIALNETS
included:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run11)
     - revb-held
   * - Nets with new wiring
     - 203
     - 167
   * - Of them beyond the 166 touched nets
     - 37
     - 1 (``_25862_``, released)
   * - Clock nets with new wiring (of 1,694)
     - 1
     - 0
   * - Markers, antenna violations after routing
     - 0, 0
     - 0, 0

Port paths and the pixel clock leaf, worst slack in ns at revision B's budgets
(``build/revb/timing_*.txt``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - Release 1.0
     - revb-held
   * - Pixel outputs, setup, slow
     - 1.959
     - 2.048
     - 2.002
   * - Pixel outputs, hold, slow
     - 1.215
     - 1.242
     - 1.315
   * - Pixel outputs, setup, fast
     - 3.238
     - 3.268
     - 3.244
   * - Pixel outputs, hold, fast
     - 0.438
     - 0.443
     - 0.466
   * - Ingress setup, slow
     - 1.437
     - 1.437
     - 1.437
   * - Pixel leaf latency, slow
     - 2.791 to 2.799
     - 2.790 to 2.799
     - 2.788 to 2.797
   * - Pixel leaf latency, fast
     - 1.219 to 1.227
     - 1.218 to 1.227
     - 1.218 to 1.226
   * - Wire of the eight leaf nets, slow (fF)
     - 38.6
     - 41.1
     - 42.2
   * - Wire of the largest leaf net, slow (fF)
     - 7.6
     - 8.7
     - 10.0

The leaf nets keep their wiring. Their capacitance grows from the new runs beside them, a little
more than in release 1.0, and the latency still falls by 1 to 3 ps. The worst pixel path,
``pix_data[25]``, has 46 ps less slack than release 1.0's worst, and 43 ps more than revision A's
database at revision B's budget.

Sign-off ran five checks on this revision B::

    signoff run signoff/puffin_ptr_revb.toml -j 4 -D revb=build/revb -D base=build/flow \
        --only frozen,routing,drc,lvs,equiv --out build/signoff_revb_held
    SIGNOFF PARTIAL puffin_ptr_revb (not signed off): 5 passed; not run: lock, design, bench, ...

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``frozen``
     - pass, 0 changes outside the 170 exceptions; ``cells_moved=137 nets_rerouted=167``
       (``nets_rerouted=203`` in run11)
   * - ``routing``
     - pass, 0 router violations, 3,051,835 um of wire, 409,108 vias
   * - ``drc``
     - pass, 0 markers
   * - ``lvs``
     - pass, 11 of 11 items
   * - ``equiv``
     - pass, 6 of 6 items

Checks seen to fail
-------------------

- ``eco/revb_splice.py`` failed on a routed DEF with one buffer moved by a site ("the COMPONENTS
  ... differ"), on one with a pin added to a routed net, on one with a routed net's wiring
  removed, and on a net list naming a net that is not in the design.
- ``eco/revb_route.tcl`` stopped on a marker at a held clock net and on an antenna violation, in
  the two attempts above.

Not run
-------

- Sign-off's other checks (timing, power, IR drop, antennas, views) and revision B's project
  checks (``make signoff-revb-checks``) were not run on this database.
- ``revb_final``'s check that ``final.def`` equals the spliced DEF was not run on a bad input.
- Which neighbours get released depends on the router's markers, so another database may release
  more signal nets or stop on a clock net. The edit only moves cells off held Metal2 over their
  pins.
