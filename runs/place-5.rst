place-5: pixel port registers 250 um south of mid-height
========================================================

With ``MARCH_LANES`` at 1 (47,633 cells after synthesis) the whole placement passed the flow
checks and ``signoff run --early`` (lock, constrained, sdc and exceptions), with a worst setup
slack of -0.220 ns on ``core_clk``. The layout picture showed the pixel port registers at
y = 518 um, below the A1/A2 pair, rather than at the core's mid-height (735 um).

The rows beside the pair end on the site grid a little short of the 10 um halo, so every row
segment failed the test that it reaches the box's east edge, and the registers went to the
first full row below the pair. The box's east edge is now snapped down to the site grid. The
floorplan check gained a test that each register that drives the pixel bus lies beside the
A1/A2 pair, which fails on this database::

    FAIL pixel port register u_pixel_port.pix_valid$_DFF_PN0_ is not beside the A1/A2 pair
    Error: check_floorplan.tcl, 203 29 floorplan and scan checks failed

==========================  ==============  ==============
item                        before          after (place-6)
==========================  ==============  ==============
port registers beside pair  0 of 29         29 of 29
core_clk WNS (ns)           -0.220          -0.354
core_clk TNS (ns)           -3.759          -6.588
==========================  ==============  ==============
