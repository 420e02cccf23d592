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

![Revision A, run6](runs/run6.png)

Revision A's GDS from run6 (`make layout-image`): elevation banks in a north and a south row,
albedo banks in the east column, ingress pins west, pixel pins east at the north channel, clocks
and scan through the south gap. Revision B moves the pixel pins to the south channel.

## Targets and results

Revision A's database is run6's (`runs/run6.rst`), a clean clone of `9a44e7a` resumed at
`7bb122e`. Revision B is its ECO on that database (`runs/revb.rst`). Every figure below comes
from `make signoff SIGNOFF_FLAGS=--record` at commit `3fb3605` on those databases. The release
run, `signoff run --release` on both configurations at `85fba2a`, gave SIGNOFF PASS for both
(`runs/release-1.0.rst`). Later commits change documents only.

| Target | Specification | Revision A | Revision B |
|---|---|---|---|
| Core clock, setup | 8.333 ns (120 MHz) at the slow corner with 5% OCV | +0.309 ns in `func`, +0.077 ns over both modes | +0.309 ns in `func`, +0.076 ns over both modes |
| Fabric clock, setup | 12.5 ns (80 MHz) | met (inside the figures above) | met |
| Hold | slow and fast corners | +0.048 ns (fast corner) | +0.045 ns (fast corner) |
| Ingress input delay | 5.0 ns (A), 6.25 ns (B) | met (sign-off `sdc`, `slack`) | +1.435 ns at 6.25 ns, slow corner |
| Pixel bus output delay | 3.3 ns (A), 4.1 ns (B) | met (sign-off `sdc`, `slack`) | +1.966 ns at 4.1 ns, slow corner |
| Pixel pins | north half of the east edge (A), south half (B) | north, at channel chN | south, at channel chS |
| Changed instances | at most 5% added or moved | | 137 of 62,883 moved (0.22%), none added, resized or removed |
| Equivalence | revision B to revision A and to the RTL | | sign-off `equiv` (7,892 of 7,892 registers) and `rtl` pass |
| Throughput | one pixel per 48 cycles | 39.8 cycles per pixel (one lane) | the same RTL |
| Size | about 31,000 cells | 44,961 logic cells, 47,507 after synthesis, 62,883 placed | 62,883 placed |
| Utilization | 53% at the start | 53.1% at the floorplan, 60.0% final | the same |
| Outline | rectangle, 1.6:1, fixed at RTL freeze | die 2,358.72 x 1,474.20 um (1.600:1), core 2,293.44 x 1,436.40 um | the same |
| Static IR drop | 3% per rail | 0.101% (1.215 mV) fed at the chip's strap crossings | 0.101% (1.215 mV) |
| Latency, lane loop | 8 cycles | 8 (RTL assertion, netlist register depth) | 8 |
| Latency, reorder buffer to pins | 3 cycles | 3 | 3 |
| Layers | signals Metal1 to Metal5, grid to TopMetal1, nothing on TopMetal2 | met | met |
| Clock skew | (review finding DR-17) | 0.271 ns (0.472 ns in run5) | 0.271 ns; the pixel port registers' eight leaf nets carry 43.9 fF of wire against 41.7 fF before the ECO (slow corner), latency 2.732 to 2.738 ns |
| DRC, LVS | no marker | 0 markers, LVS passes | 0 markers, LVS passes |
| Kit's extra DRC rules | run once on the final GDS | 862 rules, 0 markers (`make drc-extra`) | not run |
| Power | | 91.4 mW on the workload | 91.4 mW |
| Bench | every run passes | 10 of 10, also on both netlists | 10 of 10 on both netlists |
| Coverage | 90% lines and branches | 99.4% lines, 98.2% branches | the same RTL |
| Mutants | 85% in all, 70% in control | 30 of 30, 19 of 20 | the same RTL |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks; `--release` 31 with `record` | SIGNOFF PASS, 31 checks with `frozen`; `--release` 32 |

## Status

Closed at release 1.0:
- the specification (`doc/plan.rst`, `doc/interface.rst`), the reference and performance models
  (`doc/model.rst`) and the review table (`doc/design_review.rst`), every finding with the test
  or run that covers it;
- the full-size RTL, frozen at `551681e` except for the tile writer's write stage (`f734cda`),
  which the plan's floorplan asked for and run3's setup miss showed was missing;
- revision A (`runs/run6.rst`) and revision B (`runs/revb.rst`), each with SIGNOFF PASS from `make signoff` and every project check passing;
- the hand-off views of both revisions (`make views`), with the LEF and Liberty committed under
  `views/` and held to the rebuilt ones by sign-off, and the integration notes
  (`doc/integration.rst`).

Open, and not signed off by sign-off itself:
- revision B's port budgets, a limit of the tool. The locked limits give the ingress and pixel bus budgets in ns
  ahead of a catch-all entry in percent, and sign-off accepts revision B's tighter entries only in
  percent and behind that entry, where they bind no port. With revision A's SDC in place of
  revision B's, sign-off's `sdc` check still passed. The project's `eco/revb_timing.tcl` reads the
  effective SDC and the routed timing of every pixel and ingress path at both corners and fails on
  a budget other than 4.1 and 6.25 ns or on negative slack (`runs/revb.rst`). No row stands in
  `signoff/pending` for it, because no sign-off item fails.

Known weaknesses:
- The flow times with the kit's standard-cell Liberty (revision 0.1.4), sign-off with the flow
  platform's copy (revision 0.1.3). run6 meets both (flow +0.080 ns setup, +0.018 ns fast-corner
  hold, sign-off +0.077 and +0.048 ns), and the timing models in `views/` use the kit's.
- Revision B's reroute also rerouted some nets whose pins did not move, one clock leaf net among
  them (`runs/revb.rst`).
- The control mutant that survives takes a hit verdict's range as well as a miss's; the entry
  then receives the same value twice, which no port can show (`tb/README.rst`).
- Every flop without a reset needs a tie cell on its clear pin (about 6,100), because the kit's
  only scan flops have a clear.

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
| `make signoff` | both revisions to GDS, their views, `signoff run` on each configuration and the project's own checks on each |
| `make drc-extra` | the kit's extra DRC rules on revision A's GDS, outside `make signoff` |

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
