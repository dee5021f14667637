R27 Spare cells and revision ties, judged at placement and the clock tree
=========================================================================

R27 ran the flow with the spare clusters and the revision ties from
synthesis through the clock-tree stage, in a scratch clone of the working
tree, 8 threads on CPUs 0 to 7, to judge the spares against R25 before a
release run. Its synthesis had the revision ties with the 32-bit
``BLOCK_ID`` of the first draft, which reads the same value; its clock-tree
stage predates the scan enable's hold timing, which R28 adds. Everything
else in its flow is that of release 1.2.

Spares
------

The placement stage placed 94 clusters of 19 cells and dropped 14 of the 108
grid points, which fell on macros. With the eight ``spare_rev`` ties that is
1,794 spare cells of 192.2 um², 1.61% of the other cells' area at placement.
Every row position lies within 14.3 um of a cluster's centre (worst at 2.2,
36.5 um, by the west edge). The stitching and clock-tree stages checked every
spare against the placement list and found none changed. The first tries
stopped on the reach check: a 10 um pin keep-out closed the channels between
the macros, and a row 53.9 um from any cluster was left at the far end of the
strip east of ``u_band2``; a 20 um grid that began 10 um in from the corner
left the east strip uncovered as well. The even grid with the 2.5 um pin
keep-out and clusters of three short rows fixed both.

.. image:: images/r27_3_place.png

Against R25
-----------

====================================== ================ ================
Figure                                 R25              R27
====================================== ================ ================
Cells after placement                  83,779           85,722
Cell and tap area after placement      11,956.7 um²     12,166.1 um²
Setup at SS, placement                 +44.1 ps         +22.2 ps
Hold at FF, placement (no tree)        -14.4 ps         -14.5 ps
Lockup latches after the clock tree    266              312
Mean clk arrival at SS, clock tree     391.9 ps         408.5 ps
(estimates)
Spread at SS, macros apart             85.5 ps          80.3 ps
Setup at SS after the tree's repair    +8.0 ps          -10.0 ps
Hold at FF after the tree's repair     +14.3 ps         +12.5 ps
Hold buffers after the tree's repair   4,289            4,715
Clock cells on the trees               2,235 (final)    2,369
====================================== ================ ================

The spares add 1,794 cells and 192 um², which explains the cell count and
most of the area. The worst setup path at placement is the same in both, from
``pix_valid`` into ``u_pix_in.row``; at the tree it runs from ``dep_ready``
through two hold buffers that the tree's repair put on the port's input
buffer, and the global-route and ECO repairs take such paths back in R25.

The mean insertion rose by 16.6 ps on the estimates. The leaf balance began
from a mean of 401.7 ps with 258 late leaf nets (R25: 386.7 ps and 93), so
the tree above the leaves came out later before any balancing, and the
balance then padded 368 early nets (R25: 219). The macros lead their flops by
up to 69.6 ps, which took 661 hold buffers at macro inputs (R25: 560).

To tell the spares from the rest of the change, the same flow ran once more
from R27's synthesis with the clusters left out and the revision ties kept
(4 CPUs). Mean late arrivals at SS on the tree stage's estimates, by the
clock pins of each kind (ps):

=========================== ====== ================== ======
Clock pins                  R25    R27 without        R27
                                   clusters
=========================== ====== ================== ======
Unit gates                  263.5  265.6              270.7
Group gates                 317.2  320.2              325.3
Leaf buffer inputs          339.6  345.3              353.6
Registers (after repair)    391.9  399.0              408.5
=========================== ====== ================== ======

Without the clusters, placement read +18.7 ps of setup and the tree -8.0 ps
of setup and +14.9 ps of hold after its repair, about as with them, so the
setup loss at placement comes with the new synthesis and its placement, not
with the spares. The insertion does move with the clusters: about 5 ps at the
unit gates, where the tool's trunk ends, growing to 9.5 ps at the registers.
The clusters stand on an 18.98 by 17.94 um grid across the whole core, and
the trunk and gate copies that the tool places are legalized around them.
Without them the mean still rose 7 ps over R25, which is the new placement
alone. At R25's ratio of sign-off to estimate (0.825), R27 would read about
337 ps at sign-off against the aim of 330 ps.

Power at TT on the tree stage's estimates (``scripts/power.py`` with the
database and no SPEF), run on R27 and, for the comparison, on R25's tree
stage (mW of standard cells):

==================================== ============= =============
Run                                  R25           R27
==================================== ============= =============
Workload                             23.66         23.96
Idle                                 2.235 (9.4%)  2.235 (9.3%)
Autofocus                            11.85 (50.1%) 11.86 (49.5%)
Clock tree in the workload           5.35          5.60
Clock tree in idle and autofocus     1.60, 3.28    1.59, 3.25
Spare cells                          none          0.0018 (leakage)
==================================== ============= =============

On the same footing the layout with spares is no worse in either ratio: R25's
own tree stage reads 50.1% for autofocus, over the limit, and R25 ended at
49.8% on its routed parasitics. The clock tree of R27 draws 0.25 mW more in
the workload, for its 134 more clock cells; idle and autofocus clock power
are the same. Both read idle at 2.235 mW on the estimates, above the 2.2 mW
aim, which R25 met on its routed parasitics (2.12 mW). The spares draw 1.8 uW
of leakage and no internal or switching power.

Not run in R27: routing, the ECO stage and sign-off. Release 1.2 (R28) is the
deciding run.
