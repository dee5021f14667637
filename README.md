# Belinda-QPD

Belinda-QPD is the quad-phase depth engine of a phone camera ISP. It takes the
raw stream of a 50 MP quad-pixel sensor as vertical stripes, one quad cell per
clock, and gives for every 2x2-cell grid point a horizontal and a vertical
defocus shift with a confidence. A phase splitter, a shift estimator with
sub-pixel refinement, a confidence unit and up to eight passes of edge-aware
diffusion on two lanes run at 1.1 GHz. This repository takes the block from its
SystemVerilog RTL to a routed layout on the ASAP7 kit, as one flat block
`qpd_top` with ten SRAM macros.

![Routed layout of release 1.6 (R49), cells coloured by unit, spare clusters in black](runs/images/r49_6_final.png)

## Status

Release 1.6 is the signed-off release. It is revision 0x05, an all-layer
revision laid out with release 1.4's recipe, and `ID` reads 0x51504405. It
mends three faults of release 1.4's function: an out-of-range `WIDTH` or
`HEIGHT` no longer hangs the pixel port, because the copy to a stripe brings
the sizes into range; `DONE` is set by an event of its own for each stripe's
end, so a stripe followed at once by the next still sets it; and no cell or
point moves at the edge at which the `clk` domain enters reset.

Run R49 built the layout with `make signoff` in a clean clone of 2813f8f with
an empty build folder. `make signoff SIGNOFF_ARGS=--record` in a clean clone
of 17518f5 on that folder, where no stage was rebuilt, ended with SIGNOFF
PASS (28 passed) and every own check passed. The hand-off was written and
checked from a second clean clone of 17518f5. An earlier sign-off of 4007c1f
had failed the `rtl` check on 91 RTL registers without a partner in the final
netlist, which 17518f5 lists under `[[retimed]]` (record R49).
`signoff run signoff/qpd.toml --release` on the same build folder ended with
SIGNOFF PASS (29 passed). The figures below are R49's.

There is no release 1.5: its release run R47 (commit 2d81b12) ended with
SIGNOFF FAIL, and its trunk flow, which the head no longer builds, stays at
commit 75ca42c (records R43 to R47).

| Release | Commit | Revision | Run | Result |
|---|---|---|---|---|
| 1.0 | ebec71d | 0x01 | R15 | SIGNOFF PASS, own checks passed |
| 1.1 | 0d6cfd2 | 0x01 | R25 | SIGNOFF PASS (`--release` 29 passed), own checks passed |
| 1.2 | e5e813b | 0x01 | R31 | SIGNOFF PASS (`--release` 29 passed), own checks passed, hand-off checked |
| 1.3 | 536b0f9 | 0x03 | R39 | metal-only change on 1.2, SIGNOFF PASS for 1.2 and the change (`--release` 29 and 30 passed), own checks passed, both hand-offs checked |
| 1.4 | 53392e6 | 0x04 | R42 | SIGNOFF PASS (`--release` 29 passed), own checks passed, hand-off checked |
| 1.6 | 17518f5 | 0x05 | R49 | SIGNOFF PASS (`--release` 29 passed), own checks passed, hand-off checked |

## Targets and results

Figures from R49's sign-off of release 1.6 (commit 17518f5). Macro
timing and power rest on the kit's typical-only views and are estimates.

| Target | Specification | Measured in R49 |
|---|---|---|
| Main clock at SS, setup | 909 ps, WNS >= 0 | +37.6 ps (func), +428.5 ps (shift) |
| Hold | WNS >= 0 at SS, TT and FF | +8.7 ps at FF, +18.6 ps at TT, +26.8 ps at SS, both modes; in shift mode the D paths between `clk` and `cfg_clk` are cut (integration notes, Scan) |
| Register-port clock | 5.0 ns | met in both modes |
| Uncertainty | 27 ps setup, 8 ps hold | in both SDCs, checked by `sdc` |
| Port budgets | pixel 365 ps, depth 455 ps, register 2.25 ns | worst port register 40.7 ps from the mean clock arrival at SS (limit 45.5 ps) |
| Clock slew | at most 60 ps | 57.7 ps |
| Scan | 8 balanced chains, 100 MHz | 8 chains of 1,844 or 1,845 flops, every chain shifted, every step timed in shift mode |
| Outline | 1.4:1, 56% at the start | 232.092 x 165.78 um, 56.0% at the floorplan (spares not counted) |
| Layers | M1 to M7 signals, M8 and M9 power | as specified |
| Static IR drop | at most 3% | 2.16% (15.2 mV) |
| SLVT share | at most 32% | 0% (LVT only) |
| Flops behind clock gates | at least 90% | 97.6%, spare flops left out |
| Idle power | at most 15% of workload | 9.3% (2.19 of 23.66 mW) |
| Autofocus power | at most 50% of workload | 49.7% (11.76 of 23.66 mW) |
| Throughput | 4.0 clocks per point | 4 (`FIGURE clocks_per_point`) |
| DRC | no class beyond a stock block's | no judged fault |
| LVS, routing, antennas | clean | clean, and the kit has no antenna rules |
| Mutants | 85% of 30, 70% of 20 in control | 100% and 100% |
| Size | about 50,000 cells | 79,453 at synthesis, 87,312 in the final netlist (1,794 spares) |

`DONE` is checked by ten of the bench's twelve runs (every run but narrow
and rst_copy), as the Testbench document's STATUS.DONE section lists. The 21 hand mutants of `make
done-mutants` cover the `DONE` logic and the stripe-end crossing, and all 21
were caught on the bench of 7687c32.

## Open

Release 1.6 (R49):

- The `rtl` check rests 429 of 46,881 compare points on random cycles, and its random runs never changed `u_cfg_sync.end_hold` and `end_pending`, which the bench's close_ends trial covers (record R49).
- Of the 91 registers, only `u_pix_in.state` is traced (recoded to one-hot by synthesis).
- The clock slew is 57.7 ps against 60 ps and the port registers 40.7 ps against 45.5 ps, up from 42.3 and 29.2 ps in R42, and the causes were not traced.
- The autofocus ratio keeps 0.3 points of margin to its 50% limit.
- Hold buffers are 4,963 against the aim of 3,000, and the register spread at SS is 79.4 ps against the aim of 70 ps.
- Hand mutants m12, m16, m17 and m19 are each caught by one run.

Release 1.5 was not released. Its trunk flow builds from commit 75ca42c,
and findings G-1 to G-4 and CP-1 to CP-16 of the design review stay open.

Also open:

- The design is 1.6 times the planned 50,000 cells (R01).
- The gate rules bench does not count at a release (Testbench document).
- The `drc` check judges 82 of the die's 408 windows.
- No locked limit was found to misstate the requirements, and `signoff/pending` has no `tool:` row.

## Using the repository

The flow needs Yosys (with its built-in `read_slang`), OpenROAD with
OpenROAD-flow-scripts' ASAP7 platform in `$FLOW_HOME`, Verilator, Icarus
Verilog, KLayout, Python 3 and the sign-off command `signoff`. Only
SIGNOFF PASS from `signoff` signs the block off.

The test command is `make -j3 ci`, which `.ci/run` runs. It runs the model
self-test and schedule check, the bench, mutants and coverage by `signoff`,
the flow through scan stitching with `signoff --early`, the floorplan and scan
check, and the GDS XOR test.

| Command | Result |
|---|---|
| `make signoff` | revision 0x05 alone from RTL to GDS and timing views, `signoff/qpd.toml` and every own check |
| `make handoff` | GDS, LEF, netlist, SPEF, Liberty at SS and FF, an SDC per mode and corner, the spare list and a manifest |
| `make handoff-check` | each hand-off SDC against the project's constraints, slack by slack |
| `make done-mutants` | the hand mutants of `tests/done_mutants.txt`, each to be caught by the bench |
| `make metal-eco ECO=name` | a metal-only change on the release's layout, from `eco/name.tcl` |
| `make gds-xor GDS_XOR_REFERENCE=...` | the XOR of the layout against a release GDS on the base layers |

The stages also run alone (`make place`, `make gds views`), as do `make
clock-tree`, `make scan-timing` and `make cases`. To rebuild release 1.0 to 1.6, follow its recipe in
[Releases](runs/releases.rst). A stage reruns when the content of its inputs
changes, not their dates, and `build/` may be a link to a folder outside
the checkout.

## Documents

- [Belinda-QPD specification](doc/plan.rst), with the floorplan and clocking
- [Belinda-QPD interface](doc/interface.rst), the ports and registers
- [Belinda-QPD integration notes](doc/integration.rst)
- [Design review](doc/design_review.rst)
- [Testbench](tb/README.rst)
- [Runs](runs/README.rst) and [Releases](runs/releases.rst)
