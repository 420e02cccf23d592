# Puffin-PTR

Puffin-PTR is the predicted terrain image renderer of a lunar lander navigation processor. From
the predicted pose it renders the image that the camera should see, so that the correlator
downstream can match it against the live frame. The host streams configuration groups and
64 x 64-post terrain tiles over a 64-bit ingress port (80 MHz fabric clock). One march lane of
eight ray contexts marches each pixel's ray through the tile, bisects the crossing and casts a
shadow ray toward the sun, and the shader returns a 32-bit pixel word (intensity, range, flags)
per pixel in raster order on the 120 MHz core clock. The block is flat, in IHP SG13G2, with eight
SRAM macros, and is built by the project's own Yosys and OpenROAD Tcl flow.

![Routed design, run3](runs/run3.png)

Routed design of run3 (`make layout-image`): elevation banks in a north and a south row, albedo
banks in the east column, ingress pins west, pixel pins east at the north channel, clocks and
scan through the south gap.

## Targets and results

The RTL has been frozen since commit `551681e`. Routed figures come from run3 (`runs/run3.rst`),
a clean clone through `make signoff`; placement figures from place-9; verification figures from
the commits named.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup | 8.333 ns (120 MHz) at the slow corner with 5% OCV | -0.328 ns at 1 of 16,108 endpoints; +0.913 ns in shift mode | run3 |
| Hold | slow and fast corners | +0.084 ns (fast corner) | run3 |
| Fabric clock | 12.5 ns (80 MHz) | met (placed WNS +2.821 ns) | place-9, run3 |
| Placed timing | WNS no worse than -0.42 ns | +0.203 ns, TNS 0 | place-9 |
| Throughput | cycles_per_pixel x MARCH_LANES <= 96 | 39.8 (39.8 x 1) | bench `test=workload` |
| Size | about 31,000 cells, 1.5 x 62,000 at most | 46,201 logic cells, 48,747 in all | run3 |
| Utilization | 53% at the start | 52.9% at the floorplan, 59.4% final | run3 |
| Outline | rectangle, 1.6:1, fixed at RTL freeze | core 2,293.44 x 1,436.40 um, die 2,328.00 x 1,474.20 um | `doc/plan.rst` |
| Static IR drop | 3% per rail | 0.132% (1.58 mV) fed at the chip's strap crossings | run3 |
| Power | | 88.5 mW on the workload | run3 |
| Latency, lane loop | 8 cycles | 8 (RTL assertion, netlist register depth) | bench, `make check-latency` |
| Latency, reorder buffer to pins | 3 cycles | 3 (RTL assertion, netlist register depth) | bench, `make check-latency` |
| Layers | signals Metal1 to Metal5, grid to TopMetal1, nothing on TopMetal2 | met | run3, `make check-topmetal2` |
| DRC, LVS | no marker | 0 markers, LVS passes | run3 |
| Bench | every run passes | 10 of 10, also on both netlists | `make test`, run3 |
| Coverage | 90% lines and branches | 99.4% lines, 98.4% branches | run3 |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 (default draw); seeds 2 and 3 also pass | run3 |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL (run3c): 28 checks pass; slack misses on one path | run3 |

## Status

Closed:
- the specification (`doc/plan.rst`, `doc/interface.rst`), the reference and performance models
  (`doc/model.rst`) and the review table (`doc/design_review.rst`);
- the full-size RTL, which passes every bench run, coverage and mutants, and is frozen at
  `551681e`; from now on an RTL change needs a reason from a report, the review table or a
  failing test;
- the sizing of `MARCH_LANES` (one lane, `runs/sizing.rst`) and the fixed outline;
- the flow from RTL to GDS (`make signoff`), with scan, the clock tree by the clock plan, routing
  with antenna repair and fill, an ECO stage on the routed database, and the project's own checks
  (utilization, clock skew and insertion, latency bounds, four-state reset simulation, scan
  shift simulation, TopMetal2), all of which pass.

Open (each stands in `signoff/pending` with its figure):
- setup at the slow corner: one path from the tile writer to albedo bank 2's address misses by
  0.328 ns. The plan registers the tile write bus again before it reaches E1, E3 and the albedo
  column, and the RTL does not do that yet;
- revision B (the change order's ECO) and the hand-off views (LEF, Liberty, SPEF, SDC) are not
  built yet.

The block is flat, so there is no separate flat-timing script: sign-off's timing is the flat timing.

Known weaknesses:
- Mutants that survive, each because no test at the ports can show it (`tb/README.rst`, "Surviving
  mutants"): the test-mode bypass of the core reset synchronizer stuck off, which only delays
  `in_ready`'s rise (the specification gives that rise no latest time); hit verdicts that also
  write the range, which equals the shade's; and, in other draws, a falling-edge albedo clock,
  a shader flag without reset that clears itself during any reset, and `notile` taken from a
  wrong verdict bus, which is the same for a whole frame.
- Every flop without a reset needs a tie cell on its clear pin (about 6,100), because the kit's
  only scan flops have a clear.

## Use

The project needs these tools on the path: `signoff` (the project's sign-off), Yosys with
`read_slang`, OpenROAD, Verilator 5, Icarus Verilog, KLayout and Python 3, with the IHP SG13G2
kit under `$PDK_ROOT` and the flow's platform data under `$FLOW_HOME`.

The test command is `make test`: the reference model's self-test, a check that the committed test
cases are what the generator writes, the four-state reset simulation and the testbench under
`signoff run --only lock,design,bench`. CI (`.ci/run`) adds the mutants, the flow through
placement with its checks and `signoff run --early` on the placed database.

| Command | Result |
|---|---|
| `make test` | functional tests |
| `make mutants`, `make coverage` | mutant and coverage runs of signoff |
| `make flow-place` | synthesis, floorplan, power grid and placement in `build/flow/` |
| `make flow-ci` | the flow through placement and its checks |
| `make signoff` | the whole flow to GDS, `signoff run` in full and the project's own checks |

`build/` holds every result and is never committed.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `tests/cases/` | testbench and its generated cases |
| `model/` | bit-exact reference model and performance model |
| `constraints/` | one SDC per mode |
| `flow/` | synthesis, scan, floorplan, power grid, placement, clock tree, routing and finishing scripts |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | plan, interface, models, review table |
| `runs/` | run table, run records and layout pictures |
