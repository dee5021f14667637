# Belinda-QPD

Belinda-QPD is the quad-phase depth engine of a phone camera ISP. It takes the
raw stream of a 50 MP quad-pixel sensor as vertical stripes, one quad cell per
clock, and gives for every 2x2-cell grid point a horizontal and a vertical
defocus shift with a confidence. A phase splitter, a shift estimator with
sub-pixel refinement, a confidence unit and up to eight passes of edge-aware
diffusion on two lanes run at 1.1 GHz. This repository takes the block from its
SystemVerilog RTL to a routed layout on the ASAP7 kit, as one flat block
`qpd_top` with ten SRAM macros.

![Routed layout, cells coloured by unit](runs/images/r25_6_final.png)

## Status

Release 1.1 (commit 0d6cfd2) is **signed off** at `qpd` by the `signoff`
command. Run R25, `make signoff SIGNOFF_ARGS=--record` in a clean clone of
0d6cfd2 with an empty build folder, ended SIGNOFF PASS (28 passed, the rest
not applicable), with every own check passed (four-state, SLVT, gating,
power, scan shift on 8 chains, floorplan and scan check, clock-tree report),
and `make signoff` exited 0. `signoff run signoff/qpd.toml --release` on the
same build folder then also ended SIGNOFF PASS (29 passed, `record` among
them). `make handoff RUN=R25` then wrote the hand-off, and `make
handoff-check` passed on it: every timed port slack of both modes at SS, TT
and FF within 0.001 ps of the project's constraints. Only SIGNOFF PASS from
`signoff` signs the block off. Every figure
below is release 1.1's (R25) unless another run is named; the commits after
0d6cfd2 change records, documents and the cell-count report only.

Release 1.1 rebuilds the clock tree of release 1.0 for power and insertion
(R16 to R21; the tree plan is in the specification's clocking section): a
leaf level below every gate, group gates hung straight on their unit gate
copy, the tool building only the trunk, a leaf balance in place of delay
chains, and the scan chains ordered again on the built tree. Its ECO stage
ends with one detailed route of every net from the kept guides (R24), since
routing only the changed nets against held wires left corner-spacing faults
(R21, R23).

Release 1.0 (commit ebec71d, run R15) stays buildable from its commit.

To rebuild a release, check out its commit and run `make signoff` with an
empty `build/`, then `signoff run signoff/qpd.toml --release`. R25 took 3 h 11
min on 8 threads (about 18 minutes of it held stopped beside another run), and the
`--release` run 18 min.

| Release | Commit | Run | Result |
|---|---|---|---|
| 1.0 | ebec71d | R15 | SIGNOFF PASS, own checks passed |
| 1.1 candidate | a96466c | R21 | SIGNOFF FAIL (crossings, routing, drc), own checks passed |
| 1.1 candidate | 1174399 | R22 | stopped in the ECO stage (chains start on `cfg_clk` flops) |
| 1.1 candidate | f24f88b | R23 | SIGNOFF FAIL (routing, drc: ECO corner spacing), 26 passed; stages to stitching from R22 |
| 1.1 | 0d6cfd2 | R25 | SIGNOFF PASS (28 passed; `--release` 29 passed), own checks passed |

Release 1.1's aims (R25 against R15):

| Aim of release 1.1 | R15 (1.0) | R25 (1.1) |
|---|---|---|
| Clock-tree power in the workload, at most 8.5 mW (sign-off) | 10.58 mW | 5.08 mW |
| Standard-cell power in idle, at most 2.2 mW (`make power`) | 2.68 mW | 2.12 mW |
| Mean `clk` insertion at SS, at most 330 ps (sign-off) | 393.6 ps | 323.5 ps |
| Spread of register arrivals at SS, macros apart, at most 70 ps | 127.7 ps (clock-tree stage) | 92.7 ps final; 85.5 ps at the clock-tree stage (missed) |
| Hold buffers, at most 3,000, of them at most 600 on scan inputs | 4,661; 1,818 | 4,522; 749 (missed) |
| Worst port register from the mean, at most 35.5 ps, SS and TT | 44.5 ps | 27.7 ps at SS, 18.7 ps at TT |
| Setup at SS, hold at FF and TT, at least 0, both modes | +14.8, +8.1, +14.6 ps | +23.2, +11.2, +16.8 ps |
| Idle and autofocus ratios, gating, SLVT, IR drop | pass | pass (autofocus 49.8%, IR 2.16%) |

Closed: the specification, the reference model and its vectors, the RTL
(frozen at a951992, with one reviewed change since, the pass gate of
1524ad1), the testbench with coverage, mutants and the gate rules bench, the
constraints of both modes, the flow from synthesis to GDS with the ECO stage
and timing views, the hand-off views and their constraints at each corner
(`make handoff`, `make handoff-check`), CI, and the project's floorplan, scan
shift, four-state, SLVT, gating, power and clock-tree checks.

Open aims that no check judges, each with its run:

- Register spread at SS, macros apart: 85.5 ps at the clock-tree stage and
  92.7 ps on the final database against the aim of 70 ps (R25). Leaf nets that stay late after the leaf
  balance set it (R20).
- The final netlist has 4,522 hold buffers, 749 of them on scan inputs and
  560 at macro inputs (R25), against aims of 3,000 and 600: the macros that
  lead the registers by less than 50 ps, and unlatched shift steps of up to
  7.9 ps at FF (R20, R25).
- The autofocus ratio passes by 0.2 points (49.8%), because the trunk and
  the unit gates' clock pins run in every workload (R21, R25).
- The worst setup path still starts behind seven BUFx12f delay buffers that
  the tool puts ahead of the ungated registers' tree (R21, R25).
- The design is 1.6 times the planned 50,000 cells. One lane would be
  nearer, but it gives 8 clocks per grid point against the specification's
  4.0 (R01).
- The gate rules bench, which catches the three mutants that change only
  power, is an extra bench: it counts for coverage and mutants but not at a
  release, and it is not run on the netlists (`tb/README.rst`).
- The `drc` check's deck runs on 82 of the die's 408 windows, as the command
  draws them.

## Targets and results

Figures from R25 (`make signoff` in a clean clone of 0d6cfd2 with an empty
build folder) unless another run is named. Macro timing and power rest on the
kit's typical-only views and are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Main clock at SS, setup | 909 ps, WNS >= 0 | +23.2 ps (func); +439.3 ps in shift mode | R25 |
| Hold | WNS >= 0 at SS, TT and FF | +11.2 ps at FF, +16.8 ps at TT, +22.6 ps at SS | R25 |
| Register-port clock | 5.0 ns | met in both modes | R25 |
| Uncertainty | 27 ps setup, 8 ps hold | in both SDCs, checked by `sdc` | R25 |
| Port budgets | pixel 365 ps, depth 455 ps, register 2.25 ns | from the mean clock arrival; worst port register 27.7 ps from it at SS (limit 45.5 ps) | R25 |
| Clock slew | at most 60 ps | 47.0 ps worst clock pin at TT | R25 |
| Scan | 8 balanced chains, 100 MHz | 8 chains of 1,845 or 1,846 flops, 266 lockup latches | R25 |
| Outline | 1.4:1, 56% at the start, frozen | 232.092 x 165.78 um, 56.0% at the floorplan | R25 |
| Layers | M1 to M7 signals, M8 and M9 power | as specified, checked by `routing` and the floorplan check | R25 |
| Static IR drop | at most 3% | 2.16% (15.1 mV) | R25 |
| SLVT share | at most 32% | 0% (LVT only) | R25 |
| Flops behind clock gates | at least 90% | 97.7% | R25 |
| Idle power | at most 15% of workload | 9.0% (2.12 of 23.51 mW) | R25 |
| Autofocus power | at most 50% of workload | 49.8% (11.71 of 23.51 mW) | R25 |
| Throughput | 4.0 clocks per point | 4 (`FIGURE clocks_per_point`) | R25 |
| DRC | no class beyond a stock block's | no judged fault (82 of 408 windows, as the command draws them) | R25 |
| LVS, routing, antennas | clean | LVS clean; routing clean; the kit has no antenna rules | R25 |
| Mutants | 85% of 30, 70% of 20 in control | 96.7% and 90.0% with the design's own bench alone | R25 |
| Size | about 50,000 cells | 79,357 at synthesis, 84,926 in the final netlist | R25 |

Cells of the final netlist by class (`scripts/cell_count.py`, R25):

| Class | Cells |
|---|---|
| Logic | 62,977 |
| Flops and latches | 15,034 |
| Clock gates | 557 |
| Clock buffers | 1,678 |
| Hold buffers | 4,522 |
| Port buffers | 148 |
| Macros | 10 |
| Taps and fillers | 444,502 |

The clock tree, as the sign-off command measured it on R25 (mean arrival, as
its `clocks` check gives it):

| Clock | Mean arrival at SS | at TT | at FF |
|---|---|---|---|
| `clk` | 323.5 ps | 234.5 ps | 184.4 ps |
| `cfg_clk` | 198.7 ps | 143.7 ps | 112.9 ps |

Sign-off gives a clock skew of 86.5 ps at SS, a worst clock-pin slew of 47.0 ps
and 5.08 mW of clock-tree power in the workload. The project's own report
(`make clock-tree`, late arrivals at the register and macro clock pins) gives
`clk` arrivals of 210.4 to 403.8 ps at SS (mean 349.2; 311.1 to 403.8 ps for
the flops and latches alone) and 120.9 to 228.6 ps at FF, 2,235 clock cells
of 352 um², 7.14 levels from the port to a register on average, and a worst
clock-pin slew at SS of 64.7 ps (the limit of 60 ps applies at TT). Its hold
buffers by the pins they end on: 560 at macro inputs, 749 on scan inputs,
466 on functional D pins and 2,747 on other logic inputs.

![Clock tree of R25, by level](runs/images/r25_clock_tree.png)

Power of the testbench's three workloads at TT on the R25 netlist with its
extracted parasitics and the bench's activity (every pin annotated), written
by `make power`. The ratios are against the workload's standard-cell power.

| Group (mW at TT) | Workload | Idle | Autofocus |
|---|---|---|---|
| Clock tree (gates and clock buffers) | 5.17 | 1.48 | 3.12 |
| Hold buffers | 0.33 | 0.01 | 0.21 |
| Diffusion lanes (two) | 10.40 | 0.08 | 0.08 |
| Shift estimator | 2.52 | 0.05 | 3.97 |
| Pass scheduler | 2.44 | 0.04 | 0.66 |
| Confidence unit | 0.85 | 0.08 | 1.31 |
| Row store | 0.65 | 0.13 | 0.95 |
| Phase splitter | 0.60 | 0.10 | 0.92 |
| Other units | 0.55 | 0.14 | 0.48 |
| **Standard cells** | **23.51** | **2.12 (9.0%)** | **11.71 (49.8%)** |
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
| `make -j3 ci` | model self-test and schedule check; bench, mutants and coverage by `signoff`; the flow through placement and scan stitching; `signoff --early` on the stitched database; the floorplan and scan check |
| `make place` | synthesis, floorplan, power grid, scan replacement and placement in `build/qpd/` |
| `make gds views` | the rest: stitching, clock tree, routing, fill, GDS, LEF, SPEF and the SS and FF timing views |
| `make signoff` | everything above with the ECO stage, the full `signoff` run, and the project's own checks side by side |
| `make handoff` | the hand-off folder with its manifest: GDS, LEF, netlist, SPEF, Liberty at SS and FF, an SDC for each mode and corner |
| `make handoff-check` | each hand-off SDC against the project's constraints, slack by slack, at SS, TT and FF |
| `make clock-tree` | the clock tree's figures and a picture of it, from the final database |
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
