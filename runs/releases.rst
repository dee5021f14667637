Releases
========

The README gives each release's commit, run and result, and what is open. This
page keeps what each release changed and the fuller figures of releases 1.2
and 1.3.

Release 1.3
-----------

Release 1.3 is commit 536b0f9, revision 0x03. Run R39, ``make signoff
SIGNOFF_ARGS=--record`` in a clean clone of 536b0f9 with an empty
``build/``, rebuilt release 1.2 (SIGNOFF PASS, 28 passed; every own check
passed; netlist SHA-256 and all 41 GDS layers equal to R31's), then built
revision 0x03 on it (56 touched nets routed by the router with every other
net held, 23 base layers equal to release 1.2's), signed it off with
``signoff/qpd_rev03.toml`` (SIGNOFF PASS, 29 passed) and ran every own check
on it, and exited 0 after 3 h 28 min. ``--release`` of both configurations
then ended SIGNOFF PASS (29 and 30 passed), and both hand-offs, from a clean
clone of 536b0f9, passed their checks; the change's manifest names revision
0x03 and release 1.2 (e5e813b). The change's products are byte for byte
R36's.

Release 1.3 adds to release 1.2, in metal alone:

- ``STATUS[1]`` ``DONE``, sticky after the synchronized ``BUSY`` falls and
  cleared by a write of 1, and ``ID[7:0]`` 0x03 (Belinda-QPD interface,
  Revision 0x03), on 37 spares of five clusters and ``spare_rev_1``;
- ``make signoff`` that builds, compares, signs off and checks a change
  after the release, ``make metal-eco-start`` (the rebuild held to release
  1.2), ``make metal-eco-compare`` (XOR of the base layers), ``make
  metal-eco-checks`` and ``make metal-eco-handoff``;
- routing of a change by the router in a scratch session that holds every
  untouched net as special wiring (R34, R36), with kept pads, barred cuts
  and keep-outs for the corner-spacing faults that the router does not judge
  against held wiring;
- chain tracers that follow a change's tied-gate hold lines, and a floorplan
  check that takes the latch-free step at a spare flop put to use (R38).

Release 1.2
-----------

Release 1.2 is commit e5e813b. Run R31, ``make signoff SIGNOFF_ARGS=--record``
in a clean clone of e5e813b with an empty ``build/``, ended SIGNOFF PASS (28
passed, the rest not applicable), every own check passed, and ``make signoff``
exited 0. ``signoff run signoff/qpd.toml --release`` on the same build folder
then ended SIGNOFF PASS (29 passed). ``make handoff RUN=R31`` and ``make
handoff-check`` from a fresh clean clone of e5e813b passed, with every timed
port slack within 0.001 ps of the project's constraints. R31 repeated R30
exactly: every stage printed the same figures, the hand-off files other than
the GDS and SPEF have the same SHA-256, the SPEF differs only in its date line,
and ``make gds-xor`` found all 41 layers of the two GDS files equal.

Release 1.2 adds to release 1.1:

- shift-mode constraints that clock every scan flop and lockup latch, with
  ``scan_en`` free and timed into every SE pin, and ``make scan-timing``, which
  gives each chain step's hold and setup by class and fails on an unclocked
  register or an untimed step (R26: 14,429 registers unclocked in OpenSTA on
  release 1.1's layout with the old constraints, none with the new);
- hold repair of the ``scan_en`` paths in the flow, so that the flow and
  sign-off judge the same shift paths (shift hold at FF +8.6 ps in both, R31);
- 94 spare clusters of 19 LVT cells on a grid of at most 20 um (every row
  position within 14.3 um of one), fixed before global placement, checked by
  every stage and listed in the hand-off, and ``ID[7:0]`` from eight tie cells,
  each with a tie of the other value beside it, so that a change of metal
  alone can set the revision (specification: spare cells and metal-only
  changes; revision 0x03 was run as one in R32);
- ``make gds-xor``, an XOR of a layout against a release GDS on the base
  layers (up to M1, and V7 to M9) or on every layer, which ``make
  gds-xor-test`` shows failing on a cell moved by one site and on an added M1
  shape;
- a hand-off made from a clean checkout of the release commit, which checks
  the build's stamps against the checkout, and a hand-off check that breaks
  the untimed slacks down by class.

Release 1.1's figures against release 1.2 (R25 against R31, sign-off unless
named):

.. csv-table::
   :header-rows: 1

   "Figure and its aim", "R25 (1.1)", "R31 (1.2)"
   "Setup at SS, hold at FF and TT, at least 0, both modes", "+23.2, +11.2, +16.8 ps", "+6.9, +8.6, +17.7 ps"
   "Clock-tree power in the workload, at most 8.5 mW", "5.08 mW", "5.33 mW"
   "Standard-cell power in idle, at most 2.2 mW (``make power``)", "2.12 mW", "2.12 mW"
   "Autofocus ratio, at most 50% (``make power``)", "49.8%", "49.2%"
   "Mean ``clk`` insertion at SS, at most 330 ps", "323.5 ps", "338.7 ps (missed)"
   "Worst port register from the mean, at most 35.5 ps", "27.7 ps", "34.2 ps"
   "Spread of register arrivals at SS, macros apart, at most 70 ps", "92.7 ps", "72.9 ps (missed)"
   "Hold buffers, at most 3,000, of them at most 600 on scan inputs", "4,522; 749", "5,021; 771 (missed)"
   "Spare cells, 1% to 2% of the cell area", "none", "1,794 cells, 192.2 um², 1.61%"
   "Registers unclocked, chain steps untimed in shift mode (OpenSTA)", "14,429; 14,677 (R26)", "0; 0"

Cells of the final netlist by class (``scripts/cell_count.py``, R31):

.. csv-table::
   :header-rows: 1

   "Class", "Cells"
   "Logic", "63,117"
   "Flops and latches", "15,080"
   "Clock gates", "569"
   "Clock buffers", "1,800"
   "Hold buffers", "5,021"
   "Port buffers", "148"
   "Spare cells", "1,794"
   "Macros", "10"
   "Taps and fillers", "435,145"


The clock tree, as the sign-off command measured it on R31 (mean arrival, as
its ``clocks`` check gives it):

.. csv-table::
   :header-rows: 1

   "Clock", "Mean arrival at SS", "at TT", "at FF"
   "``clk``", "338.7 ps", "244.5 ps", "191.7 ps"
   "``cfg_clk``", "198.2 ps", "143.7 ps", "113.0 ps"


Sign-off gives a clock skew of 67.8 ps at SS, a worst clock-pin slew of 49.5 ps
and 5.33 mW of clock-tree power in the workload. The project's own report
(``make clock-tree``, late arrivals at the register and macro clock pins) gives
``clk`` arrivals of 289.6 to 401.4 ps at SS (mean 365.1; 328.5 to 401.4 ps for
the flops and latches alone, a spread of 72.9 ps) and 161.9 to 234.8 ps at FF,
2,371 clock cells of 369 um², 7.27 levels from the port to a register on
average, and a worst clock-pin slew at SS of 65.1 ps (the limit of 60 ps
applies at TT). Its hold buffers by the pins they end on: 661 at macro inputs,
771 on scan inputs, 457 on functional D pins and 3,132 on other logic inputs.
The 94 spare flops and 94 spare gates are on no clock.

.. figure:: images/r30_clock_tree.png

   Clock tree of R31 (byte for byte R30's picture), by level

Power of the testbench's three workloads at TT on the R31 netlist with its
extracted parasitics and the bench's activity (every pin annotated), written
by ``make power``. The ratios are against the workload's standard-cell power.

.. csv-table::
   :header-rows: 1

   "Group (mW at TT)", "Workload", "Idle", "Autofocus"
   "Clock tree (gates and clock buffers)", "5.41", "1.46", "3.08"
   "Hold buffers", "0.37", "0.01", "0.27"
   "Diffusion lanes (two)", "10.43", "0.08", "0.08"
   "Shift estimator", "2.52", "0.05", "3.98"
   "Pass scheduler", "2.43", "0.04", "0.67"
   "Confidence unit", "0.85", "0.09", "1.30"
   "Row store", "0.64", "0.14", "0.94"
   "Phase splitter", "0.59", "0.11", "0.91"
   "Other units and spares (spares 0.002, leakage)", "0.56", "0.15", "0.49"
   "Standard cells", "23.80", "2.12 (8.9%)", "11.72 (49.2%)"
   "Macros (estimate, typical-only views)", "33.89", "22.00", "22.06"
