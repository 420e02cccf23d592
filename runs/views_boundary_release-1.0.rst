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

Not checked
-----------

- Shift mode, the scan ports and the resets.
- The models' tables at loads other than 10 fF and at input slews other than the ideal edge.
- Release 1.1's views, which ``make views-boundary`` must check again once they are built.
