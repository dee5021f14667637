R29 Fewer, larger spare clusters, judged at the clock tree
==========================================================

R27 and R28 put 94 clusters of 19 cells on a grid of at most 20 um, and their
mean ``clk`` insertion on the tree stage's estimates came out 9.5 ps over the
same flow without clusters (R27). The clusters are fixed before global
placement, and the unit gate copies, which the tool's trunk reaches, and the
leaf nets below them were placed and legalized around them. R29 tests
whether fewer obstacles take the insertion back: a grid of at most 25 um (10
columns by 7 rows, 22.8 by 23.1 um) with 21-cell clusters (a second XOR2x2
and SDFHx1, 2.566 um²) to stay above 1% of the area. It ran from R28's
synthesis, floorplan, grid and scan stages (commit b9681ce with those two
settings changed in a scratch clone), 8 threads on 7 CPUs beside R28's
routing, through the clock-tree stage. The settings of release 1.2 are not
changed by this run.

========================================== ============= ============= =============
Figure (tree stage, estimates at SS)       R25           R28           R29
========================================== ============= ============= =============
Spare clusters, cells, area                none          94, 1,794,    60, 1,268,
                                                         192.2 um²     154.3 um²
                                                         (1.61%)       (1.29%)
Largest distance to a cluster              none          14.3 um       18.0 um
Setup at SS, placement                     +44.1 ps      +22.2 ps      +21.8 ps
Mean clk arrival, registers                391.9 ps      408.5 ps      405.2 ps
Spread at SS, macros apart                 85.5 ps       80.3 ps       66.4 ps
Setup at SS, hold at FF after repair       +8.0, +14.3   -10.0, +12.5  -3.9, +14.8
Hold buffers after repair                  4,289         4,719         4,383
Hold buffers at macro inputs               560           661           541
Worst port register after the port rounds  -19.5 ps      +24.9 ps      -18.7 ps
Clock cells                                2,235 (final) 2,369         2,406
========================================== ============= ============= =============

The sparser clusters took 3.3 ps off the mean insertion, and the tree came
out better balanced: the spread met the 70 ps aim at this stage, the port
registers settled in one round, and the hold buffers fell by 336. The mean
stays 6 ps over the same flow without clusters (R27), and 13 ps over R25. At
R25's ratio of sign-off to estimate (0.825) it would read about 334 ps at
sign-off, still over the 330 ps aim. Each of these runs places afresh, and
the run without clusters shows that a new placement alone moved the mean by
7 ps, so the 3.3 ps is within what a placement moves by itself.

Not run in R29: routing, ECO, sign-off and power. Release 1.2 keeps the 20 um
grid of R28, which had started before this run.
