place-7: Booth multipliers and Kogge-Stone carries
==================================================

In place-6 all 44 failing endpoints were in the shader, behind carry chains that ABC had mapped
as ripple adders. Synthesis now runs Yosys's Booth pass on multipliers and maps carry lookahead
to a Kogge-Stone prefix tree (``-extra-map +/choices/kogge-stone.v``). A trial on the RTL of
place-6 gave -0.099 ns on 4 endpoints. This run, at commit ``d4fba3e`` with the RTL of that
commit, meets setup at placement::

    core_clk setup WNS 0.136 ns TNS 0.000 ns failing endpoints 0
    fabric_clk setup WNS 2.626 ns TNS 0.000 ns failing endpoints 0
    hold worst slack -0.222 ns

The worst ``core_clk`` path runs from ``u_shader.front_step[3]`` to a shader register. The SRAM
read stage (``A_DOUT`` to the bank output registers) has 0.29 ns, and the pixel bus 3.26 ns
against its 3.3 ns budget, both with ideal clocks.

========================  ===================  ===================
item                      place-6              place-7
========================  ===================  ===================
cells after synthesis     47,633               49,156
cell area, no buffers     819,058 um2          827,945 um2
core                      2,291.04 x 1,432.62  2,296.80 x 1,436.40
core_clk WNS (ns)         -0.354               0.136
core_clk TNS (ns)         -6.588               0.000
hold before the tree      -0.165               -0.222
placed design area        1,842,734 um2        1,850,568 um2
========================  ===================  ===================

The RTL also changed between the two runs (lane loop assertions and other edits outside the
shader), so the gain is not the synthesis change alone. The trial on the old RTL isolates it:
-0.354 ns became -0.099 ns for 0.7% more cell area.
