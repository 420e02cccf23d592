be06: slew ECO on the routed database
=====================================

The routed database of run3 still had slew misses at the slow corner. A few single weak gates
(o21ai_1 and similar) in the albedo channel drive long runs of about 440 um, whose extracted load
is about three times the placement estimate that repair works from. We added an ``eco`` stage
between ``route`` and ``final``, and ran it on a copy of run3's ``route.odb``.

The stage has three steps, each with its own stamp:

- ``eco_before`` extracts the routed database, scales the capacitance by 1.12 at the slow corner
  and 0.88 at the fast one as sign-off does, and lists every slew, capacitance and fanout
  violator in both modes. The slew limit is tightened by 5%. The shift mode is checked by
  switching the case analysis of ``scan_en`` and ``test_mode``, which is the only difference
  between the two SDCs that matters here.
- ``eco_edit`` puts an ``sg13g2_buf_8`` beside the driver of each violating net (the farther
  half of the loads where the fanout is over 8), legalizes only the new cells with every other
  cell locked, puts the fill back, destroys the wires of the touched nets and reroutes them
  incrementally. Antennas are repaired on routed wires as in ``route``.
- ``eco`` extracts again and fails on any remaining violator or on slack more than 5 ps worse
  at either corner. Otherwise it passes the database on as ``eco.odb``, which ``final`` reads.

A database without violators is copied through unchanged.

Extraction must not share a session with routing. Our first attempts extracted in the same
session ahead of the edit, and the detailed router then stopped with DRT-1010 on wires at the
SRAM and block pins and reported 412,000 violations. In separate sessions the reroute started at
279 violations and was clean after one iteration.

Eight nets were buffered::

    eco: sg13g2_buf_8 at 2195.3 958.2 on _34216_, func:slew shift:slew
    eco: sg13g2_buf_8 at 2137.8 954.6 on net21945, func:slew shift:slew

The rerouted runs now start at a strong buffer, and three of them then broke the antenna rule
at their far gates. One round of ``repair_antennas`` added three diodes and cleared them.

Results
-------

The figures come from the stage's own extraction. The before column reads the slew against the
tightened limit of 2.38 ns.

.. list-table::
   :header-rows: 1

   * - Figure
     - route.odb
     - eco.odb
   * - Slew violators, pins (both modes)
     - 16
     - 0
   * - Worst slew, slow (ns)
     - 3.47 (``_72258_/Y``)
     - under 2.38
   * - Capacitance and fanout violators
     - 0
     - 0
   * - Setup WNS, slow / fast (ns)
     - -0.462 / +3.837
     - -0.457 / +3.840
   * - Hold WNS, slow / fast (ns)
     - +0.255 / +0.057
     - +0.255 / +0.057
   * - Antenna violations, router markers
     - 0, 0
     - 0, 0

Sign-off on ``eco.odb`` with ``--only electrical,slack,routing,antenna``::

    PASS  antenna      1 of 1 items passed, 43 s
    PASS  electrical   19 of 19 items passed, 88 s
    FAIL  slack        38 of 39 items passed, 88 s
            fail setup/func/slow_1p08V_125C: -0.32788 ns (at least 0), u_tile_writer.head$_DFFE_PN0P_/Q
            to u_albedo_bank2.u_sram/A_ADDR[8]; 1 of 16108 endpoints miss, by 0.3279 ns in all
    PASS  routing      6 of 6 items passed, 193 s

Hold at sign-off is +0.084 ns.

The stage took 11 minutes on eight threads: 54 s before, 549 s for the edit (two detailed routes
of about four minutes, the second for the antenna diodes) and 63 s after.

Open points
-----------

- Setup at the slow corner misses on run3's routed database before and after the ECO (one
  endpoint, -0.328 ns at sign-off). The path to ``u_albedo_bank2.u_sram/A_ADDR[8]`` has the
  same cause as the slew misses, but stays under the slew limit. Two weak drivers on long runs
  take 2.6 ns of it (``place9062`` a buf_1 at 229 fF and 1.44 ns, ``_53054_`` a nand2_1 at
  212 fF and 1.96 ns). The ECO does not buffer such nets yet.
- In run3 each SRAM tie cell shared its name with its net, so the SPEF reader warned (STA-1652)
  on the tie nets' inner nodes and ``final`` stopped. Our runs on run3's database suppressed the
  warning. The tie cells now have names of their own, so the stage reads the SPEF unsuppressed,
  and that was not run again.
- ``make signoff`` was not run end to end with the new stage. The stages were run one by one
  with ``flow/stage.sh`` on the copy.
