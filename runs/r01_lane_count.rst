R01 Lane count at the first synthesis
=====================================

The RTL at commit 1849e90 was synthesized with ``make synth LANES=N`` for one,
two and three lanes, with the flow's synthesis script as it stands in the commit
that adds this record. The counts are taken from each run's ``1_synth.stat``:

===== ====== ====== ==== =============== ===========================
LANES Cells  Flops  ICGs Cell area (um²) Clocks per point, 8 passes
===== ====== ====== ==== =============== ===========================
1     64,829 13,446 160  8,617           8
2     79,601 14,763 171  10,362          4
3     94,406 16,090 182  12,144          4 (input-bound)
===== ====== ====== ==== =============== ===========================

Cell area is the stat's chip area less the ten macros (10,016.5 um²).

One lane is nearest to the planned 50,000 cells, but it finishes a grid point
every 8 clocks with eight passes, and the specification's throughput goal is 4.0
clocks per point at the input rate. Two lanes meet that goal, so ``LANES`` stays
at 2 and the block is 79,601 cells, 1.6 times the planned size and within the
specification's ceiling of 100,000.

Nothing else was run on the one- and three-lane netlists.
