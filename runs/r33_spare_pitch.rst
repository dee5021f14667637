R33 Sparser spare grids, probed at placement
============================================

R29 showed that 60 clusters on a 25 um grid gave 3.3 ps less mean insertion
at the tree stage than the 94 clusters of the 20 um grid, so a still sparser
grid was the next step towards the 330 ps aim. R33 probed grids of 26 to
30 um in a scratch clone of e5e813b, from R28's synthesis, floorplan, grid
and scan stages, with the cluster grown to 29 cells (six INVx1, three each of
NAND2x1, NOR2x1, AOI21x1, OAI21x1, BUFx2 and SDFHx1, two XOR2x2, the clock
gate and the two ties, 3.5 um²) to keep the spare area above 1%. Each try
stopped in the placement stage's reach check, before global placement:

========= ======== ============ ======================= ==================
Grid      Clusters Points       Farthest row position   Where
          placed   dropped
========= ======== ============ ======================= ==================
25 um     60       10           18.0 um                 (R29)
26 um     47       16           39.3 um                 179.7, 2.2 um
27 um     46       8            39.9 um                 179.7, 2.2 um
28 um     46       8            39.9 um                 179.7, 2.2 um
30 um     42       6            32.8 um                 181.7, 2.2 um
========= ======== ============ ======================= ==================

The worst place is the foot of the 10 um channel between ``u_band4`` and
``u_band3``. The stage dropped 6 to 16 grid points that fell on macros or
their keep-outs, and none of the clusters left lies within 25 um of that
place. Of the grids tried, 25 um is the sparsest that meets the
placement stage's reach rule in this floorplan. A sparser layout would need
clusters placed by the channels rather than on a grid, which the flow does
not do.

Not run in R33: global placement, the clock tree and everything after. No
insertion figure comes from this probe.
