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

![Revision A, run11](runs/run11.png)

Revision A's GDS from run11 (`make layout-image`): elevation banks in a north and a south row,
albedo banks in the east column, ingress pins west, pixel pins east at the north channel, clocks
and scan through the south gap. Revision B moves the pixel pins to the south channel.

## Targets and results

Every figure below comes from run11 (`runs/run11.rst`): `make signoff SIGNOFF_FLAGS=--record` on a
clean clone of commit `29314a6`, from an empty `build/`, with nothing resumed. It built revision
A, its views, sign-off and the project's checks, then revision B's ECO, its views, sign-off and
checks, in 109 minutes 20 seconds. Revision B's sign-off failed there on its list of frozen
exceptions alone, which named two removed antenna diodes that sign-off does not count as changes;
`6dffdd9` corrected the list, and `make signoff-revb` ran again in the same clone on the same
database. The flow gives the same files in every checkout: run8 built both revisions in two clean
clones at two paths, byte for byte alike (`runs/run8.rst`), and run11's layout is run10's. The
figures are recorded in `runs/signoff.csv` (`7f5239b`), and the release run, `signoff run --release` on
both configurations against them, is in `runs/release-1.0.rst`.

| Target | Specification | Revision A | Revision B |
|---|---|---|---|
| Core clock, setup | 8.333 ns (120 MHz) at the slow corner with 5% OCV | +0.244 ns in `func`, +0.035 ns over both modes | +0.244 ns in `func`, +0.034 ns over both modes |
| Fabric clock, setup | 12.5 ns (80 MHz) | met (inside the figures above) | met |
| Hold | slow and fast corners | +0.023 ns (fast corner) | +0.023 ns (fast corner) |
| Ingress input delay | 5.0 ns (A), 6.25 ns (B) | met (sign-off `sdc`, `slack`) | +1.437 ns at 6.25 ns, slow corner (`eco/revb_timing.tcl`; sign-off cannot take the budget) |
| Pixel bus output delay | 3.3 ns (A), 4.1 ns (B) | met (sign-off `sdc`, `slack`) | +1.987 ns at 4.1 ns in sign-off's timing, +2.048 ns in the flow's (slow corner; sign-off cannot take the budget) |
| Pixel pins | north half of the east edge (A), south half (B) | north, at channel chN | south, at channel chS |
| Changed instances | at most 5% added or moved | | 137 of 63,027 moved and 2 antenna diodes removed (0.22%), none added or resized |
| Equivalence | revision B to revision A and to the RTL | | sign-off `equiv` (7,892 of 7,892 registers) and `rtl` pass |
| Throughput | one pixel per 48 cycles | 39.8 cycles per pixel (one lane) | the same RTL |
| Size | about 31,000 cells | 44,961 logic cells, 47,507 after synthesis, 63,027 placed (480 of them SRAM input diodes) | 63,025 placed |
| Utilization | 53% at the start | 53.1% at the floorplan, 59.9% final | the same |
| Outline | rectangle, 1.6:1, fixed at RTL freeze | die 2,358.72 x 1,474.20 um (1.600:1), core 2,293.44 x 1,436.40 um | the same |
| Static IR drop | 3% per rail | 0.101% (1.213 mV) fed at the chip's strap crossings | 0.101% (1.213 mV) |
| Latency, lane loop | 8 cycles | 8 (RTL assertion, netlist register depth) | 8 |
| Latency, reorder buffer to pins | 3 cycles | 3 | 3 |
| Layers | signals Metal1 to Metal5, grid to TopMetal1, nothing on TopMetal2 | met | met |
| Clock skew | (review finding DR-17) | 0.249 ns (0.472 ns in run5) | 0.250 ns; the pixel port registers' eight leaf nets carry 41.1 fF of wire against 38.6 fF before the ECO (slow corner), latency 2.790 to 2.799 ns |
| Antennas | kit's rules | sign-off `antenna` passes; the kit's deck in its strict form marks no gate (`make antenna-strict`) | the same (`make antenna-strict-revb`) |
| DRC, LVS | no marker | 0 markers, LVS passes | 0 markers, LVS passes |
| Kit's extra DRC rules | run once on the final GDS | 862 rules, 0 markers on run11's GDS (`make drc-extra`) | 862 rules, 0 markers on run11's GDS (`make drc-extra-revb`) |
| Power | | 91.3 mW on the workload | 91.3 mW |
| Bench | every run passes | 10 of 10, also on both netlists | 10 of 10 on both netlists |
| Coverage | 90% lines and branches | 99.4% lines, 98.2% branches | the same RTL |
| Mutants | 85% in all, 70% in control | 30 of 30, 19 of 20 | the same RTL |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks; `--release` 30 with `record` | SIGNOFF OPEN, 29 checks pass with `frozen`, `sdc` open (tool); `--release` fails on `sdc` alone, 30 pass with `record` |

## Status

Closed at release 1.0:
- the specification (`doc/plan.rst`, `doc/interface.rst`), the reference and performance models
  (`doc/model.rst`) and the review table (`doc/design_review.rst`), every finding with the test
  or run that covers it;
- the full-size RTL, frozen at `551681e` except for the tile writer's write stage (`f734cda`),
  which the plan's floorplan asked for and run3's setup miss showed was missing;
- revision A: SIGNOFF PASS from one `make signoff` on a clean checkout (run11), every project
  check passing, and `signoff run --release` passing;
- revision B's ECO (`runs/revb.rst`), with every sign-off check but `sdc` and every project check
  passing (run11);
- antennas at the SRAM inputs: the flow puts a diode beside each of the 480 SRAM inputs that
  logic drives (`runs/run10.rst`), and the strict form of the kit's antenna deck marks no gate on
  either revision's GDS;
- the hand-off views of both revisions (`make views`), with the LEF and Liberty committed under
  `views/` and equal to the ones that a clean checkout rebuilds, and the integration notes
  (`doc/integration.rst`).

Open (`signoff/pending`):
- revision B's port budgets, a limit of the tool, so revision B is SIGNOFF OPEN and not signed
  off. Its configuration states the 6.25 ns ingress and 4.1 ns pixel bus budgets in ns, as the
  change order gives them, and sign-off 1.6d refuses both entries as never reached behind the
  locked limits' catch-all entry, even from a file included ahead of the locked one; its `sdc`
  check then fails its 9 port items. Tried again on 2026-12-26 with the same sign-off 1.6d on
  run9's database, with the same result. Entries in percent passed but bound no port, and with
  them sign-off's `sdc` check passed revision B in run6 and run7 (`runs/revb.rst`). Two project
  checks stand in: `eco/revb_timing.tcl` fails on a budget other than 4.1 and 6.25 ns or on
  negative slack at either corner, and `make check-revb-sdc` fails unless revision B's SDCs equal
  revision A's, which sign-off judges in full, but for the two budgets.

Known weaknesses:
- The margins are thin. Sign-off's worst setup over both modes is +0.035 ns, the test-mode reset
  bypass from `core_rst_n` to the reorder buffer's reset pins in shift mode, and its worst hold is
  +0.023 ns, on a scan input at the fast corner; run9, without the SRAM input diodes, had +0.153
  and +0.048 ns (`runs/run10.rst`).
- The flow times with the kit's standard-cell Liberty (revision 0.1.4) and one nominal
  extraction, sign-off with the flow platform's copy (revision 0.1.3) and its own. In the flow's
  timing, run11's final database misses fast-corner hold by 3 ps on two scan inputs
  (`u_config.sun[79]/SCD`, `u_config.staging[1][41]/SCD`), which sign-off passes at +0.023 ns;
  the flow's ECO stage does not repair hold. The timing models in `views/` use the kit's Liberty.
- Revision B's reroute also rerouted some nets whose pins did not move, one clock leaf net among
  them (`runs/revb.rst`).
- Each output of a timing model has one clock-to-output table, the late arrival in the slow model
  and the early one in the fast model, so the slow model is for setup only and the fast model for
  hold only. Output hold taken with the slow model is 0.13 to 0.40 ns larger than sign-off's
  (`runs/views_boundary_release-1.0.rst`), so output hold at the slow corner is taken from the
  block's sign-off.
- In release 1.0, revision B's reroute also rerouted 37 nets whose pins did not move, one clock
  leaf net among them (`runs/revb.rst`). The reroute now holds every other wire as special wiring
  (`runs/revb_held.rst`). On run11's database it released one signal net beside a moved cell and
  kept the wiring of every clock net, but the figures in the table above are still run11's.
- The control mutant that survives takes a hit verdict's range as well as a miss's; the entry
  then receives the same value twice, which no port can show (`tb/README.rst`).
- Every flop without a reset needs a tie cell on its clear pin (about 6,100), because the kit's
  only scan flops have a clear.
- The repeatable build rests on Yosys's `splitnets` seeing its design in the order that it was
  read from a file (`flow/synth.tcl`); run8's two clones, and run11's synthesis and placement
  against run9's, show it for this Yosys and OpenROAD, at eight threads.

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
| `make revb` | revision B's ECO on revision A's database, in `build/revb/` |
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
