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

The block is **not signed off**. The full design (two lanes, 79,601 cells at
synthesis, 94,785 after the clock tree and repair, ten macros) is routed to GDS
with no routing marker. The last full `signoff` run on it (R07, layout from
commit 55224b0, constraints of 1ae3104) passed 24 checks and ended SIGNOFF OPEN
with four open: `drc`, `slack`, `clocks` and `electrical`. Setup is met in
every mode and corner, 25.3 ps to spare at SS. The project's own power check
misses the autofocus ratio. Every miss stands in `signoff/pending` with its
figure and cause.

Closed: the specification, the reference model and its vectors, the RTL (frozen
at a951992, see the specification), the testbench with coverage and mutants,
the constraints of both modes, the flow from synthesis to GDS and timing views,
CI, and the project's floorplan, scan shift, four-state, SLVT and gating
checks, which pass on the final layout (R05).

Open, from R05 and R07:

- V8 spacing and width faults in the power grid's M8 to M9 via arrays (`drc`)
- hold at FF and TT on three endpoints in both modes (up to -5.8 ps, from
  `scan_in[7]`)
- port-register skew at SS and TT (64 ps against 45.5) and clock slew at the
  leaves of one divider at TT (78 ps against 60)
- cell slew on 24 to 41 pins, and no buffers at 41 ports (`electrical`); the
  ECO meant to mend these and the hold misses stopped in routing (R06)
- autofocus standard-cell power at 53.1% of the workload's (limit 50%)
- the clock gates are not placed with their enable flops, and the tree clocks a
  gate up to 350 ps ahead of its enable flop at SS (R03)

The judged layout (R04) stands on a placement made with the functional
constraints of aa48258, before a change to the scan ports' budgets, so
`make gds` from the current commit places afresh and gives a layout that no
sign-off run has judged yet (R04).

The design is 1.6 times the planned 50,000 cells: one lane would be nearer,
but it gives 8 clocks per grid point against the specification's 4.0 (R01).

## Targets and results

Figures from the sign-off run R07 (layout of commit 55224b0) unless another
run is named. Macro timing and power rest on the kit's typical-only views and
are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Main clock at SS, setup | 909 ps, WNS >= 0 | +25.3 ps (func), +465 ps (shift) | R07 |
| Hold at FF | WNS >= 0 | **-5.8 ps** (3 endpoints, both modes) | R07 |
| Register-port clock | 5.0 ns | met in both modes | R07 |
| Uncertainty | 27 ps setup, 8 ps hold | in both SDCs, checked by `sdc` | R07 |
| Port budgets | pixel 365 ps, depth 455 ps, register 2.25 ns | from the mean clock arrival; **51 port registers** too far from it at SS | R07 |
| Scan | 8 balanced chains, 100 MHz | 8 chains of 1,845 or 1,846 flops, 4 lockup latches | R04 |
| Outline | 1.4:1, 56% at the start | 232.09 x 165.78 um, 56.0% at the floorplan | R02 |
| Layers | M1 to M7 signals, M8 and M9 power | as specified, checked by `routing` and the floorplan check | R07 |
| Static IR drop | at most 3% | 1.44% (10.1 mV) | R07 |
| SLVT share | at most 32% | 0% (LVT only) | R05 |
| Flops behind clock gates | at least 90% | 96.2% | R05 |
| Idle power | at most 15% of workload | 9.8% (2.47 of 25.24 mW) | R05 |
| Autofocus power | at most 50% of workload | **53.1%** (13.40 of 25.24 mW) | R05 |
| Throughput | 4.0 clocks per point | 4.000 (`FIGURE clocks_per_point`) | R07 |
| DRC | no class beyond a stock block's | **3,423 V8 faults** in the grid | R07 |
| LVS, routing, antennas | clean | clean; the kit has no antenna rules | R07 |
| Size | about 50,000 cells | 79,601 at synthesis | R01 |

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
| `make signoff` | everything above, the full `signoff` run, and the project's own checks |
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
