run10: diodes beside the SRAM inputs
=====================================

run10 tested the fix for the open antenna item of run9: the strict form of the kit's antenna deck
(``make antenna-strict``) marked 12 gate polygons inside three SRAMs at Metal2, on six inputs,
cumulative ratios 201.4 to 223.6 against 200 (``runs/run9.rst``).

Diagnosis
---------

OpenROAD's antenna check leaves out the partial metal area that the SRAM's LEF gives each input
pin, so the flow's antenna repair (``repair_antennas`` at global routing and after detailed
routing) never saw these nets, and sign-off's ``antenna`` check passes them too. The marked pins
were address and data inputs whose route leaves the pin on a long Metal2 run. A trial on a copy
of run8's database, with a diode beside each of ten such inputs and an incremental reroute, had
cleared every mark, but chose its ten nets from the routed database.

Fix
---

``flow/global_route.tcl`` (``702257e``) puts one ``sg13g2_antennanp`` beside every SRAM input that
logic drives, 480 in all (72 address, 384 data and 24 enable pins of the eight SRAMs), before the
first global route, so that each net's route joins its diode near the pin. Every placed cell is
locked while the diodes are legalized, so nothing else moves. Clock pins and tied pins get none:
the clock leaves are short, and a tie cell's output is a diffusion. The stage stops
(``FLW-0233``) when a diode lands over 40 um from its pin; it did so when the bound was set to
5 um.

The run
-------

run10 ran ``make flow-gds`` and then ``make signoff`` in a clone of ``9e276d8`` with the change
applied and run9's ``build/flow`` copied in, so that synthesis, the floorplan, the power grid and
placement were reused and every stage from scan insertion on ran again (the scan and clock tree
databases came out equal to run9's, since only a setting they read had changed). Then
``make antenna-strict`` and ``make antenna-strict-revb`` in the same clone. The flow ran on eight
threads, sign-off on eight jobs.

::

    [INFO FLW-0232] 480 diodes beside SRAM inputs, the farthest 31.8 um from its pin
    PASS antenna: no gate polygon marked by the strict deck in build/antenna_strict/revA/antenna.lyrdb (31 rules)
    PASS antenna: no gate polygon marked by the strict deck in build/antenna_strict/revB/antenna.lyrdb (31 rules)
    SIGNOFF FAIL puffin_ptr (not signed off): 29 passed; failed: rebuilt; not applicable: lock, frozen, levels, faults
    SIGNOFF FAIL puffin_ptr_revb (not signed off): 29 passed; failed: rebuilt; open: sdc; not applicable: lock, levels, faults

``rebuilt`` failed on both revisions because the committed Liberty models were run9's: the
models moved by up to a few tens of ps, and the ``core_clk`` pin's capacitance rose from 0.148 to
0.170 pF at the fast corner as its route from the pin changed. The LEF abstracts were unchanged.
The project's revision B check ``check-revb-frozen`` failed too, because revision B's ECO now
removed two diodes of the antenna repair, ``ANTENNA_9`` and ``ANTENNA_25``, that sat on two pixel
runs. Both were refreshed from this run (``make views-commit``, ``make revb-frozen``,
``29314a6``), and run11 checked them from a clean checkout. Every other check of sign-off and of
the project passed on both revisions.

.. list-table:: run9 against run10 (sign-off's figures unless named)
   :header-rows: 1

   * - Figure
     - run9
     - run10
   * - Strict antenna deck, revision A and B
     - 12 gate polygons marked on each
     - none marked (908 s and 882 s)
   * - Global routing: overflow; wire length
     - 0; 4,094,100 um
     - 0; 4,098,981 um
   * - Hold buffers from repair at global routing
     - 402
     - 48
   * - Setup, slow corner, ``func``; over both modes
     - +0.217 ns; +0.153 ns
     - +0.244 ns; +0.035 ns
   * - Hold, fast corner
     - +0.048 ns
     - +0.023 ns
   * - Worst slew at an SRAM input, slow corner (limit 0.595 ns)
     - 0.523 ns
     - 0.561 ns
   * - Clock skew; port skew
     - 0.270 ns; 0.131 ns
     - 0.249 ns; 0.129 ns
   * - Cells placed
     - 62,880
     - 63,027
   * - Revision B: cells changed
     - 137 moved
     - 137 moved, 2 diodes removed (0.22%)
   * - Power; static IR drop
     - 91.5 mW; 0.101%
     - 91.3 mW; 0.101%

The worst path over both modes is the same in both runs: the recovery check of
``u_reorder_buffer.head_select[12]`` from ``core_rst_n`` in ``shift`` mode, which the SDC bounds by
``set_max_delay`` 8.333 ns through the test-mode reset bypass. Its reset tree of ``sg13g2_buf_1``
fanout buffers is 0.12 ns slower in run10, from the new routes. The worst hold path moved from
``u_tile_writer.write[0]`` to ``u_elev_bank2.u_sram/A_DIN[0]`` (the diode slows that net) to a
scan input, ``lane[0].u_lane.s7_context[134]`` to ``u_config.sun[79]/SCD``. Before repair, global
routing estimated fast-corner hold at +0.028 ns in run10 against -0.012 ns in run9, so its hold
repair added fewer buffers; both repairs ended at the 0.08 ns margin, and the detailed routes then
took more of run10's. Both figures pass; they are thinner than run9's.

Revision B at its own budgets, slow corner, after the ECO (``eco/revb_timing.tcl``): pixel outputs
+2.048 ns at 4.1 ns, ingress inputs +1.437 ns at 6.25 ns.
