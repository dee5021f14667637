R47 Release run of 1.5, not signed off
======================================

R47 is ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of commit
2d81b12 with an empty build folder, on CPUs 7 to 14 at the flow's pinned 8
threads, from 00:57 to 04:02 (3 h 5 min, of which 57 min in detailed route and
about 55 min in the ECO stage's full route). Up to the clock-tree stage it
printed exactly R46's figures. The command ended with SIGNOFF FAIL, so release
1.5 is not signed off, ``--release`` and the hand-off were not run, and
release 1.4 stays the signed-off release::

    FAIL  drc          3 of 5 items passed, 1804 s
            fail rule/M6.W.3: 4 of 'M6 vertical width may not be an even integer multiple of its minimum width'
                  at (115.47, 83.22) in qpd_top, (115.57, 83.22) in qpd_top, (135.66, 163.09) in qpd_top and 1 more
            fail rule/M7.W.3: 10 of 'M7 horizontal width may not be an even integer multiple of its minimum width'
                  at (165.52, 82.35) in qpd_top, (167.18, 82.48) in qpd_top, (165.52, 82.80) in qpd_top and 7 more
    FAIL  clocks       14 of 16 items passed, 1810 s
            fail slew/func/TT: 60.853 ps (at most 60), reg_rdata[28]$_SDFF_PP0_/CLK; 8 of 14815 pins over
            fail slew/shift/TT: 60.853 ps (at most 60), reg_rdata[28]$_SDFF_PP0_/CLK; 8 of 14815 pins over
    SIGNOFF FAIL qpd (not signed off): 26 passed; failed: drc, clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

Causes
------

drc: the 14 markers lie at the hub, under the root and on the east arm, where
the router jogs a trunk net against its layer's direction at the double width
of the rule ``clk_trunk`` (0.064 um). The deck bars such a jog at any even
multiple of the minimum width. The rule now keeps the minimum width and
doubles the spacing only (``flow/trunk.tcl``), and the floorplan check holds
that. No run has routed the new rule yet.

clocks: the 8 pins are the register port's flops on ``cfg_clk``, 66 to 71 um
from the BUFx12f of the tool's tree that drives them. R46 listed them at 65.8
ps at SS on placement estimates. The slew mending stopped after its second
round, because the first round had left the worst pin, a ``cfg_clk`` sync gate
on a free branch, at 89.0 ps. A later trial in ``build/r45`` let the mending
run on, acting on the database's instances: the same drivers came back every
round with the worst pin at 89.0 ps and 81 pins above 60 ps, so splitting below
a driver does not mend them. The slow edges come from the inputs of the tool's
buffers, which the mending does not measure. That trial was not kept, and the
mending is R47's.

Own checks
----------

- four-state on both netlists: ``reg_rdata 51504404`` after the ``ID`` read
  and ``00000000`` after ``STATUS``, every bit known: PASS;
- SLVT 0.00% of 82,672 cells, gating 97.66%: PASS;
- power at TT: 23.452 mW in the workload, 1.876 mW idle (8.0%), 11.480 mW in
  autofocus (48.9%): PASS;
- scan shift through all 8 chains, 0 wrong, 0 unknown: PASS;
- floorplan and scan check on the stitched database: 0 failures;
- the same check on the final layout (``make check-final``): 2 failures, the
  trunk's wire layers::

      check: FAIL  clktrunk_hub_net routed 116.9 um, 88.3% on M6 and M7 (at least 90%, M4 11.6, M5 2.0, M6 102.2, M7 1.0)
      check: FAIL  clktrunk_e_net routed 65.2 um, 85.1% on M6 and M7 (at least 90%, M4 2.7, M5 3.7, M6 54.4, M7 1.1)

- scan timing: 14,819 chain steps, 0 unclocked and 0 untimed in shift mode;
- the clock-tree report and its picture (``runs/images/r47_clock_tree.png``).

Figures against release 1.4
---------------------------

Sign-off figures unless named. The goals are those of release 1.5.

=================================================== ============ ============ ==================
Figure                                              R42 (1.4)    R47          Goal of 1.5
=================================================== ============ ============ ==================
Mean ``clk`` arrival at the flops at SS (tree rpt)  352.2 ps     317.1 ps     at most 310 ps
Register spread at SS, macros apart (tree rpt)      80.4 ps      73.7 ps      at most 60 ps
Tap match at SS / FF (tree rpt)                     no trunk     4.3 / 2.9 ps within 5 / 3 ps
Macro clock leads at SS (tree rpt)                  180.3 ps at  64.6 to      70 to 110 ps
                                                    ``u_row1``   94.4 ps
Clock-tree power, workload (``clock_power``)        5.24 mW      5.27 mW      at most 4.7 mW
Clock tree, workload / idle / AF (``make power``)   5.33, 1.50,  5.02, 0.98,
                                                    3.12 mW      2.74 mW
Cell power, workload / idle / AF (``make power``)   23.65, 2.16, 23.45, 1.88,
                                                    11.76 mW     11.48 mW
Idle ratio                                          9.1%         8.0%         at most 8.0%
Autofocus ratio                                     49.7%        48.9%        at most 49.0%
Hold buffers in the final netlist                   4,684        761          at most 3,500
Hold buffers on scan inputs                         805          151          at most 400
Hold buffers at macro inputs                        403          0            at most 403
Setup at SS / TT / FF, func                         +32.8,       +16.1,       at least +20 at SS
                                                    +173.5,      +172.7,
                                                    +237.5 ps    +230.6 ps
Setup at SS / TT / FF, shift                        +435.6 ps    +430.5,
                                                    at SS        +436.9,
                                                                 +440.7 ps
Hold at FF / TT / SS, both modes                    +11.9,       +6.3,        at least 0
                                                    +17.8,       +14.2,
                                                    +24.6 ps     +23.8 ps
Worst port register from the mean, SS / TT          29.2 /       21.8 /       at most 35.5 ps
                                                    26.5 ps      16.1 ps
Worst clock-pin slew, TT (sign-off) / SS (tree rpt) 42.3 / 65.1  **60.9** /   at most 60 ps
                                                    ps (R31)     63.3 ps
``clock_latency`` and clock skew at SS              326.4,       292.1,
                                                    76.1 ps      67.6 ps
Gating                                              97.66%       97.66%
Static IR drop                                      2.17%        2.18%
Total power (sign-off, macros estimated)            82.86 mW     82.59 mW
Cells placed, spares                                87,012,      82,672,
                                                    1,794        1,794
Cell area                                           12,646 um²   12,285 um²
Clock cells (tree rpt)                              2,351        2,201
Lockup latches in the chains                        276 (tree    45 (tree
                                                    stage)       stage)
=================================================== ============ ============ ==================

Bold marks the figure that breaks a limit of the specification. The tree is
35 ps shorter by the tree report and 34 ps by ``clock_latency``, mostly ahead
of the gates: the pin's own wire, which cost 42.3 ps in R42's clock breakdown,
now ends at the root 2 um below the pin, and the taps' outputs arrive at 141 to
145 ps at SS. The hold margin of 8 ps and the shorter spread cut the hold
buffers from 4,684 to 761 and the cells by 4,340. Setup at SS fell to +16.1 ps.
The worst path, from the enable flop of ``u_shift_est.u_vy_gate`` to
``u_shift_est.diff[319]``, is launched on tap 1's free branch behind a
stand-in, a leaf buffer and a leaf-balance pad at 309.7 ps, and captured on
tap 0's unit gate of ``u_shift_est`` at 268.9 ps, so it loses 41 ps to the
clock. The ECO stage, which repairs hold without giving up setup, started from
-6.8 ps of hold at FF and +20.1 ps of setup and ended at +6.9 and +16.1 ps.

Clock tree by part
------------------

``scripts/clock_breakdown.tcl`` on the final databases with their SPEF and
the SAIF files of their ``make power`` runs (mW at TT, mean late insertion at
SS over the ``clk`` registers):

================================== ============================ ============================
Part                               R42: workload, idle, AF, ps  R47: workload, idle, AF, ps
================================== ============================ ============================
Port (modelled driver and wire)    0, 0, 0, 42.3                0, 0, 0, 8.1
Designed trunk                     none                         0.142, 0.142, 0.142, 137.1
Tool's trees above the gates       0.879, 0.879, 0.879, 184.8   0.538, 0.538, 0.538, 7.0
Delay chains and port pads         0.094, 0.116, 0.110, 3.1     0.009, 0.009, 0.009, 0.0
Unit gates                         0.824, 0.075, 0.318, 42.9    0.153, 0.035, 0.118, 33.6
Below the unit gates               0.890, 0.040, 0.322, 9.3     1.837, 0.038, 0.656, 64.4
Group gates                        0.529, 0.002, 0.209, 27.6    0.511, 0.002, 0.201, 26.7
Below the group gates              1.709, 0.003, 0.885, 38.8    1.715, 0.003, 0.883, 38.5
Ungated-register branches          0.370, 0.370, 0.370, 3.4     0.437, 0.437, 0.437, 1.7
``clk`` tree                       5.295, 1.483, 3.092, 352.2   5.342, 1.203, 2.984, 317.1
================================== ============================ ============================

The part that runs in idle fell from 1.483 to 1.203 mW. What R42 spent in the
tool's trees ahead of the unit gates now lies mostly below them, where it stops
with the unit, and the trunk with the free branches and the tool's trees below
them draws 0.68 mW. The workload's clock power rose by 0.05 mW, because the
unit gates' trees now span a quarter each.

Worst paths
-----------

Not taken: the release was not signed off, so the worst five setup paths at
SS and hold paths at FF of a release run remain to be given by the next one.
