# Belinda-QPD

Belinda-QPD is the quad-phase depth engine of a phone camera ISP. It takes the
raw stream of a 50 MP quad-pixel sensor as vertical stripes, one quad cell per
clock, and gives for every 2x2-cell grid point a horizontal and a vertical
defocus shift with a confidence. A phase splitter, a shift estimator with
sub-pixel refinement, a confidence unit and up to eight passes of edge-aware
diffusion on two lanes run at 1.1 GHz. This repository takes the block from its
SystemVerilog RTL to a routed layout on the ASAP7 kit, as one flat block
`qpd_top` with ten SRAM macros.

![Routed layout of R31 (byte for byte R30's picture), cells coloured by unit, spare clusters in black](runs/images/r30_6_final.png)

## Status

Release 1.3 (commit 536b0f9, revision 0x03, run R39) is signed off. It is a
change of metal alone on release 1.2's base layers that adds `STATUS.DONE`
(Belinda-QPD interface, Revision 0x03) on 38 spares. One `make signoff` from
a clean clone with an empty build folder rebuilt release 1.2 (its netlist
SHA-256 and all 41 GDS layers equal to R31's), signed it off and ran its own
checks, then built the change: the router routed its 56 touched nets with
every other net held, its GDS matched release 1.2's on all 23 base layers
(every layer up to M1, and V7 to M9), and its own configuration
(`signoff/qpd_rev03.toml`) ended SIGNOFF PASS with every own check passed.
`--release` ended SIGNOFF PASS for both configurations (29 and 30 passed),
and both hand-offs from a clean clone of 536b0f9 passed their checks. Only
SIGNOFF PASS from `signoff` signs the block off. What each release changed,
and fuller figures, are in `runs/releases.rst`.

| Release | Commit | Revision | Run | Result |
|---|---|---|---|---|
| 1.0 | ebec71d | 0x01 | R15 | SIGNOFF PASS, own checks passed |
| 1.1 | 0d6cfd2 | 0x01 | R25 | SIGNOFF PASS (`--release` 29 passed), own checks passed |
| 1.2 | e5e813b | 0x01 | R31 | SIGNOFF PASS (`--release` 29 passed), own checks passed; empty build folder; hand-off checked |
| 1.3 | 536b0f9 | 0x03 | R39 | metal-only change on 1.2: 1.2 rebuilt and SIGNOFF PASS (`--release` 29), change SIGNOFF PASS (`--release` 30), base layers equal to 1.2's, own checks of both passed; empty build folder; both hand-offs checked |

To rebuild release 1.0, 1.1 or 1.2, check out its commit and run `make
signoff` with an empty `build/`, then `signoff run signoff/qpd.toml
--release`, then `make handoff` and `make handoff-check` from a clean checkout
of the same commit on that build folder. Releases 1.0 and 1.1 build from their
commits with their own `handoff.mk`. R31 took 3 h 35 min on 8 threads and its
`--release` run 34 min.

To rebuild release 1.3, check out 536b0f9 and run `make signoff
SIGNOFF_ARGS=--record` with an empty `build/`. It rebuilds release 1.2 in
`build/qpd`, checks it against release 1.2 (`make metal-eco-start`), and
builds, compares, signs off and checks the change in `build/qpd_rev03`. Then
run `signoff run signoff/qpd.toml --release` and `signoff run
signoff/qpd_rev03.toml --release`, each with its own `--out`, and from a
clean checkout of the same commit on that build folder `make handoff`, `make
handoff-check`, `make metal-eco-handoff ECO=rev03` and `make handoff-check
BUILD=build/qpd_rev03`. R39 took 3 h 28 min at 8 threads, and each
`--release` run about 25 min.

## Targets and results

Figures of release 1.2 from R31 (`make signoff` in a clean clone of e5e813b
with an empty build folder) unless another run is named; R39 rebuilt release
1.2 with the same netlist, GDS and figures. Macro timing and power rest on
the kit's typical-only views and are estimates. Release 1.3's change differs
where the table's figures move (R39): setup +6.8 ps at SS, gating 97.66%,
power 23.806 / 2.116 / 11.719 mW (idle 8.9%, autofocus 49.2%), 87,529 cells
with 1,757 spares, and two `cfg_clk` spare flops in chains 4 and 5 whose
latch-free hold-line steps hold by 29.9 ps or more in shift at FF. Hold,
skew, port register, clock slew and IR drop read as the table gives them.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Main clock at SS, setup | 909 ps, WNS >= 0 | +6.9 ps (func); +443.9 ps in shift mode | R31 |
| Hold | WNS >= 0 at SS, TT and FF | +8.6 ps at FF, +17.7 ps at TT, +19.2 ps at SS, both modes | R31 |
| Register-port clock | 5.0 ns | met in both modes | R31 |
| Uncertainty | 27 ps setup, 8 ps hold | in both SDCs, checked by `sdc` | R31 |
| Port budgets | pixel 365 ps, depth 455 ps, register 2.25 ns | from the mean clock arrival; worst port register 34.2 ps from it at SS (limit 45.5 ps) | R31 |
| Clock slew | at most 60 ps | 49.5 ps worst clock pin at TT | R31 |
| Scan | 8 balanced chains, 100 MHz | 8 chains of 1,845 or 1,846 flops, 312 lockup latches; every flop clocked and every chain step timed in shift mode | R31 |
| Outline | 1.4:1, 56% at the start, frozen | 232.092 x 165.78 um, 56.0% at the floorplan (spares not counted) | R31 |
| Layers | M1 to M7 signals, M8 and M9 power | as specified, checked by `routing` and the floorplan check | R31 |
| Static IR drop | at most 3% | 2.16% (15.1 mV) | R31 |
| SLVT share | at most 32% | 0% (LVT only) | R31 |
| Flops behind clock gates | at least 90% | 97.7%, spare flops left out | R31 |
| Idle power | at most 15% of workload | 8.9% (2.12 of 23.80 mW) | R31 |
| Autofocus power | at most 50% of workload | 49.2% (11.72 of 23.80 mW) | R31 |
| Throughput | 4.0 clocks per point | 4 (`FIGURE clocks_per_point`) | R31 |
| DRC | no class beyond a stock block's | no judged fault (82 of 408 windows, as the command draws them) | R31 |
| LVS, routing, antennas | clean | LVS clean; routing clean; the kit has no antenna rules | R31 |
| Mutants | 85% of 30, 70% of 20 in control | 100% and 100% with both benches; 96.7% and 90.0% by the design's own bench alone, which is what binds at a release | R31 |
| Size | about 50,000 cells | 79,656 at synthesis, 87,529 in the final netlist (1,794 spares) | R31 |

## Open

Each open item names its run.

- Mean `clk` insertion at SS is 338.7 ps against the aim of 330 ps, after
  three layouts of the spare clusters. On the tree stage's estimates the
  clusters add 9.5 ps and the new placement 7 ps (R27). A 25 um grid of 60
  clusters took back 3.3 ps at the tree stage (R29), within what a new
  placement moves by itself, and grids of 26 to 30 um left rows over 25 um
  from any cluster (R33). The best sign-off figure is R31's (R39 repeats it).
- Hold buffers are 5,021, 771 of them on scan inputs and 661 at macro inputs
  whose clocks lead by up to 69.6 ps (aims 3,000 and 600). R29's sparser
  clusters had 336 fewer at the tree stage.
- Register spread at SS is 72.9 ps against the aim of 70 ps (92.7 ps in
  release 1.1); R29 reached 66.4 ps at the tree stage.
- The setup margin is 6.9 ps in release 1.2, on `dep_ready` into
  `u_dep_out.read_ptr[3]`, with `pix_valid` into `u_pix_in.row[12]` next at
  7.5 ps (R31), and 6.8 ps in release 1.3's change (R39); the worst port
  register lies 34.2 ps from the mean, of 35.5 ps.
- None of the 50 mutants that `signoff` draws lies in revision 0x03's `DONE`
  logic (R39). Twelve hand mutants of that logic (`make metal-eco-mutants`)
  are all caught by the change's bench (R40), on R39's patched RTL after the
  release run; the release run of 1.3 did not run them.
- The router in the scratch session does not judge corner spacing against
  held special wiring. R36's first routing had 12 such faults (routing: 3 on
  M2 and 9 on M3; drc: M2.S.6 1 and M3.S.6 3), found only by sign-off. The
  change lists those spots as keep-outs (`route_keepouts`), which fit this
  wiring alone, so a change needs sign-off's routing check after every new
  routing.
- A metal-only change reaches a touched pin only where the whole V1 pad lies
  on the pin or at the release's via, and keeps each release pad that
  reaches past its pin as an M1 patch, because 118,270 of R30's 256,361 V1
  pads reach past their pin's M1 (a scratch count, not a project script).
  A cut that the router places off its point with its pad past the pin is
  barred in a next round (R36, review row EC-4).
- The locked testbench compares `ID` with `!=`, which an unknown value would
  pass; the project's four-state check reads `ID` with every bit known.
- The design is 1.6 times the planned 50,000 cells. One lane would be
  nearer, but it gives 8 clocks per grid point against the specification's
  4.0 (R01).
- The gate rules bench, which catches the three mutants that change only
  power, is an extra bench: it counts for coverage and mutants but not at a
  release, and it is not run on the netlists (`tb/README.rst`).
- The `drc` check's deck runs on 82 of the die's 408 windows, as the command
  draws them.

## Using the repository

The flow needs the tools installed on the build machine: Yosys (with its
built-in `read_slang`), OpenROAD with OpenROAD-flow-scripts' ASAP7 platform in
`$FLOW_HOME`, Verilator, Icarus Verilog, KLayout and Python 3. It also needs the
sign-off command `signoff`, which is the project's sign-off: only its SIGNOFF
PASS signs the block off.

The test command is `make -j3 ci`, which `.ci/run` runs.

| Command | Result |
|---|---|
| `make -j3 ci` | model self-test and schedule check; bench, mutants and coverage by `signoff`; the flow through placement and scan stitching; `signoff --early` on the stitched database; the floorplan and scan check; the GDS XOR check on small layouts with bad inputs |
| `make place` | synthesis, floorplan, power grid, scan replacement and placement in `build/qpd/` |
| `make gds views` | the rest: stitching, clock tree, routing, fill, GDS, LEF, SPEF and the SS and FF timing views |
| `make signoff` | everything above with the ECO stage, the full `signoff` run, and the project's own checks side by side; then the start check, the change `rev03`, its XOR, its own `signoff` run and its own checks |
| `make handoff` | the hand-off folder with its manifest: GDS, LEF, netlist, SPEF, Liberty at SS and FF, an SDC for each mode and corner, the spare list |
| `make handoff-check` | each hand-off SDC against the project's constraints, slack by slack, at SS, TT and FF |
| `make clock-tree` | the clock tree's figures and a picture of it, from the final database |
| `make scan-timing` | each scan chain step's hold and setup by class in both modes at FF and TT, and the registers without a clock |
| `make gds-xor GDS_XOR_REFERENCE=...` | the XOR of `build/qpd/6_final.gds` against a release GDS on the base layers (`GDS_XOR_LAYERS=all` for every layer) |
| `make metal-eco-start` | the netlist hash and the digest of every GDS layer of `build/qpd` against release 1.2 (R31) |
| `make metal-eco ECO=rev03` | a metal-only change on the release's final products in `build/qpd`, routed by the router with every other net held, written to `build/qpd_rev03` with its traced scan chain list (specification: metal-only changes) |
| `make metal-eco-compare ECO=rev03` | the XOR of the change's GDS against the release's on every layer up to M1 and on V7 to M9 |
| `make metal-eco-checks ECO=rev03` | every own check of the release on the change's products, with its patched benches and spare list, and the change's hand mutants |
| `make metal-eco-mutants ECO=rev03` | the hand mutants of `eco/rev03_mutants.txt` on the patched RTL, each to be caught by the change's bench (R40) |
| `make metal-eco-handoff ECO=rev03 RUN=...` | the change's hand-off, whose manifest names the revision and the base release; check it with `make handoff-check BUILD=build/qpd_rev03` |
| `make metal-eco-image ECO=rev03` | a picture of the change's area with the used spares and the touched nets' wiring |
| `make cases` | the test vectors in `tests/cases/`, from the reference model |

A stage reruns when the content of its inputs changes, not their dates.
`build/` may be a link to a folder outside the checkout.

## Documents

- `doc/plan.rst`: the specification, with the floorplan and clocking
- `doc/interface.rst`: ports, registers and protocols
- `doc/integration.rst`: views, supplies and test for chip integration
- `doc/design_review.rst`: the review of the plan and what covers each finding
- `tb/README.rst`: the testbench and its runs
- `runs/README.rst`: the table of runs and the run records
