R13 Clock tree balanced on the timer's arrivals
===============================================

``make`` in a clean clone of commit b0154fd, 8 threads, through extraction,
then ``make signoff SIGNOFF_ARGS=--record`` at 91b4e8b, whose flow scripts are
the same. The run tried three fixes of R12's misses at once: the subtree
balance and the port step of the clock-tree stage (``flow/tree_balance.tcl``,
``flow/port_skew.tcl``) for port-register skew, a 60 ps clock-slew bound at
SS for clock slew at TT, and the slew split of the ECO stage for cell slew on
the routed wires. The grid of d6fe6bb, with aligned M8 to M9 arrays, was built
for the first time.

The machine was replaced while the sign-off command ran, so its report and
this run's databases and pictures were lost. The figures below were read from
the stage logs and the sign-off log while the run went on. R14 repeats the run
from a clean clone.

Clock tree
----------

The tool's delay chains below the unit-gate copies gave subtrees up to 90 ps
apart. The balance moved 101 subtrees, added 55 delay buffers and removed 35.
The port step gave 40 port registers a leaf buffer of their own, and the
worst port register then lay 19.4 ps from the mean at SS (limit 45.5 ps).

=================================== ======================== ========================
Figure at SS (flow estimate)        R12                      R13
=================================== ======================== ========================
Register arrival, min / mean / max  385.2 / 488.6 / 577.4 ps 370.6 / 472.7 / 498.3 ps
Worst clock-pin slew                68.0 ps                  54.9 ps
Setup before repair, WNS / TNS      -103.1 / -14,972 ps      -22.1 / -427 ps
Hold before repair, WNS / TNS       -84.0 / -18,577 ps       -43.4 / -4,427 ps
Hold buffers, clock-tree stage      8,348                    4,446
Hold buffers, global route          376                      205
Setup after repair                  -30.9 ps                 +11.0 ps
Hold after repair                   not recorded             +14.6 ps
Global route, setup / hold          -31.5 / +13.5 ps         +2.4 / +15.0 ps
=================================== ======================== ========================

Routing and ECO
---------------

Global routing had no overflow. Detailed routing took 8,566 s and ended
with no marker (22,622, 3,077 and 2,215 markers after the first three
passes). The ECO stage started at +14.8 ps of setup and +0.3 ps of hold, found
no net above the slew aim, added 10 cells, routed them in 190 s, and its rule
check over the die found no marker in 202 s. It ended at +14.8 ps of setup and
+8.0 ps of hold. The second pass had no net to route.

Sign-off
--------

The checks that had ended before the machine stopped:

- passed: lock, size, structure, design, placement, bench, crossings, grid,
  coverage, lvs, parasitics, slack (42 of 42 items), corners, power,
  exceptions, constrained, sdc, macros, equiv, gatesim; antenna N/A
- ``electrical``, ``clocks`` and ``ir`` failed only on their pending rows
  (cell slew, port skew, clock slew and IR drop), which no longer matched a
  miss, so those four misses of R12 were met
- ``drc`` failed on one M3.S.6 marker (corner-to-corner spacing of 20 nm on
  M3) at (174.38, 56.05) um

The ``routing`` and ``record`` checks and the project's own checks had not
reported. The M3.S.6 marker is a rule that the detailed router's technology
rules do not hold, so the router reports no marker there. The ECO stage now
reads such places from ``flow/eco_sites.txt``, routes the nets there again
with a small blockage on the marker for that route, and R14 runs it.

A trial that did not land
-------------------------

``set_max_fanout 24`` in placement, to keep long nets from slow far sinks,
gave 85,461 cells and -170 ps of setup at SS after placement, against
+44.1 ps, because repair chained its buffers in series. The slew split of the
ECO stage works on the routed wires instead.
