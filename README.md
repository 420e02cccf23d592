# Puffin-PTR

Puffin-PTR is the predicted terrain image renderer of a lunar lander navigation processor. From
the predicted pose it renders the image that the camera should see, so that the correlator
downstream can match it against the live frame. The host streams configuration groups and
64 x 64-post terrain tiles over a 64-bit ingress port (80 MHz fabric clock). One march lane of
eight ray contexts marches each pixel's ray through the tile, bisects the crossing and casts a
shadow ray toward the sun, and the shader returns a 32-bit pixel word (intensity, range, flags)
per pixel in raster order on the 120 MHz core clock. The block is flat, in IHP SG13G2, with eight
SRAM macros, and is built by the project's own Yosys and OpenROAD Tcl flow.

![Placed design, run place-8](runs/place-8.png)

Placed design of run place-8 (cells blue, macros green, pins red): elevation banks in a north
and a south row, albedo banks in the east column, ingress pins west, pixel pins east at the
north channel, clocks and scan through the south gap.

## Targets and results

Figures are from the RTL of commit `0c32bf5` (place-8 with the flow scripts of `d4fba3e`) unless a
row says otherwise.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 8.333 ns (120 MHz), placed WNS no worse than -0.42 ns | placed WNS +0.088 ns, TNS 0 at the slow corner | place-8 |
| Fabric clock | 12.5 ns (80 MHz) | placed WNS +2.100 ns | place-8 |
| Throughput | cycles_per_pixel x MARCH_LANES <= 96 | 40.0 (40.02 x 1) | bench `test=workload` |
| Size | about 31,000 cells, 1.5 x 62,000 at most | 48,531 cells with one lane (47,112 at sizing) | place-8, `runs/sizing.rst` |
| Utilization | 53% at the start | 52.9% at the floorplan, 55.9% placed | place-8 |
| Outline | 1.6:1 | core 2,293.44 x 1,436.40 um, die 2,328.00 x 1,474.20 um | place-8 |
| Lane loop latency | 8 cycles | 8 (RTL assertion, netlist register depth) | bench, `make check-latency` |
| Reorder buffer to pins | 3 cycles | 3 (RTL assertion, netlist register depth) | bench, `make check-latency` |
| Bench | every run passes | 10 of 10 | `make test` |
| Coverage | 90% lines and branches | 99.4% lines, 98.4% branches | `make coverage` at `b1b4d73` |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 (default draw); seeds 2 and 3 also pass | `make mutants` at `b1b4d73` |
| Sign-off | SIGNOFF PASS | not run yet | |

## Status

Closed:
- the specification (`doc/plan.rst`, `doc/interface.rst`), the reference and performance models
  (`doc/model.rst`) and the review table (`doc/design_review.rst`);
- the full-size RTL, which passes every bench run, coverage and mutants;
- the sizing of `MARCH_LANES` (one lane, `runs/sizing.rst`);
- timing through placement: the placed design meets setup at the slow corner (place-8), and
  `make flow-ci` and `signoff run --early` pass on it.

Open:
- clock tree, routing, GDS and the full sign-off run (the first full pass is running); every miss
  will stand in `signoff/pending`;
- the RTL freeze and the fixed outline;
- revision B (the change order's ECO).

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
