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

Release 1.2 is commit e5e813b, signed off from an empty build folder. Run
R31, `make signoff SIGNOFF_ARGS=--record` in a clean clone of e5e813b with an
empty `build/`, ended SIGNOFF PASS (28 passed, the rest not applicable),
every own check passed (four-state, SLVT, gating, power, scan shift on 8
chains, floorplan and scan check, clock-tree report, scan timing), and `make
signoff` exited 0. `signoff run signoff/qpd.toml --release` on the same build
folder then ended SIGNOFF PASS (29 passed, `record` among them), and
`runs/signoff.csv` comes from R31, whose `--record` wrote the same content as
R30's.
`make handoff RUN=R31` and `make handoff-check` from a fresh clean clone of
e5e813b passed: the manifest names e5e813b without `-dirty`, and every timed
port slack of both modes at SS, TT and FF lies within 0.001 ps of the
project's constraints. Only SIGNOFF PASS from `signoff` signs the block off.

R31 repeated R30 exactly, which had taken R28's stages through routing:
every stage printed the same figures, the hand-off files other than the GDS
and SPEF have the same SHA-256, the SPEF differs only in its date line, and
`make gds-xor` found all 41 layers of the two GDS files equal. Every figure
below is therefore R31's (and R30's) unless another run is named.

Release 1.2 adds to release 1.1:

- shift-mode constraints that clock every scan flop and lockup latch, with
  `scan_en` free and timed into every SE pin, and `make scan-timing`, which
  gives each chain step's hold and setup by class and fails on an unclocked
  register or an untimed step (R26: 14,429 registers unclocked in OpenSTA on
  release 1.1's layout with the old constraints, none with the new);
- hold repair of the `scan_en` paths in the flow, so that the flow and
  sign-off judge the same shift paths (shift hold at FF +8.6 ps in both, R31);
- 94 spare clusters of 19 LVT cells on a grid of at most 20 um (every row
  position within 14.3 um of one), fixed before global placement, checked by
  every stage and listed in the hand-off, and `ID[7:0]` from eight tie cells,
  each with a tie of the other value beside it, so that a change of metal
  alone can set the revision (specification: spare cells and metal-only
  changes; revision 0x03 was run as one in R32);
- `make gds-xor`, an XOR of a layout against a release GDS on the base
  layers (up to M1, and V7 to M9) or on every layer, which `make
  gds-xor-test` shows failing on a cell moved by one site and on an added M1
  shape;
- a hand-off made from a clean checkout of the release commit, which checks
  the build's stamps against the checkout, and a hand-off check that breaks
  the untimed slacks down by class.

To rebuild a release, check out its commit and run `make signoff` with an
empty `build/`, then `signoff run signoff/qpd.toml --release`, then `make
handoff` and `make handoff-check` from a clean checkout of the same commit on
that build folder. Releases 1.0 and 1.1 build from their commits as before
(their own `handoff.mk`). R25 took 3 h 11 min on 8 threads, R28 3 h 18 min,
R31 3 h 35 min, and a `--release` run 18 to 34 min.

| Release | Commit | Run | Result |
|---|---|---|---|
| 1.0 | ebec71d | R15 | SIGNOFF PASS, own checks passed |
| 1.1 | 0d6cfd2 | R25 | SIGNOFF PASS (28 passed; `--release` 29 passed), own checks passed |
| 1.2 candidate | b9681ce | R28 | SIGNOFF FAIL (grid, ir, crossings, slack), 24 passed, own checks passed; empty build folder |
| 1.2 on R28's stages | a1620ab | R30 | SIGNOFF PASS (28 passed; `--release` 29 passed), own checks passed; stages through routing from R28; hand-off and its check passed |
| 1.2 | e5e813b | R31 | SIGNOFF PASS (28 passed; `--release` 29 passed), own checks passed; empty build folder; hand-off and its check passed |

Release 1.1's figures against release 1.2 (R25 against R31, sign-off unless
named):

| Figure and its aim | R25 (1.1) | R31 (1.2) |
|---|---|---|
| Setup at SS, hold at FF and TT, at least 0, both modes | +23.2, +11.2, +16.8 ps | +6.9, +8.6, +17.7 ps |
| Clock-tree power in the workload, at most 8.5 mW | 5.08 mW | 5.33 mW |
| Standard-cell power in idle, at most 2.2 mW (`make power`) | 2.12 mW | 2.12 mW |
| Autofocus ratio, at most 50% (`make power`) | 49.8% | 49.2% |
| Mean `clk` insertion at SS, at most 330 ps | 323.5 ps | 338.7 ps (missed) |
| Worst port register from the mean, at most 35.5 ps | 27.7 ps | 34.2 ps |
| Spread of register arrivals at SS, macros apart, at most 70 ps | 92.7 ps | 72.9 ps (missed) |
| Hold buffers, at most 3,000, of them at most 600 on scan inputs | 4,522; 749 | 5,021; 771 (missed) |
| Spare cells, 1% to 2% of the cell area | none | 1,794 cells, 192.2 um², 1.61% |
| Registers unclocked, chain steps untimed in shift mode (OpenSTA) | 14,429; 14,677 (R26) | 0; 0 |

Closed: the specification, the reference model and its vectors, the RTL
(frozen at a951992, with two reviewed changes since, the pass gate of 1524ad1
and the revision ties of release 1.2), the testbench with coverage, mutants
and the gate rules bench, the constraints of both modes, the flow from
synthesis to GDS with the spares and the ECO stage, the hand-off views and
their constraints at each corner (`make handoff`, `make handoff-check`), CI,
and the project's floorplan, scan shift, scan timing, four-state, SLVT,
gating, power and clock-tree checks.

Open, each with its run:

- Mean `clk` insertion at SS is 338.7 ps against the aim of 330 ps, after
  three layouts of the spare clusters. On the tree stage's estimates the
  clusters add 9.5 ps and the new placement 7 ps (R27). A 25 um grid of 60
  clusters took back 3.3 ps at the tree stage (R29), within what a new
  placement moves by itself, and grids of 26 to 30 um left rows over 25 um
  from any cluster (R33). The best sign-off figure is R31's.
- Hold buffers are 5,021, 771 of them on scan inputs and 661 at macro inputs
  whose clocks lead by up to 69.6 ps (aims 3,000 and 600). R29's sparser
  clusters had 336 fewer at the tree stage.
- Register spread at SS is 72.9 ps against the aim of 70 ps (92.7 ps in
  release 1.1); R29 reached 66.4 ps at the tree stage.
- The setup margin is 6.9 ps, on `dep_ready` into `u_dep_out.read_ptr[3]`,
  with `pix_valid` into `u_pix_in.row[12]` next at 7.5 ps; the worst port
  register lies 34.2 ps from the mean, of 35.5 ps.
- Revision 0x03 is the only metal-only change that has been run (R32,
  `make metal-eco`), and it is not released. Its sign-off
  (`signoff/qpd_rev03.toml`) ended SIGNOFF PASS (29 passed) once the
  `cells_added` goal was bounded by the one spare that it connects; the first
  run with a bound of 0 failed on it. Its wiring is drawn by the change
  script, because `detailed_route` routes every net again and ran out of a
  16 GB share. Its own checks, its traced scan chain list and its hand-off
  were run on R32's products in R34 (`make metal-eco-checks`, `make
  metal-eco-handoff`), with the checks reading the change's spare list. No
  change has yet joined a spare flop into a chain, so the traced list and
  the checks have seen one only on a scratch copy of the netlist, and
  `make signoff` has not yet been run with the change in it.
- The routed layout's V1 pads reach past their pins' M1: 118,270 of 256,361
  pads in R30, by 18 x 11 nm at a pin's end (a scratch count on the GDS, not
  a project script). Any reroute therefore changes the M1 mask, and a routed
  metal-only change fails the base-layer XOR unless each freed pin keeps its
  via, as R32 does (review row EC-4).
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

## Targets and results

Figures from R31 (`make signoff` in a clean clone of e5e813b with an empty
build folder) unless another run is named. Macro timing and power rest on the
kit's typical-only views and are estimates.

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

Cells of the final netlist by class (`scripts/cell_count.py`, R31):

| Class | Cells |
|---|---|
| Logic | 63,117 |
| Flops and latches | 15,080 |
| Clock gates | 569 |
| Clock buffers | 1,800 |
| Hold buffers | 5,021 |
| Port buffers | 148 |
| Spare cells | 1,794 |
| Macros | 10 |
| Taps and fillers | 435,145 |

The clock tree, as the sign-off command measured it on R31 (mean arrival, as
its `clocks` check gives it):

| Clock | Mean arrival at SS | at TT | at FF |
|---|---|---|---|
| `clk` | 338.7 ps | 244.5 ps | 191.7 ps |
| `cfg_clk` | 198.2 ps | 143.7 ps | 113.0 ps |

Sign-off gives a clock skew of 67.8 ps at SS, a worst clock-pin slew of 49.5 ps
and 5.33 mW of clock-tree power in the workload. The project's own report
(`make clock-tree`, late arrivals at the register and macro clock pins) gives
`clk` arrivals of 289.6 to 401.4 ps at SS (mean 365.1; 328.5 to 401.4 ps for
the flops and latches alone, a spread of 72.9 ps) and 161.9 to 234.8 ps at FF,
2,371 clock cells of 369 um², 7.27 levels from the port to a register on
average, and a worst clock-pin slew at SS of 65.1 ps (the limit of 60 ps
applies at TT). Its hold buffers by the pins they end on: 661 at macro inputs,
771 on scan inputs, 457 on functional D pins and 3,132 on other logic inputs.
The 94 spare flops and 94 spare gates are on no clock.

![Clock tree of R31 (byte for byte R30's picture), by level](runs/images/r30_clock_tree.png)

Power of the testbench's three workloads at TT on the R31 netlist with its
extracted parasitics and the bench's activity (every pin annotated), written
by `make power`. The ratios are against the workload's standard-cell power.

| Group (mW at TT) | Workload | Idle | Autofocus |
|---|---|---|---|
| Clock tree (gates and clock buffers) | 5.41 | 1.46 | 3.08 |
| Hold buffers | 0.37 | 0.01 | 0.27 |
| Diffusion lanes (two) | 10.43 | 0.08 | 0.08 |
| Shift estimator | 2.52 | 0.05 | 3.98 |
| Pass scheduler | 2.43 | 0.04 | 0.67 |
| Confidence unit | 0.85 | 0.09 | 1.30 |
| Row store | 0.64 | 0.14 | 0.94 |
| Phase splitter | 0.59 | 0.11 | 0.91 |
| Other units and spares (spares 0.002, leakage) | 0.56 | 0.15 | 0.49 |
| **Standard cells** | **23.80** | **2.12 (8.9%)** | **11.72 (49.2%)** |
| Macros (estimate, typical-only views) | 33.89 | 22.00 | 22.06 |


## Using the repository

The flow needs the tools installed on the build machine: Yosys (with its
built-in `read_slang`), OpenROAD with OpenROAD-flow-scripts' ASAP7 platform in
`$FLOW_HOME`, Verilator, Icarus Verilog, KLayout and Python 3. It also needs the
sign-off command `signoff`, which is the project's sign-off: only its SIGNOFF
PASS signs the block off.

The test command is `make -j3 ci`, which `.ci/run` runs.

| Command | Result |
|---|---|
| `make -j3 ci` | model self-test and schedule check; bench, mutants and coverage by `signoff`; the flow through placement and scan stitching; `signoff --early` on the stitched database; the floorplan and scan check; the GDS XOR and digest checks on small layouts with bad inputs |
| `make place` | synthesis, floorplan, power grid, scan replacement and placement in `build/qpd/` |
| `make gds views` | the rest: stitching, clock tree, routing, fill, GDS, LEF, SPEF and the SS and FF timing views |
| `make signoff` | everything above with the ECO stage, the full `signoff` run, and the project's own checks side by side; then the start check, the change `rev03`, its XOR, its own `signoff` run and its own checks |
| `make handoff` | the hand-off folder with its manifest: GDS, LEF, netlist, SPEF, Liberty at SS and FF, an SDC for each mode and corner, the spare list |
| `make handoff-check` | each hand-off SDC against the project's constraints, slack by slack, at SS, TT and FF |
| `make clock-tree` | the clock tree's figures and a picture of it, from the final database |
| `make scan-timing` | each scan chain step's hold and setup by class in both modes at FF and TT, and the registers without a clock |
| `make gds-xor GDS_XOR_REFERENCE=...` | the XOR of `build/qpd/6_final.gds` against a release GDS on the base layers (`GDS_XOR_LAYERS=all` for every layer) |
| `make metal-eco-start` | the netlist hash and the digest of every GDS layer of `build/qpd` against release 1.2 (R31) |
| `make metal-eco ECO=rev03` | a metal-only change on the release's final products in `build/qpd`, written to `build/qpd_rev03` with its traced scan chain list (specification: metal-only changes) |
| `make metal-eco-checks ECO=rev03` | every own check of the release on the change's products, with its patched benches and spare list |
| `make metal-eco-handoff ECO=rev03 RUN=...` | the change's hand-off, whose manifest names the revision and the base release; check it with `make handoff-check BUILD=build/qpd_rev03` |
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
