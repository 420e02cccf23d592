Runs
====

Every run below is of the full RTL at the commit shown, timed at the slow corner
(``slow_1p08V_125C``) with ideal clocks, the 5% derates and the mode ``func``. WNS and TNS are
setup slack on ``core_clk``, the only clock that fails; ``fabric_clk`` had +2.29 ns or more in
every run that reached timing. Hold is the worst hold slack before the clock tree. Overflow is
the final overflow of global placement. Area is the placed design area, cells and macros, from
``report_design_area``. Runs that stopped early have no figures.

.. list-table::
   :header-rows: 1

   * - run
     - date
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (um2)
   * - :doc:`place-1`
     - 2026-12-25
     - 0677dfd
     - global placement, RSZ-2008
     -
     -
     -
     -
     -
     -
   * - :doc:`place-2`
     - 2026-12-25
     - 0677dfd, high-fanout change
     - global placement, GPL-0305
     -
     -
     -
     -
     -
     -
   * - :doc:`place-3`
     - 2026-12-25
     - 0677dfd, fixed port registers
     - placement
     - -8.287
     - -373.903
     -
     - 0.10
     - not routed
     -
   * - :doc:`place-4`
     - 2026-12-25
     - 0677dfd, repair changes of d918cd8
     - placement, flow checks fail
     - -3.457
     - -333.303
     - -0.114
     - 0.10
     - not routed
     - 2,218,757
   * - :doc:`place-5`
     - 2026-12-25
     - d918cd8
     - placement, all CI checks pass
     - -0.220
     - -3.759
     - -0.142
     - 0.10
     - not routed
     - 1,844,112
   * - :doc:`place-6`
     - 2026-12-25
     - 5685d51
     - placement, all CI checks pass
     - -0.354
     - -6.588
     - -0.165
     - 0.10
     - not routed
     - 1,842,734
   * - :doc:`be01_stub`
     - 2026-12-25
     - stub, 3a4dcc0
     - global routing (stub)
     -
     -
     -
     - 0
     - not routed
     -
   * - :doc:`be02_first_route`
     - 2026-12-25
     - d918cd8 (place-5), flow bfcd17d
     - GDS, signoff run
     - +0.303
     - 0.000
     - +0.052
     - 0
     - 0
     - 1,937,349
   * - :doc:`be03_margins`
     - 2026-12-25
     - d918cd8 (place-5), flow 8bec6af
     - GDS
     - +0.288
     - 0.000
     - +0.057
     - 0
     - 0
     - 1,939,296
   * - :doc:`be04_long_wires`
     - 2026-12-25
     - d918cd8 (place-5), flow df0394f
     - GDS, signoff timing, layout, logic
     - +0.283
     - 0.000
     - +0.061
     - 0
     - 0
     - 1,967,474
   * - :doc:`be05_buffer_removal`
     - 2026-12-25
     - d918cd8 (place-5), flow bfc9be8
     - GDS
     - +0.283
     - 0.000
     - +0.058
     - 0
     - 0
     - 1,968,996
   * - :doc:`place-7`
     - 2026-12-25
     - d4fba3e
     - placement, all CI checks pass
     - 0.136
     - 0.000
     - -0.222
     - 0.10
     - not routed
     - 1,850,568
   * - :doc:`place-8`
     - 2026-12-25
     - d4fba3e, RTL of 0c32bf5
     - placement, all CI checks and early sign-off pass
     - 0.088
     - 0.000
     - -0.193
     - 0.10
     - not routed
     - 1,841,064
   * - :doc:`place-9`
     - 2026-12-25
     - 89d6c01, RTL of 551681e
     - placement, all CI checks pass
     - 0.203
     - 0.000
     - -0.227
     - 0.10
     - not routed
     - 1,838,976

   * - :doc:`run1`
     - 2026-12-25
     - 0c32bf5, clean clone
     - GDS and full sign-off: 25 checks pass, 5 fail
     - +0.056
     - 0.000
     - +0.104
     - 0
     - 0
     - 1,928,482
   * - :doc:`run3` (run3b)
     - 2026-12-25
     - 765d282, RTL of 551681e, clean clone
     - GDS and full sign-off: 27 checks pass, 3 fail
     - -0.333
     - -0.333
     - +0.084
     - 0
     - 0
     - 1,958,336

   * - :doc:`run3` (run3c)
     - 2026-12-25
     - 167bd38, RTL of 551681e, clean clone
     - GDS, ECO and full sign-off: 28 checks pass, slack fails
     - -0.328
     - -0.328
     - +0.084
     - 0
     - 0
     - 1,958,541
   * - :doc:`run5`
     - 2026-12-25
     - fc86744, clean clone
     - GDS, ECO and full sign-off: 28 checks pass, record fails
     - +0.174
     - 0.000
     - +0.043
     - 0
     - 0
     - 1,972,683
   * - :doc:`run6`
     - 2026-12-25
     - 9a44e7a, clean clone, resumed at 01a98e0, afeb926 and 7bb122e
     - GDS, three ECO rounds and full sign-off: 28 checks pass, record fails
     - +0.077
     - 0.000
     - +0.048
     - 0
     - 0
     - 1,975,800
   * - :doc:`revb`
     - 2026-12-25
     - revision B's ECO on run6's database
     - GDS and revision B sign-off
     - +0.076
     - 0.000
     - +0.045
     - 0
     - 0
     - 1,975,800
   * - :doc:`run7`
     - 2026-12-25
     - ca6364b, clean clone
     - GDS, ECO, views and sign-off of both revisions: every design check passes, rebuilt fails
     - +0.103
     - 0.000
     - +0.048
     - 0
     - 0
     - 1,975,742
   * - :doc:`run8`
     - 2026-12-25
     - 0af0f8f, two clean clones
     - GDS, ECO and views of both revisions, the same in both clones
     - +0.314
     - 0.000
     - +0.018
     - 0
     - 0
     - 1,975,747
   * - :doc:`run9`
     - 2026-12-25
     - b55c27a, clean clone
     - GDS, ECO, views and sign-off of both revisions: revision A passes, revision B open on sdc, revision B open on sdc
     - +0.153
     - 0.000
     - +0.048
     - 0
     - 0
     - 1,975,747
   * - :doc:`run10`
     - 2026-12-26
     - 9e276d8 with 702257e's diodes, from run9's placement
     - GDS, ECO, views and sign-off of both revisions: the strict antenna deck marks nothing
     - +0.035
     - 0.000
     - +0.023
     - 0
     - 0
     - 1,972,910
   * - :doc:`run11`
     - 2026-12-26
     - 29314a6, clean clone
     - GDS, ECO, views and sign-off of both revisions: revision A passes, revision B open on sdc, revision B open on sdc
     - +0.035
     - 0.000
     - +0.023
     - 0
     - 0
     - 1,972,910
   * - :doc:`revb_held`
     - 2026-12-26
     - revision B's ECO with held wires on run11's database
     - GDS and five sign-off checks of revision B (frozen, routing, drc, lvs, equiv pass)
     -
     -
     -
     - 0
     - 0
     -
   * - :doc:`run12`
     - 2026-12-26
     - 82b37fe, from run11's floorplan; then a clean clone
     - GDS and revision A sign-off on Liberty 0.1.4: every design check passes, rebuilt and record fail
     - +0.098
     - 0.000
     - +0.032
     - 0
     - 0
     - 1,981,375
   * - :doc:`run13`
     - 2026-12-26
     - e98cf31, clean clone
     - GDS, ECO, views and sign-off of both revisions on Liberty 0.1.4: revision A passes, revision B open on sdc
     - +0.098
     - 0.000
     - +0.032
     - 0
     - 0
     - 1,981,375
   * - :doc:`run14`
     - 2026-12-26
     - cca378c with ties within 40 um, development clone
     - routed, ECO stopped in its second round: 110 bank gates, ties not shared
     - -0.067
     - -0.109
     - -0.044
     - 0
     - 0
     - -
   * - run15 (:doc:`run14`)
     - 2026-12-26
     - b11f0b4, development clone
     - routed, stopped in the ECO: ties shared within 60 um
     - -0.177
     - -0.410
     - -0.050
     - 0
     - 0
     - -
   * - run16 (:doc:`run14`)
     - 2026-12-26
     - a42b833, development clone
     - stopped at global route: gates held off their banks in placement
     - 
     - 
     - 
     - 
     - 
     - 
   * - run17 (:doc:`run14`)
     - 2026-12-26
     - d45841d, development clone
     - routed, stopped in the ECO: ray setup, products and count ungated
     - -0.423
     - -2.423
     - -0.056
     - 0
     - 0
     - -
   * - run18 (:doc:`run14`)
     - 2026-12-26
     - a014ec7, development clone
     - routed, stopped in the ECO: as run17 with gates held off their banks
     - -0.581
     - -4.123
     - -0.052
     - 0
     - 0
     - -
   * - :doc:`run19`
     - 2026-12-26
     - 8a96db9, development clone
     - GDS, revision B, views; sign-off of revision A: all pass but rebuilt and record
     - +0.037
     - 0.000
     - +0.026
     - 0
     - 0
     - 1,890,207
   * - :doc:`release-1.2`
     - 2026-12-26
     - e79581b, clean clone (run20)
     - GDS, ECO, views and sign-off of both revisions: revision A passes, revision B open on sdc
     - +0.037
     - 0.000
     - +0.026
     - 0
     - 0
     - 1,890,207
   * - :doc:`run21`
     - 2026-12-27
     - d2e7f55's RTL, development clone
     - GDS, ECO, views and sign-off of both revisions: all pass but the bench checks on the old
       testbench, rebuilt, record and revision B's frozen
     - +0.061
     - 0.000
     - +0.025
     - 0
     - 0
     - 1,889,213
   * - :doc:`release-1.2.1`
     - 2026-12-27
     - 986992b, clean clone (run22)
     - GDS, ECO, views and sign-off of both revisions: revision A passes,
       revision B open on sdc
     - +0.061
     - 0.000
     - +0.025
     - 0
     - 0
     - 1,889,213
   * - :doc:`run23`
     - 2026-12-27
     - 75e8d22, development clone
     - routed revision A; stopped in the ECO at -0.065 ns, which sizing could not close
     - -0.141
     - -0.196
     - -0.015
     - 0
     - 0
     -
   * - :doc:`run24`
     - 2026-12-27
     - b21c3e3, development clone (run23's, from the tree)
     - GDS, ECO and views of both revisions
     - +0.031
     - 0.000
     - +0.027
     - 0
     - 0
     - 1,893,150

   * - :doc:`release-1.2.2`
     - 2026-12-27
     - f1efa89, clean clone (run25)
     - GDS, ECO, views and sign-off of both revisions: revision A passes, revision B open on sdc
       and failing check-revb-reset-outputs
     - +0.031
     - 0.000
     - +0.027
     - 0
     - 0
     - 1,893,150

   * - :doc:`run26`
     - 2026-12-27
     - 00bfdc6, then 31261d1 from the route, development clone (run25's placement inputs)
     - ECO of revision A, stopped on setup
     - -0.137
     - -0.229
     - +0.025
     - 0
     - 0
     -
   * - :doc:`run27`
     - 2026-12-27
     - ddf46da, development clone (run26's, from scan)
     - GDS, ECO and views of both revisions
     - +0.068
     - 0.000
     - +0.025
     - 0
     - 0
     - 1,894,542
   * - :doc:`release-1.2.3`
     - 2026-12-27
     - ddf46da to GDS, then 1709b7d, clean clone (run28)
     - GDS, ECO, views and sign-off of both revisions: revision A passes, revision B open on sdc
     - +0.068
     - 0.000
     - +0.025
     - 0
     - 0
     - 1,894,542

Rows from be01 on, every run row and revb are routed runs. Their WNS and TNS are setup slack
at the slow corner and their hold is the worst hold slack of the slow and fast corners, from the
flow's extraction after routing (run8: its final stage, ``func`` only), except for run1, run3,
run5, run6, run7, run9, run10, run11, run12, run13, run19 to run22, run25, run28 and revb, whose figures are sign-off's own (the worst over both modes; run12 and later on Liberty 0.1.4, the others on 0.1.3). run14 to run19 ran in development clones at commits of the release 1.2 work, run21 in one that held the RTL, constraints and sign-off configuration of ``d2e7f55`` with release 1.2's testbench, and run23 and run24 in one that held those of ``75e8d22`` and then the flow of ``b21c3e3``; run26 and run27 ran in clones of the main line's commits shown. The commits of run14 to run21 are not on the main line, and every record gives what its clone held. Their overflow is that of global routing, and DRC counts the detailed router's markers.
