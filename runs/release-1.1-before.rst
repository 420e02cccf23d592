release-1.1, before: release 1.0's databases signed off on Liberty 0.1.4
=========================================================================

Release 1.1 signs off both revisions on the kit's standard-cell Liberty, revision 0.1.4, at
every corner (``signoff/puffin_ptr_corners.toml``). Release 1.0 was signed off on the flow
platform's copy, revision 0.1.3, while its flow, its repairs and its timing models used 0.1.4. As
the starting point we ran sign-off with the new corner entries on release 1.0's databases,
unchanged and with no flow run: run11's ``build/flow`` and ``build/revb`` (commit ``1bbfeb8``),
``signoff run signoff/puffin_ptr.toml -j 7`` and ``signoff run signoff/puffin_ptr_revb.toml -j 7``
side by side, 15 and 17 minutes.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Configuration
     - Release 1.0, Liberty 0.1.3
     - Liberty 0.1.4
   * - ``puffin_ptr`` (revision A)
     - SIGNOFF PASS, 29 passed
     - SIGNOFF FAIL, 29 passed; failed: slack
   * - ``puffin_ptr_revb`` (revision B)
     - SIGNOFF OPEN, 29 passed; open: sdc
     - SIGNOFF FAIL, 29 passed; failed: slack; open: sdc

Every other check passed on both revisions, ``corners`` among them (12 of 12), with the note that
the kit's extraction rules are nominal and that sign-off takes maximum and minimum RC as their
capacitance times 1.12 and 0.88. The slack failures, the same three items on both revisions::

    fail hold/func/fast_1p32V_m40C: -0.015664 ns (at least 0), lane[0].u_lane.s7_context[134]$_DFF_P_/Q
         to u_config.sun[79]$_DFFE_PN0P_/SCD; 7 of 16255 endpoints miss, by 0.04685 ns in all
    fail recovery/shift/slow_1p08V_125C: -0.024547 ns (at least 0), core_rst_n
         to u_reorder_buffer.head_select[12]$_DFFE_PN0P_/RESET_B; 8 of 2125 endpoints miss, by 0.1853 ns in all
    fail hold/shift/fast_1p32V_m40C: -0.015672 ns (at least 0), lane[0].u_lane.s7_context[134]$_DFF_P_/Q
         to u_config.sun[79]$_DFFE_PN0P_/SCD; 7 of 15774 endpoints miss, by 0.04688 ns in all

Revision B's recovery miss is -0.026376 ns on the same path (8 endpoints, 0.1999 ns in all).

.. list-table:: Sign-off figures on the same databases
   :header-rows: 1

   * - Figure
     - A, 0.1.3
     - A, 0.1.4
     - B, 0.1.3
     - B, 0.1.4
   * - Setup, ``func``, slow
     - +0.244 ns
     - +0.032 ns
     - +0.244 ns
     - +0.032 ns
   * - Setup and recovery over both modes
     - +0.035 ns
     - -0.025 ns
     - +0.034 ns
     - -0.026 ns
   * - Hold
     - +0.023 ns
     - -0.016 ns
     - +0.023 ns
     - -0.016 ns
   * - Clock skew
     - 0.249 ns
     - 0.249 ns
     - 0.250 ns
     - 0.250 ns
   * - Power on the workload
     - 91.31 mW
     - 92.09 mW
     - 91.31 mW
     - 92.09 mW

The hold misses are scan paths, a flop's ``Q`` straight into the next flop's ``SCD`` with 2 ps of
wire. The launching flop hangs on the first lane's gated branch, whose clock reaches it at
1.016 ns at the fast corner, and the capturing flop on a free register leaf at 1.231 ns. The
0.151 ns from clock to ``SCD`` falls 0.016 ns short of that 0.215 ns skew plus the 0.05 ns
uncertainty and the flop's hold time (-0.098 ns). The recovery miss is the test-mode reset bypass: 2.78 ns of reference clock arrival,
then 5.24 ns from the pin through the bypass mux and a chain of twelve ``sg13g2_buf_1`` and
``sg13g2_buf_2`` to the reorder buffer's reset pins, where the last leaf's 0.38 ns slew raises the
recovery time to 0.34 ns.

Flow and sign-off
-----------------

On run11's revision A database, sign-off on the kit's standard-cell Liberty (revision 0.1.4) gives
setup +0.032 ns in ``func``, recovery -0.025 ns in ``shift`` and hold -0.016 ns at the fast
corner, where release 1.0's sign-off on the flow platform's copy (revision 0.1.3) gave +0.244,
+0.035 and +0.023 ns. The flow's own final report on the same database gives +0.332 ns of setup
and -0.003 ns of hold. We timed sign-off's worst endpoints under each step between the two with
``make timing-split`` (``scripts/timing_split.sh`` and ``scripts/timing_split.tcl``), with
``FLOW_OUT`` set to run11's ``build/flow``, ``SPLIT_SIGNOFF`` to the 0.1.4 sign-off of that database
and ``SPLIT_SIGNOFF_0P1P3`` to run11's ``build/signoff_full``. It took 647 s on two threads. The
sessions are:

- (a) the flow's final report, as ``flow/finish.tcl`` makes it: 0.1.4, both corners in one
  session, the SDC read ahead of the parasitics, run11's one nominal extraction
  (``final.spef``) read for both corners;
- (b) the same with that extraction scaled by the SPEF's ``C_UNIT``, 1.12 at slow and 0.88 at fast,
  as ``flow/eco_check.tcl`` does;
- (b1) as (b), one corner per session;
- (c) sign-off's own SPEF of the corner and sign-off's session: one corner, parasitics read before
  the SDC and again after it, ``/opt/signoff/sdc.tcl`` sourced with ``::clock_tree_built`` set;
- (d) as (c) on 0.1.3;
- (e) sign-off's reported slack on 0.1.4, and release 1.0's on 0.1.3.

``shift`` is not part of the flow's final report. Its (a) and (b) are that session run with the
shift SDC.

.. list-table:: Slack in ns
   :header-rows: 1

   * - Endpoint
     - Check
     - (a)
     - (b)
     - (b1)
     - (c)
     - (d)
     - (e) 0.1.4
     - (e) 0.1.3
   * - ``lane[0].u_lane.s4_difference_xy[7]/D``
     - setup, ``func``, slow
     - +0.3324
     - +0.0320
     - +0.0320
     - +0.0320
     - +0.2438
     - +0.0320
     - +0.2438
   * - ``u_config.sun[79]/SCD``
     - hold, ``func``, fast
     - -0.0029
     - -0.0157
     - -0.0157
     - -0.0157
     - +0.0232
     - -0.0157
     - +0.0232
   * - ``u_config.staging[1][41]/SCD``
     - hold, ``func``, fast
     - -0.0020
     - -0.0141
     - -0.0141
     - -0.0141
     - +0.0246
     - -0.0141
     - +0.0246
   * - ``u_config.sun[79]/SCD``
     - hold, ``shift``, fast
     - -0.0029
     - -0.0157
     - -0.0157
     - -0.0157
     - +0.0231
     - -0.0157
     - +0.0231
   * - ``u_reorder_buffer.head_select[12]/RESET_B``
     - recovery from ``core_rst_n``, ``shift``, slow
     - +0.3127
     - -0.0097
     - -0.0752
     - -0.0245
     - +0.0351
     - -0.0245
     - +0.0351

Our sessions (c) and (d) give sign-off's figures to the fourth decimal, here and at the other
corner of each endpoint, so nothing is left unexplained. The difference splits as follows:

.. list-table:: Parts of the difference in ns
   :header-rows: 1

   * - Endpoint
     - Flow, (a)
     - Extraction, (b) - (a)
     - One corner, (b1) - (b)
     - Parasitics before the SDC, (c) - (b1)
     - Via resistance, SRAM view
     - Sign-off 0.1.4
     - Library, (c) - (d)
     - Sign-off 0.1.3
   * - ``s4_difference_xy[7]/D``, setup
     - +0.332
     - -0.300
     - 0
     - 0
     - 0
     - +0.032
     - -0.212
     - +0.244
   * - ``sun[79]/SCD``, hold, ``func``
     - -0.003
     - -0.013
     - 0
     - 0
     - 0
     - -0.016
     - -0.039
     - +0.023
   * - ``staging[1][41]/SCD``, hold
     - -0.002
     - -0.012
     - 0
     - 0
     - 0
     - -0.014
     - -0.039
     - +0.025
   * - ``sun[79]/SCD``, hold, ``shift``
     - -0.003
     - -0.013
     - 0
     - 0
     - 0
     - -0.016
     - -0.039
     - +0.023
   * - ``head_select[12]/RESET_B``, recovery
     - +0.313
     - -0.322
     - -0.066
     - +0.051
     - 0
     - -0.025
     - -0.060
     - +0.035

Extraction. The flow's parasitics and sign-off's differ in ``C_UNIT`` alone. Outside its header,
run11's ``final.spef`` is byte for byte sign-off's typical-corner SPEF, and the scaled slow SPEF
that ``flow/eco_check.tcl`` wrote for the routed database is sign-off's slow SPEF. At the slow
corner 12% more wire capacitance makes the long lane path arrive 0.356 ns later against a
required time only 0.055 ns later. On the reset path from ``core_rst_n`` it costs 0.26 ns in the
reset tree and 0.06 ns in the later clock of the reference register (see below). At the fast
corner 12% less capacitance brings the scan path's launch 0.033 ns earlier and its capture
0.020 ns earlier.

Via resistance. Sign-off sets the cut layers to the tech LEF's values before it extracts (Cont
22 ohm, Via1 to Via4 20 ohm, TopVia1 4 ohm, TopVia2 2.2 ohm). The flow's database carries a tenth
of that on the vias (2, 0.4 and 0.22 ohm), the values that the platform's ``setRC.tcl`` gives for
estimates. The extraction does not read them: the flow's SPEF, extracted with the database's
values, and sign-off's, extracted with the LEF's, are alike, so the part is 0 on every path.

SRAM view. Sign-off's copy of the 512x64 view is the kit's file byte for byte, and the 512x32
view is the kit's in both, so the part is 0.

Session. On the register paths a second corner and the order of SDC and parasitics change
nothing. The recovery check starts at the clock arrival of the register that ``at_mean_arrival``
picks for ``core_clk``, because the SDC's zero input delay on ``core_rst_n`` refers to it, and
``set_max_delay -ignore_clock_latency`` gives the check a fixed end. The pick depends on the
corners loaded and on whether parasitics are there when the SDC is read::

    2.7636 ^ input external delay     (b)  both corners, SDC first
    2.8292 ^ input external delay     (b1) one corner, SDC first
    2.7785 ^ input external delay     (c)  one corner, parasitics first, as sign-off

Library. 0.1.4 changes no table of any cell on these paths (``make liberty-compare``,
``doc/plan.rst``). It gives every pin a capacitance range, and the timer takes the low end on
early paths and the high end on late ones. On the hold path the launch and capture clocks then
see different loads on the same clock net, for example at the fast corner::

    0.1.3  167.0450    0.1079    0.1052    0.1052 ^ core_clk (in)      launch
           167.0450    0.1079    0.0735    0.0735 ^ core_clk (in)      capture
    0.1.4  163.4153    0.1058    0.1029    0.1029 ^ core_clk (in)      launch
           169.9274    0.1099    0.0747    0.0747 ^ core_clk (in)      capture

Over the whole path the data arrives 0.023 ns earlier and the required time is 0.016 ns
later. On the recovery path the reset tree is 0.030 ns slower and the reference register's clock
0.030 ns later.

Margins. The flow repairs hold on global-routing estimates at nominal capacitance. In run11 that
repair ended at +0.080 ns at the fast corner, the margin, and the worst endpoint,
``sun[79]/SCD``, came out at -0.003 ns on the nominal extraction and -0.016 ns at sign-off. The
repair's view is therefore 0.096 ns optimistic there: 0.083 ns from the estimate to the routed
extraction and 0.013 ns from the fast corner's capacitance. A ``hold_margin`` of 0.12 ns on those
estimates would have left about +0.024 ns at sign-off on this database. On the scaled extraction
of the routed database, which the ECO stage already read, the flow's figures are sign-off's
(``route slow: setup WNS 0.032``, ``route fast: hold WNS -0.016`` in run11's ECO log), and only
the session remains, -0.015 ns on the reset path from ``core_rst_n``. The ECO stage, however,
loaded only the ``func`` SDC, so it never saw the recovery path in ``shift``, and it did not
repair hold.

We therefore close hold where the flow's view is sign-off's: the ECO stage now repairs hold as
well as setup and slew, in both modes at both corners, on that extraction, and the final report
reads the same extraction. Its margins, 0.02 ns of setup and 0.025 ns of hold, are derived from
these differences in ``doc/plan.rst``. The earlier stages keep their margins.

Not checked: revision B, the typical corner, endpoints other than the five above, and the
global-routing figures, which come from run11's logs and were not timed again.
