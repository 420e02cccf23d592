place-9: bank output registers at the SRAM pin edges
=====================================================

The first sign-off run (run1, the flow of place-8 on the RTL of ``0c32bf5``) met slack at every
corner but failed electrical on the SRAM outputs. At the slow corner 14 ``A_DOUT`` pins were over
their 64 fF limit after routing::

    u_elev_bank0.u_sram/A_DOUT[16]         64.000000   92.651192  -28.651194 (VIOLATED)
    u_elev_bank0.u_sram/A_DOUT[11]         64.000000   90.007957  -26.007957 (VIOLATED)

Each ``A_DOUT`` pin drives one bank output register (``rdata``), but the placer had left those
registers up to 343 um from their pins, and repair_design had put a buffer on 63 of the nets to
reach them. The rows along every pin edge were taken by 1,272 tie cells, one for each mask and
BIST pin, which repair_tie_fanout places beside its load.

Fix
---

- Before global placement, place.tcl fixes every bank output register on the rows just outside
  the halo on the macro's pin side, with its D pin at the x of the ``A_DOUT`` pin it captures. The
  pin side and the pin positions come from the placed macro. A scan flop is 16.8 um wide and the
  pins are 11.24 um apart, so even bits go to the first row and odd bits to the second. Each row
  is packed where neighbours would overlap, which only moves ``A_DOUT[31]`` of the albedo macros
  clear of the core's east edge.
- After repair_tie_fanout, the tie cells of each macro's mask and BIST pins are replaced by one
  tie cell for up to eight neighbouring pins of one value, on the third row out from the halo.
  Every SRAM input still has a driver.
- The placement timing report lists the load of every ``A_DOUT`` pin (``place_timing.sram``) and
  the worst slack of the SRAM read and address stages.
- The floorplan check requires that every ``A_DOUT`` pin drives only its register's D pin, within
  40 um, and that every SRAM input has a driver.

Results
-------

The run is ``make flow-ci`` at commit ``89d6c01`` (RTL of ``551681e``), which passes the flow
checks in both modes and the floorplan check::

    core_clk setup WNS 0.203 ns TNS 0.000 ns failing endpoints 0
    fabric_clk setup WNS 2.821 ns TNS 0.000 ns failing endpoints 0
    hold worst slack -0.227 ns
    SRAM read setup worst slack 0.995 ns
    SRAM address setup worst slack 2.072 ns
    bank output registers: 384 alone on their A_DOUT pin, 0 not, 0 beyond 40 um, farthest 22.5 um

Loads are at the slow corner from the placement estimate, and the slacks are with ideal clocks.

===================================  ====================  ====================
item                                 run1 placement        place-9
===================================  ====================  ====================
``A_DOUT`` load, worst               64.16 fF              6.75 fF
``A_DOUT`` load, mean                24.26 fF              5.69 fF
``A_DOUT`` nets with a buffer        63                    0
registers beyond 40 um of the pin    206                   0
farthest register from its pin       343.5 um              22.5 um
SRAM tie cells                       1,272                 168
``core_clk`` WNS                     0.088 ns              0.203 ns
``core_clk`` TNS                     0.000 ns              0.000 ns
hold before the tree                 -0.193 ns             -0.227 ns
SRAM read stage                      0.178 ns              0.995 ns
SRAM address stage                   0.816 ns              2.072 ns
placed design area                   1,841,064 um2         1,838,976 um2
placed utilization                   0.5589                0.5582
===================================  ====================  ====================

The placement estimate reads low against the routed load. In run1 the worst pin had 61.8 fF
at placement and 92.65 fF after routing, so the new figures leave a wide margin but are not a
routed result.

After the tree
--------------

The scan and tree stages were run on this database from a copy of commit ``518e827``, and
compared with run1's tree database, both with propagated clocks and placement parasitics at the
slow corner. The tree still clocks the SRAMs early (0.21 ns against the registers on the worst
read path), and the read stage keeps its margin::

    Startpoint: u_elev_bank3.u_sram
    Endpoint: u_elev_bank3.rdata[9]$_DFF_P_
       0.251    2.006 ^ u_elev_bank3.u_sram/A_CLK (RM_IHPSG13_1P_512x64_c2_bm_bist)
       6.961    8.967 ^ u_elev_bank3.u_sram/A_DOUT[9] (RM_IHPSG13_1P_512x64_c2_bm_bist)
                1.005   slack (MET)

===================================  ====================  ====================
after the tree                       run1                  place-9
===================================  ====================  ====================
SRAM read stage                      0.054 ns              1.005 ns
SRAM address stage                   0.210 ns              1.776 ns
setup, worst                         0.041 ns              0.052 ns
===================================  ====================  ====================

Run1's tree was built by an older ``cts.tcl``, so the two columns differ in the tree stage too.

Check on bad inputs
-------------------

The floorplan check fails on the run1 placement (63 buffered nets, 206 registers beyond 40 um,
farthest 343.5 um). It also fails on a copy of this run's database with one register moved
60 um north and one ``A_BIST_DIN`` pin disconnected::

    FAIL bank output register u_elev_bank2.rdata\[40\]$_DFF_P_ is 74.8 um from u_elev_bank2.u_sram/A_DOUT[40]
    FAIL SRAM input u_elev_bank3.u_sram/A_BIST_DIN[7] has no driver

Not checked here
----------------

- The RTL moved from ``0c32bf5`` to ``551681e`` between the two runs (the reorder buffer's
  fields became packed arrays), so the slack change is not all due to placement.
- The routed ``A_DOUT`` load and the signoff electrical check, which need a full run.
- Routability of the register rows. Under E0 the two rows are 79% full, with the registers,
  the tie cells that hold their resets and repair buffers.
