run21: the repaired ingress reset, development layout
======================================================

run21 built both revisions from the repaired RTL in a clone at 8 threads (``make signoff
SIGNOFF_JOBS=10`` on a development commit holding ``d2e7f55``'s RTL, constraints and sign-off
configuration, with the testbench of release 1.2). It gave the views and revision B's frozen
list that ``986992b`` commits, and the release run (run22) rebuilds it from an empty ``build/``.

Cause and fix
-------------

Two faults showed at the moment a reset was asserted:

- ``in_ready`` had no clear pin. It fell only on the fabric edge after the core reset's two-flop
  synchronizer (up to three edges) or the fabric reset's (one edge) had seen the assertion, so a
  host streaming at full rate had words taken and lost on those edges.
- A fabric reset cleared the FIFO's write pointer asynchronously, while the push qualifiers fell
  through other flops. With the qualifier's clear 0.3 ns behind the pointer's, an edge just after
  the assertion wrote a new word into an unread slot, and the core parsed it in place of the old
  one. Zero-delay simulation and static timing cannot show this.

Either reset pin now clears ``in_ready`` at once, and every release finds its input low. The
write pointer and the drop bit clear synchronously on a fabric edge, from the core reset's fabric
synchronizer (which lost its clear pin) and from a new fabric synchronizer of the fabric reset pin,
while the push qualifiers still fall at once. A push that the assertion lets through writes a slot
that the core side cannot read yet.

Tests before and after
----------------------

.. list-table::
   :header-rows: 1

   * - Test
     - Release 1.2 RTL (``a5dbca9``)
     - Repaired RTL
   * - ``make fifo-race``, 3,456 cases with a 0.3 ns lag on the push qualifiers
     - FIFO RACE FAIL: in 294 of 3456 cases the core read a word in place of another
     - FIFO RACE PASS: 3456 cases, the core read every word in order
   * - bench, 12 runs
     - 7 runs fail, e.g. ``test=reset_stream``: word taken on fabric edge 2401 with
       ``fabric_rst_n`` asserted
     - 12 of 12 pass
   * - coverage, lines and branches
     - 99.38%, 98.15%
     - 99.39%, 97.94%
   * - mutants, all and control
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20

The release 1.2 RTL ran in a scratch folder with a port adapter for the FIFO simulation. One case
of the old RTL's failures::

    case 145 (fabric reset 0.10 ns before an edge after 10 words, reader never held, core skew 0.0 ns): the core read word 10 where word 8 (or word 11, the first after the release) was due

The drop bit's ``accept`` arm is no longer reachable, because ``in_ready`` is low whenever
``core_clear_n`` is, so that branch stays uncovered. The bench has no reset that falls within
1 ps of a clock edge, so the window before an edge in which a reset may or may not stop a
transfer is not simulated.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - run20 (release 1.2)
     - run21
   * - synthesis
     - 39,538 cells, 773,713 um2
     - 39,504 cells, 773,764 um2
   * - placement
     - 877 shared clear ties for 5,767 pins
     - 881 for 5,778 pins
   * - clock tree, setup WNS
     - +0.565 ns
     - +0.603 ns, 1,584 hold buffers
   * - global route, setup WNS after repair
     - -0.226 ns, no overflow
     - -0.177 ns, no overflow
   * - detailed route
     - 18.2 min, 0 markers, 0 antenna violations
     - 22.1 min, 0 markers, 0 antenna violations
   * - routed and extracted, setup and hold
     - -0.255 ns, -0.054 ns (fast)
     - -0.100 ns, -0.049 ns (fast)
   * - ECO
     - 5 resized, 72 new cells
     - 8 resized, 235 new cells (229 hold, 6 slew)
   * - final, ``func`` slow setup, fast hold
     - +0.037 ns, +0.026 ns
     - +0.061 ns, +0.025 ns
   * - final, ``shift`` slow setup
     - +1.584 ns
     - +0.443 ns

Revision B's ECO moved the same 121 port cells and removed 3 antenna diodes (run20: 1), and its
held-wire reroute took 8 minutes.

The ``shift`` setup figure is a recovery check. Its worst path runs from ``core_rst_n`` through the
test-mode bypass to the reorder buffer's clear pins, bounded by the reset's 8.333 ns limit. The pin
net now also feeds ``in_ready``'s clear at the ingress corner, and it is buffered by a string of
four repeaters (1.1 ns) before it splits::

    Startpoint: core_rst_n (input port clocked by core_clk)
    Endpoint: u_reorder_buffer.read_valid$_DFF_PN0_
        3.1822 ^ core_rst_n (in)
        4.2604 ^ wire18545/X (sg13g2_buf_4)
        4.8477 ^ reset_tree_root/X (sg13g2_buf_16)
        7.6257 ^ u_reorder_buffer.read_valid$_DFF_PN0_/RESET_B (sg13g2_sdfrbpq_1)
        0.4507   slack (MET)

The fall of ``in_ready`` from each reset pin, which sign-off does not time (``make
check-ready-clear``, clear-to-output arcs on)::

    core_rst_n to in_ready, slow corner: 2.619 ns (bound 3.300 ns)
    core_rst_n to in_ready, fast corner: 1.028 ns (bound 3.300 ns)
    fabric_rst_n to in_ready, slow corner: 2.566 ns (bound 3.300 ns)
    fabric_rst_n to in_ready, fast corner: 1.012 ns (bound 3.300 ns)

With the bound set to 2.0 ns, the check failed on both slow-corner paths.

Sign-off
--------

Revision A: 24 checks passed. ``bench``, ``gatesim``, ``coverage`` and ``mutants`` failed on the
release 1.2 testbench (its old ``in_ready`` checks), ``rebuilt`` on the old views and ``record`` on
``excepted_endpoints`` (4,718 against 4,730). ``crossings`` passed with the new entries, and so
did ``slack``, ``clocks``, ``equiv``, ``electrical``, ``power`` (64.92 mW), ``drc`` and ``lvs``.
Revision B failed the same checks and ``frozen``, on the old frozen list, with ``sdc`` open on its
``tool:`` row. Every project check passed on both but ``check-revb-frozen``, on the same list.
