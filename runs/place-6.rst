place-6: placement of the full RTL at MARCH_LANES 1
===================================================

This is the placed database that CI rebuilds (``make flow-ci``), at commit ``5685d51``. It
passes the flow checks in both modes, the floorplan and scan check, and ``signoff run --early``.

Outline
-------

The outline comes from the scan netlist after the synthesis buffers are removed.

===========================  ======================
item                         value
===========================  ======================
cells after synthesis        47,633 (7,807 scan flops)
cell area, no buffers        819,058 um2
macro area                   919,289 um2
core at 53%                  2,291.04 x 1,432.62 um
die                          2,325.60 x 1,470.42 um
E0/E1 gap, albedo channel    132.3 um, 173.1 um
starting utilization         0.5296
placed utilization           0.5614
===========================  ======================

.. figure:: place-6.png
   :width: 100%

   Run place-6 after detailed placement: cells (blue), macros (green) and signal pins (red).

Timing at the slow corner
-------------------------

::

    core_clk setup WNS -0.354 ns TNS -6.588 ns failing endpoints 44
    fabric_clk setup WNS 2.293 ns TNS 0.000 ns failing endpoints 0
    hold worst slack -0.165 ns

All 44 failing endpoints are in the shader. The worst path starts at ``u_shader.product0[1]``
and runs through about fifty two-input gates of one carry chain, which ABC mapped as a ripple
adder, into a register that synthesis named ``_72088_``::

    Startpoint: u_shader.product0[1]$_DFFE_PP_
    Endpoint: _72088_ (rising edge-triggered flip-flop clocked by core_clk)
      5.857 ^ _35280_/Y (sg13g2_xnor2_1)
      8.079   data arrival time
      7.725   data required time
     -0.354   slack (VIOLATED)

The SRAM enable path that failed by 3.5 ns in place-4 now has positive slack. After repair
there are no slew, capacitance or fanout violations.

Stage times
-----------

Synthesis took 254 s, the floorplan 8 s, the grid 2 s, placement 255 s and the timing report
12 s, on 8 threads of a shared machine.

Not checked here
----------------

- Hold is before the clock tree and is not repaired by this stage.
- 54 flops keep the names that synthesis gave them, because an inverter sits between the flop
  and the register's named wire.
- Routability beyond the global placement's estimate was not judged.
