place-3: constant nets left unbuffered
======================================

The first complete placement reported a worst setup slack of -8.287 ns on ``core_clk``. The
worst path ended in a 29 ns slew on an SRAM enable, and the electrical report listed 20,009
violators. ``repair_design`` leaves a constant net alone, and three kinds of net were constant:
``scan_en`` under the mode's case analysis (joined to every scan flop's enable), the high tie
that holds the clear of 8,317 flops without a reset, and the low tie on the SRAMs' mask and BIST
pins::

    u_elev_bank1.rdata[61]$_DFF_P_/SCE      2.51  178.31 -175.80 (VIOLATED)
    u_config.staging[3][0]$_DFFE_PP_/RESET_B    2.51   76.76  -74.25 (VIOLATED)
    u_elev_bank2.u_sram/A_BM[0]             0.60   87.53  -86.94 (VIOLATED)

We now lift the case analysis on ``scan_en`` and ``test_mode`` for repair, give each tie load
its own tie cell (``repair_tie_fanout``), and buffer every port. Timing is reported from a fresh
session with the mode's constraints as written.

======================  =============  =============
item                    before         after (place-4)
======================  =============  =============
core_clk WNS (ns)       -8.287         -3.457
core_clk TNS (ns)       -373.903       -333.303
electrical violators    20,009         0
======================  =============  =============

The remaining -3.457 ns was a path of about fifty gates from the tile writer through the bank
arbiter to the SRAM enables, in the RTL of that time.
