run7: a clean checkout does not rebuild the committed views
============================================================

run7 is ``make signoff SIGNOFF_JOBS=6`` on a clean clone of commit ``ca6364b``, from an empty
``build/``, with no stage resumed. It built revision A to GDS, its views, sign-off and the
project's checks, then revision B's ECO, its views, sign-off and checks, in 98 minutes 50 seconds
of wall time on eight threads.

Verdict
-------

::

    SIGNOFF FAIL puffin_ptr (not signed off): 29 passed; failed: rebuilt; not applicable: lock,
    frozen, levels, faults
    project checks open: none, failed: none
    SIGNOFF FAIL puffin_ptr_revb (not signed off): 30 passed; failed: rebuilt; not applicable:
    lock, levels, faults
    revision B project checks open: none, failed: none

Every check of the design passed on both revisions. ``rebuilt`` failed on both revisions'
Liberty models; both LEF files equalled the committed ones::

    views/revA/puffin_ptr_slow_1p08V_125C.lib: 289 entries differ from
    build/views/revA/puffin_ptr_slow_1p08V_125C.lib: puffin_ptr/core_clk/capacitance (0.1719
    against 0.1767), ..., puffin_ptr/core_rst_n/timing/rise_constraint/values (-0.16078 against
    -0.15484) and 284 more

``lock`` is not applicable in a clone outside the project's own folder. Revision B ran with the
configuration of ``ca6364b``, whose port entries in percent bound no port (``runs/revb.rst``).

.. list-table:: Sign-off figures, run6 against run7
   :header-rows: 1

   * - Figure
     - run6
     - run7
   * - Setup, slow corner, ``func``; over both modes
     - +0.309 ns; +0.077 ns
     - +0.310 ns; +0.103 ns
   * - Hold, fast corner (revision A; revision B)
     - +0.048 ns; +0.045 ns
     - +0.048 ns; +0.045 ns
   * - Clock skew, port skew
     - 0.271 ns, 0.129 ns
     - 0.268 ns, 0.130 ns
   * - Placed cells
     - 62,883
     - 62,881
   * - Static IR drop, power
     - 0.101%, 91.4 mW
     - 0.101%, 91.5 mW
   * - Revision B: cells moved, nets rerouted
     - 137, 210
     - 137, 212

Cause
-----

The two netlists of synthesis differ. run6's and run7's ``synth.v`` have the same cell counts
and differ in 10,354 lines: the buffers that ``insbuf`` puts between two wires of one net join
other wire pairs and carry other numbers. Placement, the clock tree and global routing gave the
same logs, and detailed routing then diverged in its first iteration (13,162 against 13,299
violations at its end). The ECO stage buffered eight nets in three rounds in run6 and five nets in
one round in run7, and the timing models of the rebuilt views moved by a few ps.

Three more runs of synthesis in one checkout gave three more netlists. Writing the design after
each step of two runs showed them equal after generic synthesis and different after ``splitnets``,
which orders the wires that it makes by the addresses of the old ones in memory. Run from the
design written after generic synthesis, ``splitnets`` and every later step gave the same netlist
each time. Synthesis is now two Yosys processes, the second reading the first one's design from
its file (``9f7c87c``). Three checkouts at three paths then gave one netlist, with the same cell
counts as before.

Checks outside sign-off
-----------------------

- The kit's extra DRC rules on revision B's GDS from run6's database (``make drc-extra-revb``,
  four jobs, 2,386 s): 862 rules, no marker.
- The strict antenna deck (``make antenna-strict``, 763 s a run) marks 12 gate polygons, in
  pairs, inside four SRAMs of run6's GDS: ``u_elev_bank1``, ``u_elev_bank2`` (three pairs),
  ``u_elev_bank3`` and ``u_albedo_bank3``, with cumulative Metal2 ratios from 200.9 to 223.6
  against the limit of 200. Revision B's GDS on run6's database gives the same list. On run7's
  GDS the four largest are the same, the pair in ``u_elev_bank1`` (207.8) is not marked, and a
  second pair in ``u_elev_bank3`` is (202.2). Each gate is marked at Metal2 and again at every
  layer above it, 72 markers in all, and no gate outside an SRAM is marked::

      FAIL Ant.b_Metal2 gate polygon at (406.965, 166.130) um: cumulative ratio 223.6, limit 200
      FAIL Ant.b_Metal2 gate polygon at (2099.845, 170.790) um: cumulative ratio 223.4, limit 200

  OpenROAD's antenna check and sign-off's pass them. The gates at x = 406.965 um lie 2 um beside
  the pin ``u_elev_bank2.u_sram/A_ADDR[6]``, 44 um inside the SRAM. In run6's DEF its net leaves
  the pin on a Metal2 run of 160.75 um (from y = 210.11 to 370.86 um) before it reaches Metal3
  and, through it, its driver ``wire17793``. OpenROAD's report gives that run a Metal2 ratio of
  160.1 (32.15 um2 over the pin's gate area of 0.2009 um2) and leaves out the pin's
  ``ANTENNAPARTIALMETALAREA`` of 10.95 um2 from the SRAM's LEF, which adds 54.5; the deck, which
  also sees the SRAM's own metal, reads 223.6. The other marked gates were not traced to their
  pins. No
  diode was added, and the item stays open (``signoff/pending``): a diode beside each SRAM input
  whose Metal2 run, with the pin's partial area, comes near the limit is the remedy that the
  analysis points to; a trial of it on run8's database is in ``runs/run9.rst``.

``scripts/antenna_strict.py``, which reads the deck's report, failed on the report of run6's GDS
read with another top cell name and on a report cut short, and passed on the trial layout of
``runs/run9.rst``.
