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

![Revision A, run22](runs/run22.png)

Revision A's GDS from run22 (`make layout-image`), with the 110 clock gates marked: elevation banks
in a north and a south row, albedo banks in the east column, ingress pins west, pixel pins east at
the north channel, clocks and scan through the south gap. Revision B moves the pixel pins to the
south channel.

## Targets and results

Every figure below comes from run22, the release 1.2.1 run (`runs/release-1.2.1.rst`):
`make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=10` on a clean clone of commit `986992b`, from an
empty `build/`, with nothing resumed. It built revision A, its views, sign-off and the project's
checks, then revision B's ECO, its views, sign-off and checks. Later commits change documents and
reports only. Sign-off times both revisions on the kit's standard-cell Liberty, revision 0.1.4, at
every corner. The figures are recorded in `runs/signoff.csv`.

Release 1.2.1 mends the ingress at a reset's assertion: either reset pin clears `in_ready` at once,
so no word is taken while a reset is asserted, and the FIFO's write pointer clears on a fabric edge,
so a fabric reset never lets the core parse a word in place of another (`doc/interface.rst`,
Resets; `runs/run21.rst`). Both revisions were laid out again from synthesis. Release 1.2 gates the
register banks that hold their value in most cycles, with 106 clock gates that synthesis makes from
the RTL's load enables, and shares the tie cells on the flops' clear pins (`doc/plan.rst`, Power).

Release 1.2 is commit `e79581b`, release 1.1 is commit `0e76e4d` and release 1.0 is commit
`1bbfeb8`. `git checkout e79581b` (or `0e76e4d`, `1bbfeb8`) and `make signoff` rebuild any of them;
their figures stay in `runs/release-1.2.rst`, `runs/release-1.1.rst`, `runs/run13.rst`,
`runs/release-1.0.rst` and `runs/run11.rst`. Release 1.0 was signed off on the flow platform's copy
of the Liberty, revision 0.1.3. Every ECO script (`eco/`, `flow/eco.tcl`) runs on the new layout
inside `make signoff`, so none stands outside the build.

| Target | Specification | Revision A | Revision B |
|---|---|---|---|
| No transfer in a reset | `in_ready` low on every `fabric_clk` edge at which a reset pin is asserted; no word parsed in place of another | bench 12 of 12 with `test=reset_stream` in both modes; `make fifo-race` passes; `in_ready` low at its pin 2.619 ns after a reset pin falls, of 3.3 ns (`make check-ready-clear`) | the same RTL; 2.619 ns (`make check-revb-ready-clear`) |
| Power on the workload | at most 73.8 mW (release 1.2) | 64.92 mW: clock tree 24.61, flops 22.34, logic 5.04, SRAMs 12.93 mW (release 1.2: 65.30 mW; release 1.1: 92.29 mW) | 64.92 mW |
| Cell area | at most 1,009,000 um2 (release 1.2) | 969,924 um2 (release 1.2: 970,918) | 969,907 um2 |
| Tie cells | at most one per six clear pins (release 1.2) | 881 for 5,778 clear pins, one per 6.56 | the same |
| Core clock, setup | 8.333 ns (120 MHz) at the slow corner with 5% OCV | +0.061 ns in `func`, +0.451 ns in `shift` (release 1.2: +0.037 and +1.569 ns) | +0.061 ns in `func`, +0.451 ns in `shift` |
| Fabric clock, setup | 12.5 ns (80 MHz) | met (inside the figures above) | met |
| Hold | slow and fast corners | +0.025 ns (fast corner; release 1.2: +0.026 ns) | +0.025 ns (fast corner) |
| Flow's own final timing | no negative setup, hold, recovery or clock gating slack | setup +0.061, hold +0.025 ns, clock gating +1.097 and +0.255 ns, none negative in either mode at either corner (`make check-flow-timing`) | setup +0.061, hold +0.025 ns, clock gating +1.097 and +0.255 ns, none negative (`make check-revb-flow-timing`) |
| Ingress input delay | 5.0 ns (A), 6.25 ns (B) | met (sign-off `sdc`, `slack`) | +1.950 ns in sign-off's timing, +1.940 ns in the flow's, at 6.25 ns, slow corner (`eco/revb_timing.tcl`; sign-off cannot take the budget) |
| Pixel bus output delay | 3.3 ns (A), 4.1 ns (B) | met (sign-off `sdc`, `slack`) | +2.115 ns in sign-off's timing, +1.959 ns in the flow's, at 4.1 ns, slow corner (`eco/revb_timing.tcl`; sign-off cannot take the budget) |
| Pixel pins | north half of the east edge (A), south half (B) | north, at channel chN | south, at channel chS |
| Changed instances | at most 5% added or moved | | 121 of 49,714 moved and 3 antenna diodes removed (0.25%), none added or resized |
| Clock wires | frozen by the change order | | every one of 2,489 clock nets wired as in revision A (`make check-revb-clock-wires`); 154 nets routed, 4 of them signal nets released beside the change |
| Equivalence | revision B to revision A and to the RTL | sign-off `equiv` and `rtl` prove every clock gate as the enable that it replaces | sign-off `equiv` and `rtl` pass |
| Throughput | `cycles per pixel x MARCH_LANES` at most 96 (one pixel per 96 cycles with one lane) | 39.8 cycles per pixel (one lane) | the same RTL |
| Size | about 31,000 cells | 36,958 logic cells, 39,504 after synthesis, 49,714 placed | 49,711 placed |
| Utilization | 53% at the start (RTL freeze) | 50.8% at the floorplan in the outline fixed at 53%, 57.3% final | the same |
| Outline | rectangle, 1.6:1, fixed at RTL freeze | die 2,358.72 x 1,474.20 um (1.600:1), core 2,293.44 x 1,436.40 um | the same |
| Static IR drop | 3% per rail | 0.108% (1.296 mV) fed at the chip's strap crossings | 0.108% (1.296 mV) |
| Latency, lane loop | 8 cycles | 8 (RTL assertion, netlist register depth) | 8 |
| Latency, reorder buffer to pins | 3 cycles | 3 | 3 |
| Layers | signals Metal1 to Metal5, grid to TopMetal1, nothing on TopMetal2 | met | met |
| Clock skew | (review finding DR-17) | 0.551 ns (release 1.2: 0.513 ns); port registers 0.202 ns | 0.551 ns; port registers 0.202 ns |
| Antennas | kit's rules | sign-off `antenna` passes; the kit's deck in its strict form marks no gate (`make antenna-strict`, on run21's GDS, byte for byte run22's) | the same (`make antenna-strict-revb`) |
| DRC, LVS | no marker | 0 markers, LVS passes | 0 markers, LVS passes |
| Kit's extra DRC rules | run once on the final GDS | 862 rules, 0 markers (`make drc-extra`, on run21's GDS, byte for byte run22's) | 862 rules, 0 markers (`make drc-extra-revb`) |
| Bench | every run passes | 12 of 12, also on both netlists | the same RTL |
| Coverage | 90% lines and branches | 99.4% lines, 97.9% branches | the same RTL |
| Mutants | 85% in all, 70% in control | 30 of 30, 19 of 20 in control | the same RTL |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks; `--release` 30 with `record` 22 of 22 | SIGNOFF OPEN, 29 checks pass with `frozen`, `sdc` open (tool); `--release` fails on `sdc` alone, 30 pass with `record` 22 of 22 |

## Status

Closed at release 1.2.1:
- `in_ready` is cleared at once by either reset pin, so no word is taken while a reset is
  asserted; the bench's rule for it replaces the old edge counts, and `test=reset_stream` streams
  at full rate through resets at random phases in both modes;
- the FIFO's write pointer and drop bit clear on a fabric edge, so no word is parsed in place of
  another; `make fifo-race` shows the overwrite on release 1.2's RTL and none on this one;
- the reset exception's reason in the SDCs names what it covers, and `make check-ready-clear`
  times the fall of `in_ready` from the pins, which sign-off leaves out;
- both revisions laid out again from synthesis: revision A SIGNOFF PASS from one `make signoff`
  on a clean checkout (run22) with every project check passing, and revision B's ECO on the new
  database with every clock wire held and every sign-off check but `sdc` passing;
- the views of both revisions and revision B's frozen list rebuilt and committed;
- the documents' six clarifications: tile load bounds, `pix_data` in a core reset, clock ratios and
  stopped clocks, the words that a fabric reset loses, test mode with `scan_en` low, and the
  throughput target.

Closed at release 1.2 and kept: register clock gating made in synthesis (106 gates, each gate's
`SCE` on `scan_en`, proved by `equiv` and `rtl`), tie cells shared on the clear pins, the floorplan
and utilization checks on the outline fixed at RTL freeze, clock gating slack in the flow's final
timing, and the scan shift simulation on the first placed and the final databases. Closed at
release 1.1 and kept: sign-off on the kit's Liberty 0.1.4 at every corner, the flow's timing in
agreement with sign-off's, the core reset tree, revision B's reroute with every other wire held and
its clock wire check, the views' derates and their boundary comparison. Closed at release 1.0 and
kept: the specification (`doc/plan.rst`, `doc/interface.rst`), the reference and performance
models (`doc/model.rst`) and the review table (`doc/design_review.rst`), every finding with the
test or run that covers it; the SRAM input diodes (`runs/run10.rst`).

Open (`signoff/pending`):
- revision B's port budgets, a limit of the tool, so revision B is SIGNOFF OPEN and not signed
  off. Its configuration states the 6.25 ns ingress and 4.1 ns pixel bus budgets in ns, as the
  change order gives them, and the locked limits' own `in_*` and `pix_*` entries bind those ports
  before any later entry: sign-off 1.6d refuses both entries as never reached, even from a file
  included ahead of the locked one, and its `sdc` check fails its 9 port items. Tried again in
  run22 with the same sign-off 1.6d, with the same result. Two project checks stand in:
  `eco/revb_timing.tcl` fails on a budget other than 4.1 and 6.25 ns or on negative slack at
  either corner, and `make check-revb-sdc` fails unless revision B's SDCs equal revision A's,
  which sign-off judges in full, but for the two budgets.

Known weaknesses:
- A reset that falls less than 8.3 ns before a `fabric_clk` edge may or may not stop a transfer
  on that edge as the host sees it, since `in_ready` falls asynchronously; a host that asserts a
  reset at a packet boundary must keep to the interface note's rule for the packet-open bit to
  agree with it. The bench never lets a reset fall within 1 ps of an edge, so that window is not
  simulated.
- The drop bit's `accept` arm in the ingress FIFO can no longer be reached, because `in_ready` is
  low whenever the synchronized core reset is. It stays in the RTL of this release and is the
  uncovered branch that coverage lists.
- `make fifo-race` lags only the push qualifiers, by 0.3 ns, and only under a fabric reset.
- Functional setup is +0.061 ns. The lane's `s3_probe` to `s4_difference_xy` path runs through a
  string of repeaters, and its slack moved by up to 0.5 ns between placements of the same logic
  (run14 to run19). The tree stage repairs with a 0.6 ns margin and the ECO's sizing closes the
  rest, but the margin is thin.
- Hold is +0.025 ns, held by the ECO's 0.025 ns margin; the ECO added 229 hold buffers.
- Shift-mode setup fell from +1.569 to +0.451 ns. It is the recovery check from `core_rst_n`
  through the test-mode bypass to the core's clears, under the reset's 8.333 ns bound: the pin
  net now also reaches `in_ready`'s clear at the ingress corner and is buffered before it splits
  (`runs/run21.rst`).
- Clock skew at the registers is 0.551 ns: the tree builder balances the 110 gated branches
  against the free ones coarsely, with chains of delay buffers. Sign-off times every path with it.
- The ray setup's step registers (368 flops) stay ungated because their 7.6 ns adder path missed
  setup behind two gates; gated, they would save about 3 mW by the estimate.
- The power figure rests on the workload's second frame, in which no packet arrives, so the
  configuration's and ingress FIFO's banks show no load at all; a frame with configuration traffic
  would cost more.
- Each output of a timing model has one clock-to-output table, the late arrival in the slow model
  and the early one in the fast model, so the slow model is for setup only and the fast model for
  hold only (`doc/integration.rst`).
- The reroute of revision B releases a held signal net only where the router marks it.
- The repeaters that the resizer adds on the reset tree's trunk wires are not planned, so the
  tree's depth can change with placement.
- The control mutant that survives takes a hit verdict's range as well as a miss's; the entry
  then receives the same value twice, which no port can show (`tb/README.rst`).
- The repeatable build rests on Yosys's `splitnets` seeing its design in the order that it was
  read from a file (`flow/synth.tcl`); run21 against run22 shows it again.

The block is flat, so there is no separate flat-timing script: sign-off's timing is the flat
timing.

## Use

The project needs these tools on the path: `signoff` (the project's sign-off), Yosys with
`read_slang`, OpenROAD, Verilator 5, Icarus Verilog, KLayout and Python 3, with the IHP SG13G2
kit under `$PDK_ROOT` and the flow's platform data under `$FLOW_HOME`.

The test command is `make test`: the reference model's self-test, a check that the committed test
cases are what the generator writes, the four-state reset simulation, the FIFO reset race
simulation and the testbench under `signoff run --only lock,design,bench`. CI (`.ci/run`) adds the mutants and coverage, the flow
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
| `make check-scan-placed` | the scan shift simulation on the first placed database with its chains |
| `make fifo-race` | the ingress FIFO and reset control alone, with the push qualifiers' clear 0.3 ns late, over 3,456 fabric reset phases and fill states |
| `make check-ready-clear`, `make check-revb-ready-clear` | the fall of `in_ready` from either reset pin at both corners, against the interface note's 3.3 ns |
| `make power-split`, `make power-estimate` | power by group and unit from a sign-off; the clock gates' enable duty and the estimate in `doc/power_estimate.rst` (needs release 1.1's sign-off, see `flow/power.mk`) |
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
