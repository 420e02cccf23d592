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

![Revision A, run28](runs/run28.png)

Revision A's GDS from run28 (`make layout-image`), with the 110 clock gates marked: elevation banks
in a north and a south row, albedo banks in the east column, ingress pins west, pixel pins east at
the north channel, clocks and scan through the south gap. Revision B moves the pixel pins to the
south channel.

## Targets and results

Every figure below comes from run28, the release 1.2.3 run (`runs/release-1.2.3.rst`), in a clean
clone with an empty `build/`: `make flow-gds` at commit `ddf46da`, then, with the clone moved to
commit `1709b7d` (views, revision B's frozen list, open items and documents only, so every flow
stage was found up to date by its hash), `make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=10`. It
built revision A, its views, sign-off and the project's checks, then revision B's ECO, its views,
sign-off and checks. Later commits change documents and reports only. Sign-off times both
revisions on the kit's standard-cell Liberty, revision 0.1.4, at every corner. The figures are
recorded in `runs/signoff.csv`.

Release 1.2.3 makes `pix_valid`'s fall after the core's reset edge meet revision B's 4.1 ns pixel
budget, which release 1.2.2 missed (`runs/release-1.2.3.rst`). That fall is a clocked path from
the core reset synchronizer's last stage through the reset's clear to the pin, which sign-off does
not time. The synchronizer and the test-mode mux that drives the core reset are fixed halfway
from the `core_rst_n` pin to the pixel port registers, and the port registers have a reset branch
of their own (`doc/plan.rst`, Clocks, resets and modes; `runs/run26.rst`, `runs/run27.rst`). The
RTL, synthesis, the floorplan and the power grid are unchanged, and both revisions were laid out
again from placement. Release 1.2.2 (commit `b019f69`) sequenced the
ingress reset, so that a host within `in_ready`'s 5.0 ns output budget and the block agree on every
transfer (`doc/interface.rst`, Resets). Release 1.2.1 (commit `383ca22`) cleared `in_ready`
asynchronously and made the FIFO's write pointer clear on a fabric edge. Release 1.2 gates the
register banks that hold their value in most cycles, with 106 clock gates that synthesis makes from
the RTL's load enables, and shares the tie cells on the flops' clear pins (`doc/plan.rst`, Power).

Release 1.2.2 is commit `b019f69`, release 1.2.1 is commit `383ca22`, release 1.2 is commit
`e79581b`, release 1.1 is commit `0e76e4d` and release 1.0 is commit `1bbfeb8`. `git checkout
b019f69` (or `383ca22`, `e79581b`, `0e76e4d`, `1bbfeb8`) and `make signoff` rebuild any of them;
their figures stay in `runs/release-1.2.2.rst`, `runs/release-1.2.1.rst`, `runs/release-1.2.rst`,
`runs/release-1.1.rst`, `runs/run13.rst`, `runs/release-1.0.rst` and `runs/run11.rst`. Release 1.0
was signed off on the flow platform's copy of the Liberty, revision 0.1.3. Every ECO script
(`eco/`, `flow/eco.tcl`) runs on the new layout inside `make signoff`, so none stands outside the
build.

| Target | Specification | Revision A | Revision B |
|---|---|---|---|
| No transfer in a reset | no port takes a transfer while the logic behind it is in reset; the host within `in_ready`'s 5.0 ns budget and the block agree on every transfer; no word parsed in place of another; `pix_valid` low at the receiver on the edge after the core's reset edge | bench 12 of 12, with a host sampling `in_ready` 5.0 ns before its edge as `core_rst_n` falls 0.5 to 4.5 ns before a packet's last word and header (`test=sweep_core`), and `test=reset_stream` in both modes; `make fifo-race` passes (10,368 cases); `pix_valid` falls with +1.553 ns in its 3.3 ns budget after the core's reset edge, slow corner (`make check-reset-outputs`; release 1.2.2: +0.110 ns) | the same RTL; `pix_valid` falls with +0.693 ns in its 4.1 ns budget, slow corner (`make check-revb-reset-outputs`; release 1.2.2: -0.634 ns) |
| Power on the workload | at most 73.8 mW (release 1.2) | 65.37 mW: clock tree 24.79, flops 22.36, logic 5.29, SRAMs 12.93 mW (release 1.2.2: 65.40 mW; release 1.1: 92.29 mW) | 65.37 mW |
| Cell area | at most 1,009,000 um2 (release 1.2) | 975,253 um2 (release 1.2.2: 973,861) | 975,236 um2 |
| Tie cells | at most one per six clear pins (release 1.2) | 875 for 5,783 clear pins, one per 6.61 | the same |
| Core clock, setup | 8.333 ns (120 MHz) at the slow corner with 5% OCV | +0.068 ns in `func`, +0.953 ns in `shift` (release 1.2.2: +0.031 and +0.797 ns) | +0.068 ns in `func`, +0.958 ns in `shift` |
| Fabric clock, setup | 12.5 ns (80 MHz) | met (inside the figures above) | met |
| Hold | slow and fast corners | +0.025 ns (fast corner; release 1.2.2: +0.027 ns) | +0.025 ns (fast corner) |
| Flow's own final timing | no negative setup, hold, recovery or clock gating slack | setup +0.068, hold +0.025 ns, clock gating +0.404 and +0.319 ns, none negative in either mode at either corner (`make check-flow-timing`) | setup +0.068, hold +0.025 ns, clock gating +0.404 and +0.319 ns, none negative (`make check-revb-flow-timing`) |
| Ingress input delay | 5.0 ns (A), 6.25 ns (B) | met (sign-off `sdc`, `slack`) | +1.721 ns in the flow's timing at 6.25 ns, slow corner (`eco/revb_timing.tcl`; sign-off cannot take the budget) |
| Pixel bus output delay | 3.3 ns (A), 4.1 ns (B) | met (sign-off `sdc`, `slack`) | +1.935 ns in the flow's timing at 4.1 ns, slow corner (`eco/revb_timing.tcl`), +1.913 ns in sign-off's `slack` on revision B's SDC; sign-off cannot take the budget |
| Pixel pins | north half of the east edge (A), south half (B) | north, at channel chN | south, at channel chS |
| Changed instances | at most 5% added or moved | | 121 of 49,905 moved and 3 antenna diodes removed (0.25%), none added or resized |
| Clock wires | frozen by the change order | | every one of 2,543 clock nets wired as in revision A; 152 nets routed, 2 of them signal nets released beside the change (`make check-revb-clock-wires`) |
| Equivalence | revision B to revision A and to the RTL | sign-off `equiv` and `rtl` prove every clock gate as the enable that it replaces | sign-off `equiv` and `rtl` pass |
| Throughput | `cycles per pixel x MARCH_LANES` at most 96 (one pixel per 96 cycles with one lane) | 39.8 cycles per pixel (one lane) | the same RTL |
| Size | about 31,000 cells | 36,890 logic cells, 39,436 after synthesis, 49,905 placed | 49,902 placed |
| Utilization | 53% at the start (RTL freeze) | 50.8% at the floorplan in the outline fixed at 53%, 57.5% final | the same |
| Outline | rectangle, 1.6:1, fixed at RTL freeze | die 2,358.72 x 1,474.20 um (1.600:1), core 2,293.44 x 1,436.40 um | the same |
| Static IR drop | 3% per rail | 0.113% (1.353 mV) fed at the chip's strap crossings | 0.113% (1.353 mV) |
| Latency, lane loop | 8 cycles | 8 (RTL assertion, netlist register depth) | 8 |
| Latency, reorder buffer to pins | 3 cycles | 3 | 3 |
| Layers | signals Metal1 to Metal5, grid to TopMetal1, nothing on TopMetal2 | met | met |
| Clock skew | (review finding DR-17) | 0.375 ns (release 1.2.2: 0.387 ns); port registers 0.216 ns (0.083 ns) | 0.378 ns; port registers 0.211 ns |
| Antennas | kit's rules | sign-off `antenna` passes; the kit's deck in its strict form marks no gate (`make antenna-strict`, on run27's GDS, byte for byte run28's) | sign-off `antenna` passes; the strict deck marks no gate (`make antenna-strict-revb`) |
| DRC, LVS | no marker | 0 markers, LVS passes | 0 markers, LVS passes |
| Kit's extra DRC rules | run once on the final GDS | 862 rules, 0 markers (`make drc-extra`, on run27's GDS, byte for byte run28's) | 862 rules, 0 markers (`make drc-extra-revb`) |
| Bench | every run passes | 12 of 12, also on both netlists | the same RTL |
| Coverage | 90% lines and branches | 99.4% lines, 98.1% branches | the same RTL |
| Mutants | 85% in all, 70% in control | 30 of 30, 19 of 20 in control | the same RTL |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks; `--release` PASS 30 with `record` 22 of 22 | SIGNOFF OPEN, 29 checks pass with `frozen`, `sdc` open (tool); `--release` fails on `sdc` alone, 30 pass with `record` 22 of 22 |

## Status

Closed at release 1.2.3:
- `pix_valid`'s fall after the core's reset edge meets revision B's 4.1 ns budget, +0.693 ns at
  the slow corner, as well as revision A's 3.3 ns, +1.553 ns (`make check-reset-outputs`,
  `make check-revb-reset-outputs`, both in `make signoff`); the check's row left
  `signoff/pending`. Both synchronizer stages of the core reset and its test-mode mux are fixed
  halfway from the `core_rst_n` pin to the pixel port registers, and the port registers have a
  reset branch of their own, a chain of four buffers from beside the mux;
- the route and every ECO round put a buffer before each gate that the diode rounds leave over the
  antenna limit (`flow/antenna.tcl`);
- the tree stage repairs setup with a 1.0 ns margin and keeps it through its hold repair;
- both revisions laid out again from placement, with the RTL, synthesis, floorplan and power grid
  of release 1.2.2: revision A SIGNOFF PASS from one `make signoff` on a clean checkout (run28)
  with every project check passing, and revision B's ECO on the new database with every clock
  wire held and every sign-off check but `sdc` passing;
- `make antenna-strict` and `make antenna-strict-revb` pass: the strict form of the kit's antenna
  deck marks no gate in either revision;
- the views of both revisions and revision B's frozen list rebuilt and committed.

Closed at release 1.2.2 and kept: either reset pin first closes the ingress port, `in_ready` is a
plain register that falls on the third `fabric_clk` edge after the pin, and only then do the
fabric side, the FIFO and the core enter reset, each clear on an edge of its own domain; the
interface note's reset rules with their reasons; the bench's host that samples `in_ready` 5.0 ns
before its edge (`test=sweep_core`); `make fifo-race` over fabric, core and both resets; the SDCs'
reset reasons and sign-off's crossing entries.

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
  run28 with the same sign-off 1.6d, with the same result. Two project checks stand in:
  `eco/revb_timing.tcl` fails on a budget other than 4.1 and 6.25 ns or on negative slack at
  either corner, and `make check-revb-sdc` fails unless revision B's SDCs equal revision A's,
  which sign-off judges in full, but for the two budgets.

Open outside sign-off: none.

Known weaknesses:
- The bench asserts and releases reset pins at least 1 ps from every clock edge, so the
  allowance for an edge that meets a pin within its setup and hold window (a close or take edge
  one edge later) is not simulated, and the 5.0 ns sample of `in_ready` shows in zero-delay
  simulation only that it changes on fabric edges alone.
- In test mode the resets follow their pins at once, so a word taken on the first fabric edge
  after a pin falls may already meet the logic behind the port in reset and is lost; the
  interface note says so.
- `pix_data`'s clear after the core's reset edge is timed but not bounded: in run28 it reaches 0
  with +1.305 ns in revision A's budget and +0.443 ns in revision B's, and the interface note still
  tells the receiver to ignore it while `pix_valid` is low.
- The rise rule's last term (three fabric edges after the take edge of `fabric_rst_n`) never
  decides at any clock ratio, and removing the fabric reset of the core ready flag's synchronizer
  changes nothing that a port shows; the bench checks that no pixel leaves after the core's reset
  edge, but not that pixels keep leaving up to it (`tb/README.rst`).
- `make fifo-race`'s 0.3 ns lag on `core_ready_fabric` no longer changes any case, since the push
  is blocked by `in_ready` from the close edge; a write pointer cleared on the close edge itself
  passes it too, because the cleared pointer still reaches the core no earlier than its clear.
- The bench's generator avoids tracking lost words after a fabric reset, so the "at most nine
  words" bound is stated but not measured.
- Functional setup is +0.068 ns. The placement estimate gives the ray setup's accumulator carry,
  a chain of `sg13g2_nand3` that the kit has in one drive only, up to half the load that
  extraction finds, and routed slack falls by up to 0.907 ns below the tree stage's estimate
  (run26), against its 1.0 ns margin; the margin is thin.
- The ECO's pin swaps are judged on the extraction from before the swap, which no longer fits
  the rerouted wires: in run26 three rounds of swaps were estimated at +0.025 to +0.035 ns and
  gave -0.162 to -0.137 ns once routed, and in run23 a second round took the slack from -0.002 to
  -0.037 ns. Buffering in the ECO found no move on that path either (a trial on run26's routed
  database).
- Hold is +0.025 ns, held by the ECO's 0.025 ns margin.
- Hold repair put a delay cell (`sg13g2_dlygate4sd3_1`, 0.670 ns at the slow corner) between the
  `in_ready` register and its output buffer, so `in_ready`'s clock-to-output in the slow model
  rose from 2.100 to 2.696 ns; sign-off's slack at its 5.0 ns budget is +5.506 ns.
- `flow/antenna.tcl` repeats the ECO's legalize, fill and reroute sequence (12 lines) rather than
  sharing it with `flow/eco.tcl`.
- Clock skew at the registers is 0.375 ns: the tree builder balances the 110 gated branches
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
- The repeaters that the resizer adds on the shared reset tree's trunk wires are not planned, so
  the shared tree's depth can change with placement; the pixel port's branch is planned whole.
- The control mutant that survives takes a hit verdict's range as well as a miss's; the entry
  then receives the same value twice, which no port can show (`tb/README.rst`).
- The repeatable build rests on Yosys's `splitnets` seeing its design in the order that it was
  read from a file (`flow/synth.tcl`); run27 against run28 shows it again.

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
