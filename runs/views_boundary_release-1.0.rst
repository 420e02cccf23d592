views-boundary on release 1.0: timing models against sign-off on Liberty 0.1.4
==============================================================================

We held release 1.0's timing models, the views that run11 built (the same files as
``views/revA`` and ``views/revB``), to sign-off's port timing of run11's two databases, signed
off again with the kit's standard-cell Liberty (revision 0.1.4) as the first step of release
1.1. Each revision was one command, about two minutes on two threads::

    make views-boundary BOUNDARY_REVISION=revA BOUNDARY_VIEWS=<run11>/build/views/revA \
        BOUNDARY_SIGNOFF=<revision A's sign-off folder>
    make views-boundary BOUNDARY_REVISION=revB BOUNDARY_VIEWS=<run11>/build/views/revB \
        BOUNDARY_SIGNOFF=<revision B's sign-off folder>

These models were optimistic in every check, because ``write_timing_model`` drops the SDC's
derates. The flow now carries the derates into the delays, and the section on that fix compares
the models that it writes from the same databases. A second fix gives the fast model's outputs
their early clock-to-output delay, for the outputs' hold.

The models and this sign-off start from the same inputs: the same databases, the same Liberty
(0.1.4) and the same parasitics. The views' SPEF of each corner is sign-off's after the header
lines, because both extract with the kit's rules and scale ``C_UNIT`` by 1.12 and 0.88.

Method
------

- The models' setup, hold and clock-to-output arcs count from an ideal edge at the clock pin
  and include the clock insertion delay.
- The budgets count from the mean clock arrival at the port registers. Sign-off places that at
  one reference register per clock and takes its arrival late in setup checks and early in hold
  checks. That arrival includes the delay of the SDC's ``sg13g2_buf_4`` at the clock port
  (0.18 to 0.21 ns on ``fabric_clk`` at the slow corner), which at chip level belongs to the
  chip's clock net. The model's slack places each budget at the register's arrival less the
  arrival at the first clock cell.
- Sign-off's facts list the slack of every output but that of an input only where its path is
  the worst at a register (of the 66 ingress inputs, only ``in_valid`` in setup at the slow
  corner). The script therefore times each port in its own OpenROAD session on sign-off's layout,
  Liberty, parasitics and SDC, one corner a session, and fails unless every slack that sign-off
  lists agrees within 1 ps (111 port slacks at the slow corner and 124 at the fast, in each
  revision).
- Output hold uses the model's one clock-to-output table, as a chip's timer would.

Results
-------

The tables are the output of ``scripts/views_boundary.py``, unchanged. Differences are the model's
slack less sign-off's.

.. list-table:: Revision A, slow_1p08V_125C, boundary timing (ns)
   :header-rows: 1
   :widths: 24 14 14 16 10 10 10

   * - Ports
     - Check
     - Budget
     - Model arc
     - Model slack
     - Sign-off slack
     - Difference
   * - ``in_valid``, ``in_last``, ``in_data`` (66 pins)
     - setup
     - input delay 5.0
     - setup 0.010 to 3.216
     - +2.933
     - +2.691
     - +0.242
   * - ``in_valid``, ``in_last``, ``in_data`` (66 pins)
     - hold
     - input delay 0.0
     - hold -0.202 to 0.191
     - +0.622
     - +0.509
     - +0.112
   * - ``in_ready`` (1 pin)
     - setup
     - output delay 5.0
     - clock to output at 10 fF, 1.465
     - +6.636
     - +6.541
     - +0.095
   * - ``in_ready`` (1 pin)
     - hold
     - output delay 0.0
     - clock to output at 10 fF, 1.450
     - +0.537
     - +0.458
     - +0.079
   * - ``pix_valid``, ``pix_data`` (29 pins, 4 constant)
     - setup
     - output delay 3.3
     - clock to output at 10 fF, 3.845 to 4.342
     - +2.939
     - +2.709
     - +0.231
   * - ``pix_valid``, ``pix_data`` (29 pins, 4 constant)
     - hold
     - output delay 0.0
     - clock to output at 10 fF, 3.754 to 4.193
     - +1.498
     - +1.258
     - +0.240

.. list-table:: Revision A, slow_1p08V_125C, clock references (ns, early and late)
   :header-rows: 1
   :widths: 10 12 26 16 12 12 12

   * - Clock
     - Model insertion
     - Reference register
     - First clock cell
     - First clock cell arrival
     - Reference register arrival
     - Reference from the clock pin
   * - ``fabric_clk``
     - 0.738 to 0.953
     - ``u_ingress_fifo.storage[0][20]$_DFFE_PP_/CLK``
     - ``clkbuf_0_fabric_clk/A``
     - 0.184, 0.207
     - 1.047, 1.183
     - 0.863, 0.976
   * - ``core_clk``
     - 1.717 to 2.399
     - ``u_reorder_buffer.range[27]$_DFFE_PP_/CLK``
     - ``clkbuf_0_core_clk/A``
     - 0.248, 0.280
     - 2.454, 2.779
     - 2.206, 2.498

.. list-table:: Revision A, fast_1p32V_m40C, boundary timing (ns)
   :header-rows: 1
   :widths: 24 14 14 16 10 10 10

   * - Ports
     - Check
     - Budget
     - Model arc
     - Model slack
     - Sign-off slack
     - Difference
   * - ``in_valid``, ``in_last``, ``in_data`` (66 pins)
     - setup
     - input delay 5.0
     - setup -0.062 to 1.192
     - +5.504
     - +5.379
     - +0.125
   * - ``in_valid``, ``in_last``, ``in_data`` (66 pins)
     - hold
     - input delay 0.0
     - hold 0.010 to 0.147
     - +0.179
     - +0.159
     - +0.019
   * - ``in_ready`` (1 pin)
     - setup
     - output delay 5.0
     - clock to output at 10 fF, 0.660
     - +6.894
     - +6.888
     - +0.006
   * - ``in_ready`` (1 pin)
     - hold
     - output delay 0.0
     - clock to output at 10 fF, 0.655
     - +0.229
     - +0.155
     - +0.073
   * - ``pix_valid``, ``pix_data`` (29 pins, 4 constant)
     - setup
     - output delay 3.3
     - clock to output at 10 fF, 1.631 to 1.798
     - +4.126
     - +4.035
     - +0.091
   * - ``pix_valid``, ``pix_data`` (29 pins, 4 constant)
     - hold
     - output delay 0.0
     - clock to output at 10 fF, 1.601 to 1.750
     - +0.548
     - +0.433
     - +0.115

.. list-table:: Revision A, fast_1p32V_m40C, clock references (ns, early and late)
   :header-rows: 1
   :widths: 10 12 26 16 12 12 12

   * - Clock
     - Model insertion
     - Reference register
     - First clock cell
     - First clock cell arrival
     - Reference register arrival
     - Reference from the clock pin
   * - ``fabric_clk``
     - 0.352 to 0.453
     - ``u_ingress_fifo.storage[2][8]$_DFFE_PP_/CLK``
     - ``clkbuf_0_fabric_clk/A``
     - 0.073, 0.083
     - 0.449, 0.512
     - 0.376, 0.429
   * - ``core_clk``
     - 0.788 to 1.138
     - ``u_config.camera[478]$_DFFE_PN0P_/CLK``
     - ``delaybuf_33_core_clk/A``
     - 0.065, 0.075
     - 1.068, 1.215
     - 1.003, 1.140

.. list-table:: Revision B, slow_1p08V_125C, boundary timing (ns)
   :header-rows: 1
   :widths: 24 14 14 16 10 10 10

   * - Ports
     - Check
     - Budget
     - Model arc
     - Model slack
     - Sign-off slack
     - Difference
   * - ``in_valid``, ``in_last``, ``in_data`` (66 pins)
     - setup
     - input delay 6.25
     - setup 0.010 to 3.216
     - +1.683
     - +1.441
     - +0.242
   * - ``in_valid``, ``in_last``, ``in_data`` (66 pins)
     - hold
     - input delay 0.0
     - hold -0.202 to 0.191
     - +0.622
     - +0.509
     - +0.112
   * - ``in_ready`` (1 pin)
     - setup
     - output delay 5.0
     - clock to output at 10 fF, 1.465
     - +6.636
     - +6.541
     - +0.095
   * - ``in_ready`` (1 pin)
     - hold
     - output delay 0.0
     - clock to output at 10 fF, 1.450
     - +0.537
     - +0.458
     - +0.079
   * - ``pix_valid``, ``pix_data`` (29 pins, 4 constant)
     - setup
     - output delay 4.1
     - clock to output at 10 fF, 3.884 to 4.276
     - +2.208
     - +1.985
     - +0.224
   * - ``pix_valid``, ``pix_data`` (29 pins, 4 constant)
     - hold
     - output delay 0.0
     - clock to output at 10 fF, 3.788 to 4.143
     - +1.530
     - +1.297
     - +0.234

.. list-table:: Revision B, slow_1p08V_125C, clock references (ns, early and late)
   :header-rows: 1
   :widths: 10 12 26 16 12 12 12

   * - Clock
     - Model insertion
     - Reference register
     - First clock cell
     - First clock cell arrival
     - Reference register arrival
     - Reference from the clock pin
   * - ``fabric_clk``
     - 0.738 to 0.953
     - ``u_ingress_fifo.storage[0][20]$_DFFE_PP_/CLK``
     - ``clkbuf_0_fabric_clk/A``
     - 0.184, 0.207
     - 1.047, 1.183
     - 0.863, 0.976
   * - ``core_clk``
     - 1.729 to 2.412
     - ``u_reorder_buffer.limit[6]$_DFFE_PP_/CLK``
     - ``clkbuf_0_core_clk/A``
     - 0.248, 0.280
     - 2.456, 2.782
     - 2.208, 2.501

.. list-table:: Revision B, fast_1p32V_m40C, boundary timing (ns)
   :header-rows: 1
   :widths: 24 14 14 16 10 10 10

   * - Ports
     - Check
     - Budget
     - Model arc
     - Model slack
     - Sign-off slack
     - Difference
   * - ``in_valid``, ``in_last``, ``in_data`` (66 pins)
     - setup
     - input delay 6.25
     - setup -0.062 to 1.192
     - +4.254
     - +4.129
     - +0.125
   * - ``in_valid``, ``in_last``, ``in_data`` (66 pins)
     - hold
     - input delay 0.0
     - hold 0.010 to 0.147
     - +0.179
     - +0.159
     - +0.019
   * - ``in_ready`` (1 pin)
     - setup
     - output delay 5.0
     - clock to output at 10 fF, 0.660
     - +6.894
     - +6.888
     - +0.006
   * - ``in_ready`` (1 pin)
     - hold
     - output delay 0.0
     - clock to output at 10 fF, 0.655
     - +0.229
     - +0.155
     - +0.073
   * - ``pix_valid``, ``pix_data`` (29 pins, 4 constant)
     - setup
     - output delay 4.1
     - clock to output at 10 fF, 1.642 to 1.777
     - +3.309
     - +3.263
     - +0.045
   * - ``pix_valid``, ``pix_data`` (29 pins, 4 constant)
     - hold
     - output delay 0.0
     - clock to output at 10 fF, 1.612 to 1.742
     - +0.601
     - +0.448
     - +0.153

.. list-table:: Revision B, fast_1p32V_m40C, clock references (ns, early and late)
   :header-rows: 1
   :widths: 10 12 26 16 12 12 12

   * - Clock
     - Model insertion
     - Reference register
     - First clock cell
     - First clock cell arrival
     - Reference register arrival
     - Reference from the clock pin
   * - ``fabric_clk``
     - 0.352 to 0.453
     - ``u_ingress_fifo.storage[2][8]$_DFFE_PP_/CLK``
     - ``clkbuf_0_fabric_clk/A``
     - 0.073, 0.083
     - 0.449, 0.512
     - 0.376, 0.429
   * - ``core_clk``
     - 0.792 to 1.138
     - ``lane[0].u_lane.s4_context[56]$_DFF_P_/CLK``
     - ``clkbuf_0_core_clk/A``
     - 0.103, 0.118
     - 1.064, 1.221
     - 0.961, 1.103

Cause
-----

The models are optimistic in every check, by 0.08 to 0.24 ns at the slow corner and 0.01 to
0.15 ns at the fast corner. ``write_timing_model`` leaves out the SDC's 5% derates. A model of
revision A written at the slow corner from the same inputs, with the four ``set_timing_derate``
lines taken out of the SDC, is the same as the committed one, arc for arc. A timer session on the model's own inputs and SDC gives ``in_valid``'s worst setup path a
late data delay of 3.900 ns and an early capture latency of 0.820 ns. Without the 1.05 and 0.95
derates these are 3.714 and 0.863 ns, and 3.714 - 0.863 + 0.365 (the flop's setup time) is the
model's arc of 3.216 ns.

With the derates set to 1.0 in the same sign-off session, revision A's differences fall to
-0.010 to +0.055 ns at the slow corner and -0.026 to +0.043 ns at the fast corner. What remains
comes from the ports' driving cells, whose slews the models replace with ideal edges, and from the
single clock-to-output table, which stands for the early delay at an output's hold check.

Two conventions would hide the cause. Counting the budget from the register's whole arrival,
with the clock port's driving cell in it, lets the driver's 0.2 ns offset the missing derate,
and revision A's ingress setup then differs by only +0.036 ns at the slow corner. Counting it from
the middle of the models' insertion range places it before sign-off's reference register, by up
to 0.13 ns on ``fabric_clk`` and 0.44 ns on ``core_clk`` at the slow corner.

Liberty 0.1.4 is not a cause here, since the models and this sign-off both use it. Against
release 1.0's sign-off on the flow platform's 0.1.3 the comparison was not run.

Derates carried into the models
-------------------------------

``flow/views_timing.tcl`` now reads the SDC's four ``set_timing_derate`` lines, annotates every
cell and net arc with its early delay times 0.95 and its late delay times 1.05, removes the
derates, and stops unless every port's setup and hold slack and the design's worst slacks are as
in the derated timing within 0.1 ps. ``write_timing_model`` then sees the derated delays. After
writing, each clock-to-output table is moved so that it gives the output's arrival at the SDC's
10 fF, since the writer places that arrival at the output net's own capacitance (4.2 fF at
``pix_data[5]``), and the part of the table that changes with load is scaled by 1.05. The
session stops when a table cannot be matched to its output.

We wrote both revisions' models from run11's final databases in a clone whose ``build/flow``
and ``build/revb`` held run11's ``final.odb`` and ``final.gds``, with run11's views copied into
``build/views``. The netlists, LEF and SPEF stage was up to date, so only the two timing sessions
of each revision ran, 35 to 51 s each on two threads::

    make views-build VIEWS_DB=build/flow VIEWS_OUT=build/views/revA \
        VIEWS_FUNC_SDC=constraints/puffin_ptr_func.sdc VIEWS_SHIFT_SDC=constraints/puffin_ptr_shift.sdc \
        VIEWS_PIXEL_HALF=north VIEWS_TIMING_THREADS=2
    make views-boundary BOUNDARY_REVISION=revA BOUNDARY_SIGNOFF=<revision A's sign-off folder>

and the same for revision B with its SDCs, ``build/revb`` and the south half. The session's log
at the slow corner of revision A::

    derates 0.95 0.95 early, 1.05 1.05 late
    annotated 609810 arcs, 250 slacks as derated
    worst slack max 0.03
    worst slack min 0.10
    clock-to-output tables: 76 moved by up to 0.0313 ns, slopes scaled by 1.05

``check_lef`` passed on both revisions. The sign-off side is the same as above, and the timer
session again agreed with every slack that sign-off lists. The model's slack less sign-off's,
before and after:

.. list-table:: Model slack less sign-off slack, slow_1p08V_125C (ns)
   :header-rows: 1
   :widths: 30 10 15 15 15 15

   * - Ports
     - Check
     - Revision A, before
     - Revision A, after
     - Revision B, before
     - Revision B, after
   * - ``in_valid``, ``in_last``, ``in_data``
     - setup
     - +0.242
     - +0.013
     - +0.242
     - +0.013
   * - ``in_valid``, ``in_last``, ``in_data``
     - hold
     - +0.112
     - +0.047
     - +0.112
     - +0.047
   * - ``in_ready``
     - setup
     - +0.095
     - +0.045
     - +0.095
     - +0.045
   * - ``in_ready``
     - hold
     - +0.079
     - +0.131
     - +0.079
     - +0.131
   * - ``pix_valid``, ``pix_data``
     - setup
     - +0.231
     - +0.041
     - +0.224
     - +0.041
   * - ``pix_valid``, ``pix_data``
     - hold
     - +0.240
     - +0.403
     - +0.234
     - +0.397

.. list-table:: Model slack less sign-off slack, fast_1p32V_m40C (ns)
   :header-rows: 1
   :widths: 30 10 15 15 15 15

   * - Ports
     - Check
     - Revision A, before
     - Revision A, after
     - Revision B, before
     - Revision B, after
   * - ``in_valid``, ``in_last``, ``in_data``
     - setup
     - +0.125
     - +0.031
     - +0.125
     - +0.031
   * - ``in_valid``, ``in_last``, ``in_data``
     - hold
     - +0.019
     - -0.011
     - +0.019
     - -0.011
   * - ``in_ready``
     - setup
     - +0.006
     - -0.015
     - +0.006
     - -0.015
   * - ``in_ready``
     - hold
     - +0.073
     - +0.095
     - +0.073
     - +0.095
   * - ``pix_valid``, ``pix_data``
     - setup
     - +0.091
     - +0.014
     - +0.045
     - -0.029
   * - ``pix_valid``, ``pix_data``
     - hold
     - +0.115
     - +0.183
     - +0.153
     - +0.221

The new models' arcs at the slow corner are setup 0.077 to 3.445 ns and hold -0.110 to 0.257 ns
at the ingress inputs, and clock to output at 10 fF 1.501 to 1.515 ns on ``in_ready`` and 3.917
to 4.532 ns on the pixel bus (revision A).

Early clock-to-output tables in the fast model
----------------------------------------------

A chip's timer takes the one clock-to-output table of an output for both its setup and its hold
check. A chip team times setup with the slow model and hold with the fast one, so
``flow/views_timing.tcl`` now sets the fast model's tables to the output's early arrival at 10 fF
(derated by 0.95) and scales their change with load by 0.95. The slow model keeps the late
arrival and 1.05. The writer's table is still matched to the late arrival within 0.1 ns before it
is moved, and the session stops if an early arrival lies after its late one.

The setup and hold arcs of the inputs were left as the writer gives them. The writer takes each
setup arc from the late data and early clock paths and each hold arc from the early data and late
clock paths, so both already stand for their own check, and the inputs' hold differs from
sign-off by -0.011 ns at the fast corner. The clock insertion arcs are per clock, with an early
and a late arc each, and were left as they are.

Both revisions' timing sessions were run again on run11's databases as before, two threads each,
and ``make views-boundary`` again against the same sign-off folders. The slow models came out the
same as before, byte for byte. The fast models differ only in the 76 clock-to-output tables. The
fast sessions logged::

    clock-to-output tables: 76 set to the early arrival, moved by up to 0.2326 ns, slopes scaled by 0.95

(0.2330 ns in revision B), where the move now also includes the difference between the late and
the early arrival. The timer session on sign-off's inputs agreed again with the 111 and 124 port
slacks that sign-off lists. At 10 fF the fast model now gives 0.593 to 0.596 ns to ``in_ready``
and 1.473 to 1.657 ns to the pixel bus in revision A, against 0.677 to 0.681 and 1.669 to 1.874 ns
before. The model's slack less sign-off's at the fast corner, before (late tables) and after
(early tables):

.. list-table:: Model slack less sign-off slack, fast_1p32V_m40C, early tables (ns)
   :header-rows: 1
   :widths: 30 10 15 15 15 15

   * - Ports
     - Check
     - Revision A, before
     - Revision A, after
     - Revision B, before
     - Revision B, after
   * - ``in_valid``, ``in_last``, ``in_data``
     - setup
     - +0.031
     - +0.031
     - +0.031
     - +0.031
   * - ``in_valid``, ``in_last``, ``in_data``
     - hold
     - -0.011
     - -0.011
     - -0.011
     - -0.011
   * - ``in_ready``
     - setup
     - -0.015
     - +0.071
     - -0.015
     - +0.071
   * - ``in_ready``
     - hold
     - +0.095
     - +0.012
     - +0.095
     - +0.012
   * - ``pix_valid``, ``pix_data``
     - setup
     - +0.014
     - +0.231
     - -0.029
     - +0.187
   * - ``pix_valid``, ``pix_data``
     - hold
     - +0.183
     - -0.013
     - +0.221
     - +0.025

The slow corner is unchanged (the "after" columns of the slow-corner table in the previous
section). The fast model's output setup is now optimistic by 0.071 to 0.231 ns, so it is not to
be used for setup. Sign-off has 3.263 ns or more of setup slack on these outputs at the fast
corner, against 1.985 ns or more at the slow corner.

What remains
------------

The models now match the timer on their own conditions. In a separate session on the views'
inputs (layout, Liberty, SPEF and the models' SDC with its derates, ideal edges at the ports) with
every ingress and output budget set to zero, the setup and hold arcs of all 66 ingress inputs and
the clock-to-output delays of ``in_ready`` and the pixel bus at 10 fF agree with the revision A
models within 0.1 ps at both corners. With output loads of 1, 5, 50, 200 and 300 fF, each set
before the parasitics are read, the clock-to-output tables agree within 2 ps up to 50 fF and are
up to 0.011 ns (slow) and 0.013 ns (fast) below the timer at 300 fF. A like session for the fast
model's early tables of revision A, at 1, 10, 50 and 300 fF and with the output loads also in the
SDC, agrees with the timer's early arrival within 0.3 ps up to 50 fF and falls 0.011 ns below it
at 300 fF.

Every check that a model is used for (setup with the slow model, hold with the fast one) and the
inputs' setup and hold at both corners differ from sign-off by -0.013 to +0.047 ns, because
sign-off drives every input with the SDC's ``sg13g2_buf_4`` while the models take an ideal edge.
The buffer's slow edge at the clock pins delays the first clock buffers beyond the buffer's own
delay, which the comparison already removes. The same session, with and without the driving cell
on the two clock ports, puts sign-off's reference registers later than the models do:

.. list-table:: Arrival at the reference register from the clock pin (ns, early and late)
   :header-rows: 1
   :widths: 14 12 24 24

   * - Corner
     - Clock
     - Ideal edge, as the models
     - Sign-off less the driving cell
   * - slow
     - ``fabric_clk``
     - 0.821, 0.931
     - 0.863, 0.976
   * - slow
     - ``core_clk``
     - 2.169, 2.457
     - 2.206, 2.498
   * - fast
     - ``fabric_clk``
     - 0.388, 0.444
     - 0.376, 0.429
   * - fast
     - ``core_clk``
     - 0.987, 1.122
     - 1.003, 1.140

At the slow corner the late figures account for the output setup rows (0.045 ns against +0.045 on
``in_ready``, 0.041 ns against +0.041 on the pixel bus) and for the inputs' hold row (0.045 ns
against +0.047). In the inputs' setup the early clock makes the model pessimistic by 0.042 ns,
and the ideal edge at the data pins makes it optimistic, which leaves +0.013 ns. At the fast
corner the early figures account for the output hold rows (0.012 ns against +0.012 on
``in_ready``, -0.016 ns against -0.013 on the pixel bus in revision A).

Two checks stay apart from sign-off, and neither is one that its model is used for. Output hold
with the slow model, whose tables carry the late arrival, is 0.131 ns larger than in sign-off on
``in_ready`` and 0.397 to 0.403 ns larger on the pixel bus. Output setup with the fast model,
whose tables carry the early arrival, is 0.071 to 0.231 ns larger. The integration notes say
which model is for which check, and that output hold at the slow corner is taken from the
block's sign-off.

Checks seen failing
-------------------

Each check of the new session was run once on a bad SDC at the slow corner of revision A:

- a late cell derate with ``-data`` stops the session with ``views: the model cannot carry
  'set_timing_derate -late 1.05 -cell_delay -data'``;
- the four derates moved into a file that the SDC sources, which the session cannot see, stop it
  with ``views: the annotated delays do not give the derated slacks`` and a list of ports (for
  example ``scan_out[0] max: derated 6.188249, annotated 6.232858``);
- outputs loaded with 0.5 pF, beyond the tables' 0.3 pF, stop it with ``views: the cell_rise
  table of in_ready has no load points around 0.4999999980020986 pF``.

At the fast corner of revision A, an early cell derate of 1.2 (above the late 1.05) stops the
session with ``views: in_ready has an early arrival of 0.7353896380735137 ns after its late
0.6810579877836176 ns``.

The two timing sessions of revision A were run a second time and wrote the same Liberty files,
byte for byte.

Not checked
-----------

- Shift mode, the scan ports and the resets.
- The models' arcs at clock and data slews other than the ideal edge.
- The checks on a table's move (over 0.1 ns) and on outputs clocked by more than one clock edge,
  which were not seen failing.
- A chip-level timer reading the models with its own derate set to 1.0 on the block's instance.
- The early tables of the fast model of revision B at loads other than 10 fF.
- The committed ``views/`` files, which still hold release 1.0's models. Sign-off's comparison of
  the committed views with the rebuilt ones fails until they are refreshed with
  ``make views-commit`` from a release build.
- Release 1.1's views, which ``make views-boundary`` must check again once they are built.
