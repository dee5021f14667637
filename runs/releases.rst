Releases
========

Each release of Belinda-QPD is built from its own commit, and one run of
``make signoff`` in a clean clone signs it off. To rebuild a release, you check
out its commit in a clean clone and follow its recipe below with an empty
``build/``, which may be a link to a folder outside the checkout. Use the
commands of that commit, because its Makefile is not that of the head of
main. Only SIGNOFF PASS from ``signoff`` signs a release off.

There is no release 1.5. Its release run R47, from commit 2d81b12, ended
with SIGNOFF FAIL on ``drc`` and ``clocks`` (record R47), and its trunk flow,
with the mends that followed R47, builds from commit 75ca42c.

Release 1.6
-----------

Release 1.6 is commit 17518f5, revision 0x05, an all-layer revision built with
release 1.4's flow recipe. R49 built its layout with ``make signoff`` in a
clean clone of 2813f8f with an empty ``build/``, and signed it off with
``make signoff SIGNOFF_ARGS=--record`` in a clean clone of 17518f5 on the same
build folder. The two commits differ in the testbench, the documents and the
records, and in no input of a flow stage, so every stage's stamp matched and
the second run rebuilt nothing. It ended with SIGNOFF PASS (28
passed) and every own check passed. The hand-off was written and checked
from a second clean clone of 17518f5: its manifest names commit 17518f5,
release 1.6 and revision 0x05. An earlier sign-off of 4007c1f failed the
``rtl`` check, which 17518f5 mends in the sign-off configuration (record
R49). ``signoff run signoff/qpd.toml --release`` on the same build folder
ended with SIGNOFF PASS (29 passed).

Release 1.6 changes release 1.4 as follows:

- The copy to a stripe brings ``WIDTH``, ``HEIGHT`` and ``PASSES`` into range
  in ``cfg_sync`` (Belinda-QPD interface, Registers), so an out-of-range size
  can no longer hang the pixel port. The reference model applies the same
  rule.
- ``DONE`` is set by an event of its own for the end of each stripe, carried
  from ``clk`` into ``cfg_clk`` as a toggle with the error events' 16-cycle
  hold, so a stripe followed at once by the next still sets it.
  ``busy_last`` is gone.
- ``pix_ready`` and ``dep_valid`` are cleared from ``rst_early``, one edge
  ahead of the rest of the ``clk`` domain's reset, so no cell or point moves
  at the edge at which the domain enters reset.
- ``ID`` reads 0x51504405 (``u_rev_tie_0`` and ``u_rev_tie_2`` TIEHI).
- The testbench adds the trials sizes, back_to_back, rst_entry and
  close_ends, chained to existing runs with ``+then``, and checks in every
  run that no transfer moves once the ``clk`` domain is in reset.
- ``tests/done_mutants.txt`` holds 21 hand mutants of the ``DONE`` logic and
  the stripe-end crossing, and may name a file for each.
- The sign-off configuration lists the stripe-end toggle among the
  synchronizer crossings, gives the ``cfg_rst`` crossing a true reason and
  lists under ``[[retimed]]`` the 91 RTL registers that have no partner in
  the final netlist.
- The metal-change start check holds a rebuild to release 1.6: R49's final
  netlist SHA-256 and ``runs/r49_gds_digest.txt``.
  The shift constraints keep their hold cut between the clocks, and the
  integration notes (Scan) give the capture rule that it needs.

To rebuild release 1.6, run in a clean clone of 17518f5 with an empty
``build/``::

    make signoff SIGNOFF_ARGS=--record
    signoff run signoff/qpd.toml --release -j 8 --out build/signoff/qpd_release

then, in a second clean clone of 17518f5 with ``build/`` pointing to the same
folder::

    make handoff RUN=R49
    make handoff-check

Release 1.4
-----------

Release 1.4 is commit 53392e6, revision 0x04, an all-layer revision built
with release 1.2's flow recipe. R41 judged its netlist at placement, the tree
and global route. R42, ``make signoff SIGNOFF_ARGS=--record`` in a clean
clone of 53392e6 with an empty ``build/``, ended with SIGNOFF PASS (28
passed) and every own check passed, and ``signoff run signoff/qpd.toml
--release`` on the same build folder ended with SIGNOFF PASS (29 passed). The
hand-off was written and checked from a second clean clone of 53392e6: its
manifest names commit 53392e6 and revision 0x04 without ``-dirty``, and every
timed slack is within 0.002 ps of the project's constraints.
Its figures and their comparison with release 1.2 are in record R42.

Release 1.4 changes release 1.3 as follows:

- ``STATUS.DONE`` is in the RTL of ``rtl/reg_port.sv`` with exactly revision
  0x03's function (``STATUS[1]``, write 1 to clear, set by the fall of the
  synchronized ``BUSY`` through the ``cfg_clk`` registers ``busy_last`` and
  ``done``), and the reference model, the testbench, the four-state bench and
  the vectors in ``tests/cases/`` carry it.
- ``ID`` reads 0x51504404. Each bit of ``ID[7:0]`` comes from its own tie cell
  (``u_rev_tie_2`` a TIEHI, the others TIELO), and the flow places a spare tie
  of the other value beside each as ``spare_rev_<bit>``.
- The testbench compares register reads with ``!==``, so an unknown bit fails.
- ``make signoff`` builds revision 0x04 alone and runs ``signoff/qpd.toml``
  and every own check. The files of revision 0x03 (``eco/rev03*`` and
  ``signoff/qpd_rev03.toml``) have left the head of main, and release 1.3
  builds from 536b0f9.
- The hand mutants of the ``DONE`` logic are in ``tests/done_mutants.txt`` and
  run with ``make done-mutants``. All 12 were caught on revision 0x04's RTL
  and bench in R41, as on revision 0x03's in R40.
- The metal-change start check (``make metal-eco-start``) holds a rebuild to
  release 1.4: the final netlist's SHA-256 of R42 and the digest of every
  layer of R42's GDS (``runs/r42_gds_digest.txt``).

To rebuild release 1.4, run in a clean clone of 53392e6 with an empty
``build/``::

    make signoff SIGNOFF_ARGS=--record
    signoff run signoff/qpd.toml --release -j 6 --out build/signoff/qpd_release

then, in a second clean clone of 53392e6 with ``build/`` pointing to the
same folder::

    make handoff RUN=R42
    make handoff-check

R42 took 2 h 32 min on 8 threads. Detailed routing peaks at about 28.5 GB,
so two routing runs must not share a machine of 47 GB (R41).

Release 1.3
-----------

Release 1.3 is commit 536b0f9, revision 0x03. Run R39, ``make signoff
SIGNOFF_ARGS=--record`` in a clean clone of 536b0f9 with an empty
``build/``, rebuilt release 1.2 (SIGNOFF PASS, 28 passed; every own check
passed; netlist SHA-256 and all 41 GDS layers equal to R31's), then built
revision 0x03 on it (56 touched nets routed by the router with every other
net held, 23 base layers equal to release 1.2's, which are every layer up to
M1 and V7 to M9), signed it off with ``signoff/qpd_rev03.toml`` (SIGNOFF
PASS, 29 passed) and ran every own check on it, and exited 0 after 3 h 28 min.
``--release`` of both configurations then ended SIGNOFF PASS (29 and 30
passed), and both hand-offs, from a clean clone of 536b0f9, passed their
checks. The change's manifest names revision 0x03 and release 1.2 (e5e813b).
The change's products are byte for byte R36's.

Rebuilding release 1.3
~~~~~~~~~~~~~~~~~~~~~~

Check out 536b0f9 in a clean clone and run, with an empty ``build/``::

    make signoff SIGNOFF_ARGS=--record
    signoff run signoff/qpd.toml --release --out build/signoff/qpd_release
    signoff run signoff/qpd_rev03.toml --release --out build/signoff/qpd_rev03_release

At this commit ``make signoff`` rebuilds release 1.2 in ``build/qpd``, signs
it off and runs its own checks, holds it to release 1.2 (``make
metal-eco-start``), and then builds, compares, signs off and checks the change
in ``build/qpd_rev03``. R39 took 3 h 28 min at 8 threads, and each
``--release`` run about 25 min. Then, from a second clean clone of 536b0f9
on the same build folder, write and check both hand-offs::

    make handoff RUN=R39
    make handoff-check
    make metal-eco-handoff ECO=rev03 RUN=R39
    make handoff-check BUILD=build/qpd_rev03

The commands of 536b0f9 for the change are these:

============================================ ==================================================================
Command                                      Result
============================================ ==================================================================
``make metal-eco-start``                     the netlist hash and the digest of every GDS layer of
                                             ``build/qpd`` against release 1.2 (R31)
``make metal-eco ECO=rev03``                 the change on the release's final products in ``build/qpd``,
                                             routed with every other net held, in ``build/qpd_rev03`` with
                                             its traced scan chain list
``make metal-eco-compare ECO=rev03``         the XOR of the change's GDS against the release's on every
                                             layer up to M1 and on V7 to M9
``make metal-eco-checks ECO=rev03``          every own check of the release on the change's products, with
                                             its patched benches, spare list and hand mutants
``make metal-eco-mutants ECO=rev03``         the hand mutants of ``eco/rev03_mutants.txt`` on the patched
                                             RTL, each to be caught by the change's bench (R40)
``make metal-eco-handoff ECO=rev03 RUN=...`` the change's hand-off, whose manifest names the revision and
                                             the base release
``make metal-eco-image ECO=rev03``           a picture of the change's area with the used spares and the
                                             touched nets' wiring
============================================ ==================================================================

Changes in release 1.3
~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 adds to release 1.2, in metal alone:

- ``STATUS[1]`` ``DONE``, sticky after the synchronized ``BUSY`` falls and
  cleared by a write of 1, and ``ID[7:0]`` 0x03 (Belinda-QPD interface,
  End of a stripe), on 37 spares of five clusters and ``spare_rev_1``;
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

The change's figures differ from release 1.2's in these (R39): setup +6.8 ps
at SS, gating 97.66%, power 23.806, 2.116 and 11.719 mW for workload, idle and
autofocus (8.9% and 49.2%), and 87,529 cells with 1,757 spares. Two
``cfg_clk`` spare flops in chains 4 and 5 have latch-free hold-line steps that
hold by 29.9 ps or more in shift at FF. Hold, skew, port register, clock slew
and IR drop read as in release 1.2.

Open at release 1.3
~~~~~~~~~~~~~~~~~~~

- The setup margin of the change is 6.8 ps (R39), against release 1.2's
  6.9 ps.
- None of the 50 mutants that ``signoff`` draws lies in the ``DONE`` logic
  (R39). Twelve hand mutants of that logic are all caught by the change's
  bench (R40), on R39's patched RTL after the release run, so the release
  run of 1.3 did not run them.
- The router in the scratch session does not judge corner spacing against
  held special wiring. R36's first routing had 12 such faults (routing: 3 on
  M2 and 9 on M3; drc: M2.S.6 1 and M3.S.6 3), found only by sign-off. The
  change lists those spots as keep-outs (``route_keepouts``), which fit this
  wiring alone, so a change needs sign-off's routing check after every new
  routing.
- A metal-only change reaches a touched pin only where the whole V1 pad lies
  on the pin or at the release's via, and keeps each release pad that
  reaches past its pin as an M1 patch, because 118,270 of R30's 256,361 V1
  pads reach past their pin's M1 (a scratch count, not a project script).
  A cut that the router places off its point with its pad past the pin is
  barred in a next round (R36, review row EC-4).
- At 536b0f9 the locked testbench compares ``ID`` with ``!=``, which an
  unknown value would pass, so release 1.2's bench has this weakness. The
  change's test patch compares register reads with ``!==``, and the
  project's four-state check reads ``ID`` with every bit known.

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

Rebuilding release 1.2
~~~~~~~~~~~~~~~~~~~~~~

Check out e5e813b in a clean clone and run, with an empty ``build/``::

    make signoff SIGNOFF_ARGS=--record
    signoff run signoff/qpd.toml --release

R31 took 3 h 35 min on 8 threads, and its ``--release`` run 37 min (04:20 to
04:57). Then, from a second clean clone of e5e813b on the same build folder::

    make handoff RUN=R31
    make handoff-check

``make handoff-check`` holds each hand-off SDC to the project's constraints,
slack by slack, at SS, TT and FF. ``make gds-xor GDS_XOR_REFERENCE=...``
compares ``build/qpd/6_final.gds`` with a release GDS on the base layers, or
on every layer with ``GDS_XOR_LAYERS=all``.

How the figures were read
~~~~~~~~~~~~~~~~~~~~~~~~~

The README's targets table gives R31's figures. Every row was measured in
R31, and R39 rebuilt release 1.2 with the same netlist, GDS and figures. The
port budgets are applied from the mean clock arrival, and the clock slew is
that of the worst clock pin. In shift mode every flop is clocked and every
chain step timed. The outline is frozen, and the layers are checked by
``routing`` and the floorplan check. The ``drc`` check found no judged fault
on the 82 of 408 windows that the command draws. LVS and routing are clean.
The mutant figures that bind at a release (96.7% and 90.0%) are the design's
own bench alone.

Open at release 1.2
~~~~~~~~~~~~~~~~~~~

These misses stand in release 1.3, whose base layers are release 1.2's.

- Mean ``clk`` insertion at SS is 338.7 ps against the aim of 330 ps, after
  three layouts of the spare clusters. On the tree stage's estimates the
  clusters add 9.5 ps and the new placement 7 ps (R27). A 25 um grid of 60
  clusters took back 3.3 ps at the tree stage (R29), within what a new
  placement moves by itself, and grids of 26 to 30 um left rows over 25 um
  from any cluster (R33). The best sign-off figure is R31's (R39 repeats it).
- Hold buffers are 5,021, 771 of them on scan inputs and 661 at macro inputs
  whose clocks lead by up to 69.6 ps (aims 3,000 and 600). R29's sparser
  clusters had 336 fewer at the tree stage.
- Register spread at SS is 72.9 ps against the aim of 70 ps (92.7 ps in
  release 1.1). R29 reached 66.4 ps at the tree stage.
- The setup margin is 6.9 ps, on ``dep_ready`` into
  ``u_dep_out.read_ptr[3]``, with ``pix_valid`` into ``u_pix_in.row[12]``
  next at 7.5 ps (R31). The worst port register lies 34.2 ps from the mean,
  of 35.5 ps.

Changes in release 1.2
~~~~~~~~~~~~~~~~~~~~~~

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

Release 1.1
-----------

Release 1.1 is commit 0d6cfd2. Run R25, ``make signoff SIGNOFF_ARGS=--record``
in a clean clone of 0d6cfd2 with an empty ``build/``, ended SIGNOFF PASS (28
passed), and every own check passed: four-state on both netlists, SLVT 0.00%
of 84,916 cells, gating 97.68%, power (idle 9.0%, autofocus 49.8%), scan shift
on all 8 chains, the floorplan and scan check and the clock-tree report.
``signoff run signoff/qpd.toml --release`` on the same build folder then ended
SIGNOFF PASS (29 passed). ``make handoff RUN=R25`` and ``make handoff-check``
passed, with every timed slack within 0.001 ps of the project's constraints.

Rebuilding release 1.1
~~~~~~~~~~~~~~~~~~~~~~

Check out 0d6cfd2 in a clean clone and run, with an empty ``build/``::

    make signoff SIGNOFF_ARGS=--record
    signoff run signoff/qpd.toml --release

R25 ran from 12:05 to 15:16 (its detailed routing was held stopped for 18 min
to save memory), and its ``--release`` run from 15:19 to 15:37. Then write and
check the hand-off from a second clean clone on the same build folder::

    make handoff RUN=R25
    make handoff-check

Note that R25 wrote its hand-off in the sign-off clone, whose
``runs/signoff.csv`` the ``--record`` run had rewritten, so its manifest names
``0d6cfd2-dirty``. No other file differed.

Changes in release 1.1
~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 adds to release 1.0:

- a clock tree rebuilt for power and insertion, with a leaf level below two
  gate levels (R20), after R16 broke release 1.0's tree down and R17 to R19
  tried one gate level and gave it up for its idle and autofocus power;
- scan chains that start and end in the ``clk`` domain (R23), because R21's
  chains ended on ``cfg_clk`` flops and made a crossing at ``scan_out``;
- an ECO stage that routes every net again in one full detailed route from
  the kept guides, with a hold margin of 12 ps (R24), because the held-net passes
  left corner-spacing faults on M2 and M3 in R21 and R23;
- ``make handoff-check``, which times every port slack of both modes at SS,
  TT and FF with the project's constraints and with each hand-off file.

The release candidates before R25 were R21 (a96466c, SIGNOFF FAIL on
crossings, routing and drc), R22 (1174399, stopped in the ECO stage) and R23
(f24f88b, SIGNOFF FAIL on the ECO's corner spacing). The R25 record compares
release 1.1's figures with release 1.0's. Release 1.1 missed two of its aims:
the register spread at SS (92.7 ps against 70 ps) and the hold buffers (4,522,
749 of them on scan inputs, against 3,000 and 600).

Release 1.0
-----------

Release 1.0 is commit ebec71d, whose flow, constraints and RTL equal those of
00ce123. Run R15, ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of
00ce123, ended SIGNOFF PASS, and every own check passed: four-state, SLVT,
gating, power, scan shift on 8 chains, the floorplan and scan check and the
clock-tree report. The clone's build folder held R14's stages up to
extraction, which R14 had built from an empty folder and whose inputs were
unchanged in content, so R15 redid the ECO stage and everything after it.
``signoff run signoff/qpd.toml --release`` on the same build folder then ended
SIGNOFF PASS (29 passed, the ``record`` check among them), and ``make handoff
RUN=R15`` wrote the hand-off without a tool error.

Rebuilding release 1.0
~~~~~~~~~~~~~~~~~~~~~~

Check out ebec71d in a clean clone and run, with an empty ``build/``::

    make signoff SIGNOFF_ARGS=--record
    signoff run signoff/qpd.toml --release
    make handoff RUN=R15

Note that ebec71d has no ``make handoff-check``, which came with release 1.1,
so its hand-off is written but not checked against the constraints. Because
R15 took R14's stages, no single run has built release 1.0 from an empty
folder.

Open since release 1.0
~~~~~~~~~~~~~~~~~~~~~~

- The design is 1.6 times the planned 50,000 cells. One lane would be nearer,
  but it gives 8 clocks per grid point against the specification's 4.0 (R01).
- The gate rules bench, which catches the three mutants that change only
  power, is an extra bench. It counts for coverage and mutants but not at a
  release, and it is not run on the netlists (Testbench document).
