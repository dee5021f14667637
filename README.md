# Belinda-QPD

Belinda-QPD is the quad-phase depth engine of a phone camera ISP. It takes the
raw stream of a 50 MP quad-pixel sensor as vertical stripes, one quad cell per
clock, and gives for every 2x2-cell grid point a horizontal and a vertical
defocus shift with a confidence. A phase splitter, a shift estimator with
sub-pixel refinement, a confidence unit and up to eight passes of edge-aware
diffusion on two lanes run at 1.1 GHz. This repository takes the block from its
SystemVerilog RTL to a routed layout on the ASAP7 kit, as one flat block
`qpd_top` with ten SRAM macros.

![Routed layout](runs/images/6_final.png)

## Status

The block is **not signed off**. The last full run, R12, is `make signoff`
from a clean clone of commit 25d8ebb: the full design (two lanes, 79,367 cells
at synthesis, 89,781 placed, ten macros) rebuilt from its RTL to GDS with the
ECO stage, then the `signoff` command and the project's own checks. It ended
SIGNOFF FAIL with 22 checks passed. Setup and hold are met in both modes at
every corner, there is no judged DRC fault, every port has a buffer, and the
own power check passes for the first time. Only SIGNOFF PASS from `signoff`
signs the block off.

Closed: the specification, the reference model and its vectors, the RTL
(frozen at a951992, with one reviewed change since, the pass gate of
1524ad1), the testbench with coverage and mutants, the constraints of both
modes, the flow from synthesis to GDS with the ECO stage and timing views, the
hand-off views (`make handoff`), CI, and the project's floorplan, scan shift,
four-state, SLVT, gating and power checks.

Open, from R12, each on `signoff/pending` with its figure and cause:

- static IR drop of 6.36% on VSS at `u_band2` (limit 3%): the V8 fix left the
  M8 straps without their own vias to M9; commit d6fe6bb gives them aligned
  arrays again, and no layout has been built with it yet
- eight corner-spacing faults on M3 from the ECO stage's route (`routing`)
- cell slew over 320 ps on 32 pins at SS, 5 at TT and 19 at FF, which the
  ECO stage does not repair yet (`electrical`)
- port-register skew at SS and TT (28 of 168 registers, up to 75 ps against
  45.5 ps) and clock slew at TT (12 `cfg_clk` pins, up to 67.6 ps against
  60 ps) (`clocks`)
- the recorded figures in `runs/signoff.csv`, still those of R07 (`record`)

The clock tree's mean insertion at SS is 489 ps by the clock-tree stage's
estimate (R11) and 404 ps by the sign-off command (R12), and it needs 8,730
hold buffers, against a usual 300 ps and an aim of fewer than 3,000. Every
grouped register passes two clock gates in series (R09). The design is 1.6 times the planned 50,000 cells: one lane would
be nearer, but it gives 8 clocks per grid point against the specification's
4.0 (R01).

Commits after 25d8ebb change the power grid (d6fe6bb) and the documents, so
`make signoff` from the current commit builds a grid that no sign-off run
has judged yet.

## Targets and results

Figures from R12 (`make signoff` from a clean clone of 25d8ebb) unless
another run is named. Macro timing and power rest on the kit's typical-only
views and are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Main clock at SS, setup | 909 ps, WNS >= 0 | +1.4 ps (func and shift) | R12 |
| Hold at FF | WNS >= 0 | +8.0 ps | R12 |
| Register-port clock | 5.0 ns | met in both modes | R12 |
| Uncertainty | 27 ps setup, 8 ps hold | in both SDCs, checked by `sdc` | R12 |
| Port budgets | pixel 365 ps, depth 455 ps, register 2.25 ns | from the mean clock arrival; **28 port registers** too far from it at SS | R12 |
| Scan | 8 balanced chains, 100 MHz | 8 chains of 1,845 or 1,846 flops, 4 lockup latches | R11 |
| Outline | 1.4:1, 56% at the start, frozen | 232.092 x 165.78 um, 56.0% at the floorplan | R11 |
| Layers | M1 to M7 signals, M8 and M9 power | as specified, checked by `routing` and the floorplan check | R12 |
| Static IR drop | at most 3% | **6.36%** (VSS, 44.5 mV at `u_band2`) | R12 |
| SLVT share | at most 32% | 0% (LVT only) | R12 |
| Flops behind clock gates | at least 90% | 97.7% | R12 |
| Idle power | at most 15% of workload | 9.2% (2.68 of 29.25 mW) | R12 |
| Autofocus power | at most 50% of workload | 48.0% (14.05 of 29.25 mW) | R12 |
| Throughput | 4.0 clocks per point | 4.000 (`FIGURE clocks_per_point`) | R12 |
| DRC | no class beyond a stock block's | no judged fault | R12 |
| LVS, routing, antennas | clean | LVS clean; **8 corner-spacing faults** on M3; the kit has no antenna rules | R12 |
| Size | about 50,000 cells | 79,367 at synthesis | R11 |

Power of the testbench's three workloads at TT on the R12 netlist with its
extracted parasitics and the bench's activity (every pin annotated), written
by `make power`. The ratios are against the workload's standard-cell power.

| Group (mW at TT) | Workload | Idle | Autofocus |
|---|---|---|---|
| Clock tree (gates and clock buffers) | 10.61 | 2.04 | 5.31 |
| Hold buffers | 0.73 | 0.01 | 0.42 |
| Diffusion lanes (two) | 10.37 | 0.08 | 0.08 |
| Shift estimator | 2.52 | 0.05 | 3.97 |
| Pass scheduler and pass buffers | 2.40 | 0.04 | 0.65 |
| Confidence unit | 0.85 | 0.08 | 1.30 |
| Row store | 0.64 | 0.13 | 0.94 |
| Phase splitter | 0.59 | 0.10 | 0.92 |
| Other units | 0.55 | 0.14 | 0.47 |
| **Standard cells** | **29.25** | **2.68 (9.2%)** | **14.05 (48.0%)** |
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
| `make handoff` | the hand-off folder with its manifest: GDS, LEF, netlist, SPEF, Liberty at SS and FF, an SDC for each mode |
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
