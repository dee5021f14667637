# Belinda-QPD

Belinda-QPD is the quad-phase depth engine of a phone camera ISP. It takes the
raw stream of a 50 MP quad-pixel sensor as vertical stripes, one quad cell per
clock, and gives for every 2x2-cell grid point a horizontal and a vertical
defocus shift with a confidence. A phase splitter, a shift estimator with
sub-pixel refinement, a confidence unit and up to eight passes of edge-aware
diffusion on two lanes run at 1.1 GHz. This repository takes the block from its
SystemVerilog RTL to a routed layout on the ASAP7 kit, as one flat block
`qpd_top` with ten SRAM macros.

![Routed layout, cells coloured by unit](runs/images/r15_6_final.png)

## Status

Release 1.0 (commit ebec71d) is **signed off** at `qpd` by the `signoff`
command. Run R15, `make signoff SIGNOFF_ARGS=--record` in a clean clone of
commit 00ce123, ended SIGNOFF PASS with every check of the command passed or
not applicable, and every own check passed (four-state, SLVT, gating, power,
scan shift on 8 chains, floorplan and scan check, clock-tree report).
`signoff run signoff/qpd.toml --release` on the same build folder then also
ended SIGNOFF PASS (29 passed, the `record` check among them). The flow,
constraints and RTL of ebec71d equal those of 00ce123. Only SIGNOFF PASS from
`signoff` signs the block off. Every figure below is release 1.0's (R15)
unless another run is named.

Release 1.1 rebuilds the clock tree for power and insertion and is not yet
signed off. R16 diagnosed release 1.0's tree, R17 to R19 tried one gate
level and gave it up for its idle and autofocus power, and R20 judged the
new tree at the clock-tree stage. The first release run, R21 (`make signoff`
from a clean clone of a96466c), ended SIGNOFF FAIL on three checks: two scan
chains ended on `cfg_clk` flops, which made a crossing at `scan_out`
(fixed in 1174399), and the ECO stage left 14 corner-spacing faults on M2
and M3 and two M3.S.6 deck faults. Every own check of R21 passed, and its
tree met the clock-power, idle, insertion and port-register aims (table
below). The second run, R22 from a clean clone of 1174399, started
those chains on `cfg_clk` flops instead, which made the same crossing at
`scan_in`, and was stopped in its ECO stage. Commit f24f88b starts and ends
every chain in the `clk` domain. R23, `make signoff` at f24f88b with the
stages up to scan stitching taken from R22's build folder by their content
stamps, reached its final stage with +24.2 ps of setup and +7.5 ps of hold
in the flow, but its ECO stage ended its three passes with 7 markers on 5
nets, and its sign-off ended SIGNOFF FAIL on routing and drc only (26
passed, `crossings` among them).
A release needs a run from an empty build folder, and the ECO stage needs
passes until its fresh check is clean, so release 1.1 stays open.

To rebuild a release, check out its commit and run `make signoff` with an
empty `build/`:

| Release | Commit | Run | Result |
|---|---|---|---|
| 1.0 | ebec71d | R15 | SIGNOFF PASS, own checks passed |
| 1.1 candidate | a96466c | R21 | SIGNOFF FAIL (crossings, routing, drc), own checks passed |
| 1.1 candidate | 1174399 | R22 | stopped in the ECO stage (chains start on `cfg_clk` flops) |
| 1.1 candidate | f24f88b | R23 | SIGNOFF FAIL (routing, drc: ECO corner spacing), 26 passed; stages to stitching from R22 |

Release 1.1's aims against R21 (`make signoff`, clean clone of a96466c):

| Aim of release 1.1 | R15 (1.0) | R21 |
|---|---|---|
| Clock-tree power in the workload, at most 8.5 mW (sign-off) | 10.58 mW | 5.08 mW |
| Standard-cell power in idle, at most 2.2 mW (`make power`) | 2.68 mW | 2.12 mW |
| Mean `clk` insertion at SS, at most 330 ps (sign-off) | 393.6 ps | 323.4 ps |
| Spread of register arrivals at SS, macros apart, at most 70 ps (clock-tree stage) | 127.7 ps | 85.5 ps (missed) |
| Hold buffers, at most 3,000, of them at most 600 on scan inputs | 4,661; 1,818 | 4,449; 747 (missed) |
| Worst port register from the mean, at most 35.5 ps | 44.5 ps | 27.1 ps |
| Setup at SS, hold at FF and TT, at least 0 | +14.8, +8.1, +14.6 ps | +18.8, +7.8, +14.4 ps |
| Idle and autofocus ratios, gating, SLVT, IR drop | pass | pass (autofocus 49.8%, IR 2.16%) |

Closed: the specification, the reference model and its vectors, the RTL
(frozen at a951992, with one reviewed change since, the pass gate of
1524ad1), the testbench with coverage, mutants and the gate rules bench, the
constraints of both modes, the flow from synthesis to GDS with the ECO stage
and timing views, the hand-off views (`make handoff`), CI, and the project's
floorplan, scan shift, four-state, SLVT, gating, power and clock-tree checks.

Open aims that no check judges, each with its run:

- The clock tree's mean insertion at SS is 394 ps by the sign-off command
  (R15), against the usual 300 ps at this size, because every grouped
  register passes two clock gates in series and the ungated flops are padded
  to match (R09, R13).
- The final netlist has 4,661 hold buffers (R15), against an aim of fewer
  than 3,000. R12 had 8,730.
- The design is 1.6 times the planned 50,000 cells. One lane would be
  nearer, but it gives 8 clocks per grid point against the specification's
  4.0 (R01).
- The gate rules bench, which catches the three mutants that change only
  power, is an extra bench: it counts for coverage and mutants but not at a
  release, and it is not run on the netlists (`tb/README.rst`).

## Targets and results

Figures from R15 (`make signoff` in a clean clone of 00ce123) unless another
run is named. Macro timing and power rest on the kit's typical-only views and
are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Main clock at SS, setup | 909 ps, WNS >= 0 | +14.8 ps (func); +439.2 ps in shift mode | R15 |
| Hold | WNS >= 0 at SS, TT and FF | +8.1 ps at FF, worst corner | R15 |
| Register-port clock | 5.0 ns | met in both modes | R15 |
| Uncertainty | 27 ps setup, 8 ps hold | in both SDCs, checked by `sdc` | R15 |
| Port budgets | pixel 365 ps, depth 455 ps, register 2.25 ns | from the mean clock arrival; worst port register 44.5 ps from it (limit 45.5 ps) | R15 |
| Clock slew | at most 60 ps | 40.2 ps worst clock pin | R15 |
| Scan | 8 balanced chains, 100 MHz | 8 chains of 1,845 or 1,846 flops, 4 lockup latches | R15 |
| Outline | 1.4:1, 56% at the start, frozen | 232.092 x 165.78 um, 56.0% at the floorplan, 62.5% after routing | R15 |
| Layers | M1 to M7 signals, M8 and M9 power | as specified, checked by `routing` and the floorplan check | R15 |
| Static IR drop | at most 3% | 1.44% (10.1 mV) | R15 |
| SLVT share | at most 32% | 0% (LVT only) | R15 |
| Flops behind clock gates | at least 90% | 97.7% | R15 |
| Idle power | at most 15% of workload | 9.2% (2.68 of 29.10 mW) | R15 |
| Autofocus power | at most 50% of workload | 47.8% (13.92 of 29.10 mW) | R15 |
| Throughput | 4.0 clocks per point | 4.000 (`FIGURE clocks_per_point`) | R15 |
| DRC | no class beyond a stock block's | no judged fault (82 of 408 windows, as the command draws them) | R15 |
| LVS, routing, antennas | clean | LVS clean; routing clean (no marker, open or short); the kit has no antenna rules | R15 |
| Mutants | 85% of 30, 70% of 20 in control | 30 of 30 and 20 of 20 with the gate rules bench, 29 and 18 with the design's own bench alone | R15 |
| Size | about 50,000 cells | 79,357 at synthesis, 85,725 placed | R15 |

Cells of the final netlist by class (`scripts/cell_count.py`, R15):

| Class | Cells |
|---|---|
| Logic | 63,011 |
| Flops and latches | 14,772 |
| Clock gates | 490 |
| Clock buffers | 2,643 |
| Hold buffers | 4,661 |
| Port buffers | 148 |
| Macros | 10 |
| Taps and fillers | 430,854 |

The clock tree, as the sign-off command measured it on R15:

| Clock | Mean arrival at SS | at TT | at FF |
|---|---|---|---|
| `clk` | 393.6 ps | 288.2 ps | 229.4 ps |
| `cfg_clk` | 201.6 ps | 146.8 ps | 116.2 ps |

Sign-off gives a clock skew of 85.8 ps at SS, a worst clock-pin slew of 40.2 ps
and 10.58 mW of clock-tree power in the workload. The project's own report
(`make clock-tree`, late arrivals at the register and macro clock pins) gives `clk` arrivals of 318.5 to 456.4 ps at
SS (mean 426.3) and 187.7 to 267.0 ps at FF, 3,173 clock cells of 798 um²,
12.75 levels from the port to a register on average, and a worst clock-pin
slew at SS of 65.1 ps at a row-store macro (the limit of 60 ps applies at TT).
Its hold buffers by the pins they end on: 63 at macro inputs, 1,818 on scan
inputs, 543 on functional D pins and 2,237 on other logic inputs.

![Clock tree of R15, by level](runs/images/r15_clock_tree.png)

Power of the testbench's three workloads at TT on the R15 netlist with its
extracted parasitics and the bench's activity (every pin annotated), written
by `make power`. The ratios are against the workload's standard-cell power.

| Group (mW at TT) | Workload | Idle | Autofocus |
|---|---|---|---|
| Clock tree (gates and clock buffers) | 10.76 | 2.04 | 5.31 |
| Hold buffers | 0.36 | 0.01 | 0.20 |
| Diffusion lanes (two) | 10.38 | 0.08 | 0.08 |
| Shift estimator | 2.51 | 0.05 | 3.96 |
| Pass scheduler | 2.41 | 0.04 | 0.65 |
| Confidence unit | 0.85 | 0.08 | 1.30 |
| Row store | 0.66 | 0.13 | 0.98 |
| Phase splitter | 0.59 | 0.10 | 0.92 |
| Other units | 0.59 | 0.14 | 0.52 |
| **Standard cells** | **29.10** | **2.68 (9.2%)** | **13.92 (47.8%)** |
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
