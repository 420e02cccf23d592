# Puffin-PTR

Puffin-PTR is the predicted terrain image renderer of a lunar lander navigation processor. From
the predicted pose it renders the image that the camera should see, so that the correlator
downstream can match it against the live frame. The host streams configuration groups and
64 x 64-post terrain tiles over a 64-bit ingress port (80 MHz fabric clock). One march lane of
eight ray contexts marches each pixel's ray through the tile, bisects the crossing and casts a
shadow ray toward the sun, and the shader returns a 32-bit pixel word (intensity, range, flags)
per pixel in raster order on the 120 MHz core clock. The block is flat, in IHP SG13G2, with eight
SRAM macros, and is built by the project's own Yosys and OpenROAD Tcl flow. It ships in two
revisions: revision A, and revision B, the chip floorplan change order, made as an ECO script on
revision A's routed database.

![Revision A, run13](runs/run13.png)

Revision A's GDS from run13 (`make layout-image`): elevation banks in a north and a south row,
albedo banks in the east column, ingress pins west, pixel pins east at the north channel, clocks
and scan through the south gap. Revision B moves the pixel pins to the south channel.

## Targets and results

Every figure below comes from run13, the release 1.1 run (`runs/run13.rst`, `runs/release-1.1.rst`):
`make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=10` on a clean clone of commit `e98cf31`, from an
empty `build/`, with nothing resumed. It built revision A, its views, sign-off and the project's
checks, then revision B's ECO, its views, sign-off and checks, in 102 minutes. Sign-off times both
revisions on the kit's standard-cell Liberty, revision 0.1.4, at every corner, the library that
the flow builds with and the views are written from (`doc/plan.rst`, Cell libraries). The flow
gives the same files in every checkout: a clean clone of `82b37fe` (run12) built revision A byte
for byte as run13 did. The figures are recorded in `runs/signoff.csv`, and the release run,
`signoff run --release` on both configurations against them, is in `runs/release-1.1.rst`.

Release 1.0 is commit `1bbfeb8`. It was signed off on the flow platform's copy of the Liberty,
revision 0.1.3; `git checkout 1bbfeb8` and `make signoff` rebuild it, and its figures stay in
`runs/release-1.0.rst` and `runs/run11.rst`. On Liberty 0.1.4 its databases fail sign-off on
fast-corner hold (-0.016 ns) and shift-mode recovery (-0.025 ns), `runs/release-1.1-before.rst`.

| Target | Specification | Revision A | Revision B |
|---|---|---|---|
| Core clock, setup | 8.333 ns (120 MHz) at the slow corner with 5% OCV | +0.098 ns in `func`, +1.312 ns in `shift` (release 1.0: +0.244 and +0.035 ns on Liberty 0.1.3) | +0.098 ns in `func`, +1.312 ns in `shift` |
| Fabric clock, setup | 12.5 ns (80 MHz) | met (inside the figures above) | met |
| Hold | slow and fast corners | +0.032 ns (fast corner) | +0.031 ns (fast corner) |
| Flow's own final timing | agrees with sign-off in sign | setup +0.098, hold +0.032 ns, no negative slack in either mode at either corner (`make check-flow-timing`) | setup +0.098, hold +0.031 ns, none negative (`make check-revb-flow-timing`) |
| Ingress input delay | 5.0 ns (A), 6.25 ns (B) | met (sign-off `sdc`, `slack`) | +1.408 ns in sign-off's timing, +1.401 ns in the flow's, at 6.25 ns, slow corner (`eco/revb_timing.tcl`; sign-off cannot take the budget) |
| Pixel bus output delay | 3.3 ns (A), 4.1 ns (B) | met (sign-off `sdc`, `slack`) | +1.936 ns in sign-off's timing, +1.979 ns in the flow's, at 4.1 ns, slow corner (`eco/revb_timing.tcl`; sign-off cannot take the budget) |
| Pixel pins | north half of the east edge (A), south half (B) | north, at channel chN | south, at channel chS |
| Changed instances | at most 5% added or moved | | 137 of 63,349 moved (0.22%), none added, resized or removed |
| Clock wires | frozen by the change order | | every one of 1,694 clock nets wired as in revision A (`make check-revb-clock-wires`); one signal net beside a moved cell rerouted with the 166 of the edit |
| Equivalence | revision B to revision A and to the RTL | | sign-off `equiv` (7,892 of 7,892 registers) and `rtl` pass |
| Throughput | one pixel per 48 cycles | 39.8 cycles per pixel (one lane) | the same RTL |
| Size | about 31,000 cells | 44,961 logic cells, 47,507 after synthesis, 63,349 placed | 63,349 placed |
| Utilization | 53% at the start | 53.1% at the floorplan, 60.2% final | the same |
| Outline | rectangle, 1.6:1, fixed at RTL freeze | die 2,358.72 x 1,474.20 um (1.600:1), core 2,293.44 x 1,436.40 um | the same |
| Static IR drop | 3% per rail | 0.103% (1.232 mV) fed at the chip's strap crossings | 0.103% (1.232 mV) |
| Latency, lane loop | 8 cycles | 8 (RTL assertion, netlist register depth) | 8 |
| Latency, reorder buffer to pins | 3 cycles | 3 | 3 |
| Layers | signals Metal1 to Metal5, grid to TopMetal1, nothing on TopMetal2 | met | met |
| Clock skew | (review finding DR-17) | 0.255 ns (0.249 ns in release 1.0) | 0.255 ns; the pixel port registers' eight leaf nets carry 43.5 fF of wire against 40.4 fF before the ECO (slow corner), latency 2.759 to 2.766 ns |
| Antennas | kit's rules | sign-off `antenna` passes; the kit's deck in its strict form marks no gate (`make antenna-strict`) | the same (`make antenna-strict-revb`) |
| DRC, LVS | no marker | 0 markers, LVS passes | 0 markers, LVS passes |
| Kit's extra DRC rules | run once on the final GDS | 862 rules, 0 markers (`make drc-extra`) | 862 rules, 0 markers (`make drc-extra-revb`) |
| Power | | 92.3 mW on the workload (91.3 mW in release 1.0 on Liberty 0.1.3) | 92.3 mW |
| Bench | every run passes | 10 of 10, also on both netlists | 10 of 10 on both netlists |
| Coverage | 90% lines and branches | 99.4% lines, 98.2% branches | the same RTL |
| Mutants | 85% in all, 70% in control | 30 of 30, 19 of 20 | the same RTL |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks; `--release` 30 with `record` | SIGNOFF OPEN, 29 checks pass with `frozen`, `sdc` open (tool); `--release` fails on `sdc` alone, 30 pass with `record` |

## Status

Closed at release 1.1:
- sign-off on the one standard-cell Liberty that the flow, its repairs and the views use, the
  kit's revision 0.1.4 at every corner (`signoff/puffin_ptr_corners.toml`). The change from
  0.1.3 and the flow-to-sign-off difference on release 1.0's database are in `doc/plan.rst` and
  `runs/release-1.1-before.rst`;
- the flow's timing agrees with sign-off's: the ECO stage and the final report time both modes at
  both corners on the extraction that sign-off uses, the ECO repairs hold as well as setup and
  slew, and its margins are derived from the measured differences (`doc/plan.rst`, Timing
  margins). On run13 the flow's worst setup, recovery and hold equal sign-off's to the
  picosecond;
- the core reset's planned buffer tree, which took the shift-mode recovery path from -0.025 ns to
  +1.312 ns (`runs/run12.rst`);
- revision A: SIGNOFF PASS on Liberty 0.1.4 from one `make signoff` on a clean checkout (run13), every project check passing, and `signoff run --release` passing;
- revision B: its ECO on revision A's new database with every other wire held, no clock wire
  moved (`runs/revb_held.rst`, `make check-revb-clock-wires`), every sign-off check but `sdc` and
  every project check passing;
- the views of both revisions, rebuilt and committed, with the SDC's 5% derates in the timing
  models and their boundary timing compared with sign-off's (`runs/release-1.1.rst`,
  `doc/integration.rst`).

Closed at release 1.0 and kept: the specification (`doc/plan.rst`, `doc/interface.rst`), the
reference and performance models (`doc/model.rst`) and the review table
(`doc/design_review.rst`), every finding with the test or run that covers it; the full-size RTL,
frozen at `551681e` except for the tile writer's write stage (`f734cda`); the SRAM input diodes
(`runs/run10.rst`).

Open (`signoff/pending`):
- revision B's port budgets, a limit of the tool, so revision B is SIGNOFF OPEN and not signed
  off. Its configuration states the 6.25 ns ingress and 4.1 ns pixel bus budgets in ns, as the
  change order gives them, and the locked limits' own `in_*` and `pix_*` entries bind those ports
  before any later entry: sign-off 1.6d refuses both entries as never reached, even from a file
  included ahead of the locked one, and its `sdc` check fails its 9 port items. Tried again on
  2026-12-26 with the same sign-off 1.6d, with the same result. Two project checks stand in:
  `eco/revb_timing.tcl` fails on a budget other than 4.1 and 6.25 ns or on negative slack at
  either corner, and `make check-revb-sdc` fails unless revision B's SDCs equal revision A's,
  which sign-off judges in full, but for the two budgets.

Known weaknesses:
- Hold is the thinnest margin: +0.032 ns at the fast corner, a tile writer path into an SRAM, and
  29 scan inputs lie under +0.06 ns, where a flop on a gated clock branch launches into the next
  flop of its chain on a free leaf. The ECO holds hold at 0.025 ns, release 1.0's floor, and no
  more.
- Functional setup is +0.098 ns, against +0.244 ns in release 1.0: Liberty 0.1.4's capacitance
  ranges cost 0.21 ns on the long lane path, and the ECO sized one cell to recover it.
- Each output of a timing model has one clock-to-output table, the late arrival in the slow model
  and the early one in the fast model, so the slow model is for setup only and the fast model for
  hold only; output hold at the slow corner is taken from the block's sign-off
  (`runs/release-1.1.rst`, `doc/integration.rst`).
- The reroute of revision B releases a held signal net only where the router marks it, so another
  database may release more; it stops rather than release a clock net (`runs/revb_held.rst`).
- The repeaters that the resizer adds on the reset tree's trunk wires are not planned, so the
  tree's depth (ten buffers at the deepest load) can change with placement.
- The control mutant that survives takes a hit verdict's range as well as a miss's; the entry
  then receives the same value twice, which no port can show (`tb/README.rst`).
- Every flop without a reset needs a tie cell on its clear pin (about 6,100), because the kit's
  only scan flops have a clear.
- The repeatable build rests on Yosys's `splitnets` seeing its design in the order that it was
  read from a file (`flow/synth.tcl`); run8's two clones, run11 against run9, and run12's clean
  clone against run13 show it for this Yosys and OpenROAD, at eight threads.

The block is flat, so there is no separate flat-timing script: sign-off's timing is the flat
timing.

## Use

The project needs these tools on the path: `signoff` (the project's sign-off), Yosys with
`read_slang`, OpenROAD, Verilator 5, Icarus Verilog, KLayout and Python 3, with the IHP SG13G2
kit under `$PDK_ROOT` and the flow's platform data under `$FLOW_HOME`.

The test command is `make test`: the reference model's self-test, a check that the committed test
cases are what the generator writes, the four-state reset simulation and the testbench under
`signoff run --only lock,design,bench`. CI (`.ci/run`) adds the mutants and coverage, the flow
through placement with its checks and `signoff run --early` on the placed database.

| Command | Result |
|---|---|
| `make test` | functional tests |
| `make mutants`, `make coverage` | mutant and coverage runs of signoff |
| `make flow-place` | synthesis, floorplan, power grid and placement in `build/flow/` |
| `make flow-ci` | the flow through placement and its checks |
| `make flow-gds` | revision A to GDS in `build/flow/` |
| `make flow-final-timing`, `make check-flow-timing` | the flow's own final timing of revision A, both modes at both corners; the check fails on any negative slack |
| `make revb` | revision B's ECO on revision A's database, in `build/revb/`, with every wire outside the change held |
| `make check-revb-clock-wires` | every clock net's wiring in revision B's DEF against revision A's |
| `make views` | hand-off views of both revisions in `build/views/revA` and `build/views/revB` |
| `make views-commit` | copies the rebuilt LEF and Liberty into `views/` |
| `make views-boundary` | one revision's timing models against its sign-off's port timing at both corners (`BOUNDARY_VIEWS`, `BOUNDARY_SIGNOFF`, `BOUNDARY_REVISION`) |
| `make signoff` | both revisions to GDS, their views, `signoff run` on each configuration and the project's own checks on each |
| `make drc-extra`, `make drc-extra-revb` | the kit's extra DRC rules on revision A's or revision B's GDS, outside `make signoff` |
| `make antenna-strict`, `make antenna-strict-revb` | the strict form of the kit's antenna deck on revision A's or revision B's GDS, outside `make signoff` (about 17 minutes on one core); fails while a gate is marked |
| `make liberty-compare` | the flow platform's standard-cell Liberty (revision 0.1.3) against the kit's (0.1.4) at the slow, typical and fast corners |
| `make timing-split` | sign-off's worst endpoints timed under each step from the flow's own timing to sign-off's, after `make signoff` |

`build/` holds every result and is never committed. The views of each revision are the GDS, the
netlist without and with supply pins, the LEF abstract, Liberty timing models at the slow and
fast corners, SPEF at both corners and the SDC of each mode. The LEF and Liberty files are
committed under `views/` and sign-off holds them to the rebuilt ones. `doc/integration.rst` has
the chip team's notes.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `tests/cases/` | testbench and its generated cases |
| `model/` | bit-exact reference model and performance model |
| `constraints/` | one SDC per mode and revision |
| `flow/` | synthesis, scan, floorplan, power grid, placement, clock tree, routing, ECO, finishing and view scripts |
| `eco/` | revision B's ECO |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, locked limits and open items |
| `views/` | committed LEF and Liberty of both revisions |
| `doc/` | plan, interface, integration notes, models, review table |
| `runs/` | run table, run records and layout pictures |
