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

![Revision A, run25](runs/run25.png)

Revision A's GDS from run25 (`make layout-image`), with the 110 clock gates marked: elevation banks
in a north and a south row, albedo banks in the east column, ingress pins west, pixel pins east at
the north channel, clocks and scan through the south gap. Revision B moves the pixel pins to the
south channel.

## Targets and results

Every figure below comes from run25, the release 1.2.2 run (`runs/release-1.2.2.rst`):
`make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=10` on a clean clone of commit `f1efa89`, from an
empty `build/`, with nothing resumed. It built revision A, its views, sign-off and the project's
checks, then revision B's ECO, its views, sign-off and checks. Later commits change documents,
reports and the list of open items (`signoff/pending`) only. Sign-off times both revisions on the kit's standard-cell Liberty, revision 0.1.4, at
every corner. The figures are recorded in `runs/signoff.csv`.

Release 1.2.2 sequences the ingress reset: either reset pin first closes the port, as `in_ready`
falls on the third `fabric_clk` edge after the pin, and only then do the fabric side, the FIFO and
the core enter reset, so a host within `in_ready`'s 5.0 ns output budget and the block agree on
every transfer (`doc/interface.rst`, Resets; `runs/run23.rst`, `runs/run24.rst`). Both revisions
were laid out again from synthesis. Release 1.2.1 (commit `383ca22`) cleared `in_ready`
asynchronously and made the FIFO's write pointer clear on a fabric edge. Release 1.2 gates the
register banks that hold their value in most cycles, with 106 clock gates that synthesis makes from
the RTL's load enables, and shares the tie cells on the flops' clear pins (`doc/plan.rst`, Power).

Release 1.2.1 is commit `383ca22`, release 1.2 is commit `e79581b`, release 1.1 is commit `0e76e4d`
and release 1.0 is commit `1bbfeb8`. `git checkout 383ca22` (or `e79581b`, `0e76e4d`, `1bbfeb8`) and
`make signoff` rebuild any of them; their figures stay in `runs/release-1.2.1.rst`, `runs/release-1.2.rst`, `runs/release-1.1.rst`, `runs/run13.rst`,
`runs/release-1.0.rst` and `runs/run11.rst`. Release 1.0 was signed off on the flow platform's copy
of the Liberty, revision 0.1.3. Every ECO script (`eco/`, `flow/eco.tcl`) runs on the new layout
inside `make signoff`, so none stands outside the build.

| Target | Specification | Revision A | Revision B |
|---|---|---|---|
| No transfer in a reset | no port takes a transfer while the logic behind it is in reset; the host within `in_ready`'s 5.0 ns budget and the block agree on every transfer; no word parsed in place of another | bench 12 of 12, with a host sampling `in_ready` 5.0 ns before its edge as `core_rst_n` falls 0.5 to 4.5 ns before a packet's last word and header (`test=sweep_core`), and `test=reset_stream` in both modes; `make fifo-race` passes (10,368 cases); `pix_valid` falls +0.110 ns inside its budget after the core's reset edge (`make check-reset-outputs`) | the same RTL; `pix_valid` falls 0.634 ns after its 4.1 ns budget at the slow corner, open (`make check-revb-reset-outputs`) |
| Power on the workload | at most 73.8 mW (release 1.2) | 65.40 mW: clock tree 24.95, flops 22.37, logic 5.16, SRAMs 12.93 mW (release 1.2.1: 64.92 mW; release 1.1: 92.29 mW) | 65.41 mW |
| Cell area | at most 1,009,000 um2 (release 1.2) | 973,861 um2 (release 1.2.1: 969,924) | 973,856 um2 |
| Tie cells | at most one per six clear pins (release 1.2) | 868 for 5,783 clear pins, one per 6.66 | the same |
| Core clock, setup | 8.333 ns (120 MHz) at the slow corner with 5% OCV | +0.031 ns in `func`, +0.797 ns in `shift` (release 1.2.1: +0.061 and +0.451 ns) | +0.031 ns in `func`, +0.815 ns in `shift` |
| Fabric clock, setup | 12.5 ns (80 MHz) | met (inside the figures above) | met |
| Hold | slow and fast corners | +0.027 ns (fast corner; release 1.2.1: +0.025 ns) | +0.027 ns (fast corner) |
| Flow's own final timing | no negative setup, hold, recovery or clock gating slack | setup +0.031, hold +0.027 ns, clock gating +0.739 and +0.253 ns, none negative in either mode at either corner (`make check-flow-timing`) | setup +0.031, hold +0.027 ns, clock gating +0.739 and +0.253 ns, none negative (`make check-revb-flow-timing`) |
| Ingress input delay | 5.0 ns (A), 6.25 ns (B) | met (sign-off `sdc`, `slack`) | +1.951 ns in sign-off's timing, +1.921 ns in the flow's, at 6.25 ns, slow corner (`eco/revb_timing.tcl`; sign-off cannot take the budget) |
| Pixel bus output delay | 3.3 ns (A), 4.1 ns (B) | met (sign-off `sdc`, `slack`) | +2.077 ns in the flow's timing at 4.1 ns, slow corner (`eco/revb_timing.tcl`; sign-off cannot take the budget) |
| Pixel pins | north half of the east edge (A), south half (B) | north, at channel chN | south, at channel chS |
| Changed instances | at most 5% added or moved | | 121 of 49,825 moved and 1 antenna diode removed (0.24%), none added or resized |
| Clock wires | frozen by the change order | | every one of 2,535 clock nets wired as in revision A; 152 nets routed, 2 of them signal nets released beside the change (`make check-revb-clock-wires`) |
| Equivalence | revision B to revision A and to the RTL | sign-off `equiv` and `rtl` prove every clock gate as the enable that it replaces | sign-off `equiv` and `rtl` pass |
| Throughput | `cycles per pixel x MARCH_LANES` at most 96 (one pixel per 96 cycles with one lane) | 39.8 cycles per pixel (one lane) | the same RTL |
| Size | about 31,000 cells | 36,890 logic cells, 39,436 after synthesis, 49,825 placed | 49,824 placed |
| Utilization | 53% at the start (RTL freeze) | 50.8% at the floorplan in the outline fixed at 53%, 57.5% final | the same |
| Outline | rectangle, 1.6:1, fixed at RTL freeze | die 2,358.72 x 1,474.20 um (1.600:1), core 2,293.44 x 1,436.40 um | the same |
| Static IR drop | 3% per rail | 0.118% (1.412 mV) fed at the chip's strap crossings | 0.118% (1.411 mV) |
| Latency, lane loop | 8 cycles | 8 (RTL assertion, netlist register depth) | 8 |
| Latency, reorder buffer to pins | 3 cycles | 3 | 3 |
| Layers | signals Metal1 to Metal5, grid to TopMetal1, nothing on TopMetal2 | met | met |
| Clock skew | (review finding DR-17) | 0.387 ns (release 1.2.1: 0.551 ns); port registers 0.083 ns | 0.387 ns; port registers 0.083 ns |
| Antennas | kit's rules | sign-off `antenna` passes; the kit's deck in its strict form marks 2 gate polygons of one repeater input at a cumulative ratio of 200.3 against 200 (`make antenna-strict`, on run24's GDS, byte for byte run25's), open | sign-off `antenna` passes; the same 2 gate polygons (`make antenna-strict-revb`), open |
| DRC, LVS | no marker | 0 markers, LVS passes | 0 markers, LVS passes |
| Kit's extra DRC rules | run once on the final GDS | 862 rules, 0 markers (`make drc-extra`, on run24's GDS, byte for byte run25's) | 862 rules, 0 markers (`make drc-extra-revb`) |
| Bench | every run passes | 12 of 12, also on both netlists | the same RTL |
| Coverage | 90% lines and branches | 99.4% lines, 98.1% branches | the same RTL |
| Mutants | 85% in all, 70% in control | 30 of 30, 19 of 20 in control | the same RTL |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks; `--release` PASS 30 with `record` 22 of 22 | SIGNOFF OPEN, 29 checks pass with `frozen`, `sdc` open (tool); `--release` fails on `sdc` alone, 30 pass with `record` 22 of 22; `make check-revb-reset-outputs` fails, open |

## Status

Closed at release 1.2.2:
- either reset pin first closes the ingress port: `in_ready`, a plain register that the host, the
  packet-open bit and the FIFO's push all read, falls on the third `fabric_clk` edge after the pin,
  and only then do the fabric side, the FIFO and the core enter reset, each clear on an edge of its
  own domain, so a host within the 5.0 ns output budget and the block agree on every transfer, and
  no word is taken once the logic behind the port is in reset;
- the interface note's host rule for resets at a packet boundary is gone; the close edge, the edges
  from which each domain is in reset, the rise of `in_ready` counted from the releases' take edges
  and the minimum reset length of six fabric plus four core periods are stated with their reasons;
- the bench has a host that samples `in_ready` 5.0 ns before its edge, with `core_rst_n` falling
  0.5 to 4.5 ns before the edge of a packet's last word and of a packet's header
  (`test=sweep_core`); all 12 runs fail on release 1.2.1's RTL and pass on this one;
- `make fifo-race` runs fabric, core and both resets; `make check-ready-clear`, which timed a path
  that no longer exists, is replaced by `make check-reset-outputs` for the fall of `pix_valid`;
- the SDCs' reset reasons and sign-off's crossing entries name what the pins now reach;
- the tree stage repairs setup with a 0.8 ns margin and the ECO may swap commutative inputs
  (`runs/run23.rst`);
- both revisions laid out again from synthesis: revision A SIGNOFF PASS from one `make signoff`
  on a clean checkout (run25) with every project check passing, and revision B's ECO on the new
  database with every clock wire held and every sign-off check but `sdc` passing;
- the views of both revisions and revision B's frozen list rebuilt and committed.

Closed at release 1.2.1 and kept: the FIFO's write pointer and drop bit clear on a fabric edge, so
no word is parsed in place of another; the six clarifications of the documents.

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
  run25 with the same sign-off 1.6d, with the same result. Two project checks stand in:
  `eco/revb_timing.tcl` fails on a budget other than 4.1 and 6.25 ns or on negative slack at
  either corner, and `make check-revb-sdc` fails unless revision B's SDCs equal revision A's,
  which sign-off judges in full, but for the two budgets.
- revision B's `make check-revb-reset-outputs`, which fails: after a core reset, `pix_valid`
  reaches its pin 0.634 ns after revision B's 4.1 ns budget at the slow corner, through the core
  reset tree and the flop's clear-to-output arc, so a chip flop may take it high on the edge after
  the core's reset edge. Revision A meets its 3.3 ns budget with 0.110 ns. Sign-off does not time
  clear-to-output arcs. Mending it needs a shorter branch of the reset tree to the pixel port,
  which revision B's frozen netlist and placement do not allow, so it waits for a layout of
  revision A. The check is new in this release.

Open outside sign-off:
- `make antenna-strict` and `make antenna-strict-revb` fail. The kit's antenna deck in its strict
  form marks 2 gate polygons on Metal2 at (2223.2, 1025.1) um, the input of the repeater
  `wire15309`, at a cumulative ratio of 200.3 against 200, in both revisions. Sign-off's
  `antenna` check and the router's own check pass that net. The check runs outside
  `make signoff`, so no verdict above rests on it; the net is not yet repaired.

Known weaknesses:
- The bench asserts and releases reset pins at least 1 ps from every clock edge, so the
  allowance for an edge that meets a pin within its setup and hold window (a close or take edge
  one edge later) is not simulated, and the 5.0 ns sample of `in_ready` shows in zero-delay
  simulation only that it changes on fabric edges alone.
- In test mode the resets follow their pins at once, so a word taken on the first fabric edge
  after a pin falls may already meet the logic behind the port in reset and is lost; the
  interface note says so.
- `pix_data` is cleared by the core reset up to 0.123 ns after its output budget at the slow
  corner; the receiver ignores it while `pix_valid` is low, which falls within its budget.
- The rise rule's last term (three fabric edges after the take edge of `fabric_rst_n`) never
  decides at any clock ratio, and removing the fabric reset of the core ready flag's synchronizer
  changes nothing that a port shows; the bench checks that no pixel leaves after the core's reset
  edge, but not that pixels keep leaving up to it (`tb/README.rst`).
- `make fifo-race`'s 0.3 ns lag on `core_ready_fabric` no longer changes any case, since the push
  is blocked by `in_ready` from the close edge; a write pointer cleared on the close edge itself
  passes it too, because the cleared pointer still reaches the core no earlier than its clear.
- The bench's generator avoids tracking lost words after a fabric reset, so the "at most nine
  words" bound is stated but not measured.
- Functional setup is +0.031 ns, on the shader's first multiplier after the ECO. Routed slack
  still falls by up to 0.74 ns below the tree stage's estimate (run23), against its 0.8 ns margin,
  and the ray setup's accumulator carry is a chain of `sg13g2_nand3`, which the kit has in one
  drive only; the ECO's sizing and pin swaps close what is left, but the margin is thin.
- The ECO's pin swaps are judged on the extraction from before the swap, which no longer fits
  the rerouted wires: in run23 a second round of swaps took the slack from -0.002 to -0.037 ns.
- Hold is +0.027 ns, held by the ECO's 0.025 ns margin.
- Clock skew at the registers is 0.387 ns: the tree builder balances the 110 gated branches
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
  read from a file (`flow/synth.tcl`); run24 against run25 shows it again.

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
| `make fifo-race` | the ingress FIFO and reset control alone, with `core_ready_fabric` 0.3 ns late, over 10,368 cases of fabric, core and both resets, phases and fill states |
| `make check-reset-outputs`, `make check-revb-reset-outputs` | the core reset's fall at `pix_valid` at both corners, against its output budget, with the clear-to-output arcs that sign-off leaves out |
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
