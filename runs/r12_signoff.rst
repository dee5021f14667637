R12 Sign-off run with the ECO stage
===================================

``make signoff`` in a clean clone of commit 25d8ebb, whose stages up to
detailed routing equal those of R11 in content, so that the stamps took
R11's databases up to ``5_2_route.odb`` and the run went on from there:
extraction, the ECO stage (R10), fill, GDS, views, the sign-off command and
the project's own checks, 8 threads. R11's own run of the sign-off command on
the layout without the ECO gave the same verdicts but for two: setup missed
by 2.7 ps on one endpoint, and the routing check passed.

The ECO stage, from its log::

    eco: before, setup WNS -2.7 ps at ss
    eco: before, hold WNS -1.6 ps at ff
    eco: round 1, 1 clock pins behind 1 skew buffers, setup WNS 0.8 ps at ss
    eco: 7 cells added, 7 nets ripped up
    eco: 91107 nets held as 1672510 special shapes in 54 s
    eco: detailed route took 214 s
    eco: 0 routing markers after detailed route
    eco: after, setup WNS 1.4 ps at ss
    eco: after, hold WNS 8.0 ps at ff

The sign-off command ended::

    SIGNOFF FAIL qpd (not signed off): 22 passed; failed: routing, ir, drc,
    slack, electrical, record; open: clocks; not applicable: frozen, antenna,
    rebuilt, levels, faults

Against R07, four classes closed: the V8 faults (no judged DRC rule fails;
``drc`` and ``slack`` fail only on pending rows that no longer match a
miss), hold in both modes at every corner (+8.0 ps at FF), the port buffers,
and setup at SS (+1.4 ps). The own power check passes for the first time:
autofocus 48.0% and idle 9.2% of the workload's standard-cell power.

==================================== ==================== ====================
Figure                               R07                  R12
==================================== ==================== ====================
Setup WNS at SS, func                +25.3 ps             +1.4 ps
Hold WNS at FF                       -5.8 ps              +8.0 ps
Judged DRC faults                    3,423 (V8)           0
Ports without a buffer               41                   0
Cell slew over 320 ps (SS, TT, FF)   33, 24, 41           32, 5, 19
Port registers off the mean (SS, TT) 51, 15               28, 13
Clock pins over 60 ps at TT          30 (78.3 ps)         12 (67.6 ps)
Routing faults                       0                    8 (Corner_Spacing M3)
Static IR drop                       1.44%                6.36% (VSS)
Power, cells and macros              84.36 mW             88.28 mW
Clock-tree power, workload           6.78 mW              10.61 mW
Autofocus / workload (own check)     53.1%                48.0%
Idle / workload (own check)          9.8%                 9.2%
Flops behind clock gates             96.2%                97.7%
==================================== ==================== ====================

Cells of the final netlist by class (``scripts/cell_count.py``): logic
63,020, flops and latches 14,772, clock gates 490 (172 and their copies),
clock buffers 2,621, hold buffers 8,730, port buffers 148, macros 10, and
420,704 taps and fillers.

New misses and their causes:

- ``routing``: eight corner-spacing faults on M3 lie between nets that the
  ECO stage rerouted and nets it held as special wiring. The detailed router
  reported none, because it does not check that rule against the held wires.
  R11, without the ECO, had none.
- ``ir``: 5.41% on VDD and 6.36% on VSS at ``u_band2``. The V8 fix left the
  M8 straps without arrays of their own, so macro current reaches M9 through
  one or two stack cuts a crossing, and pdngen kept 35 of the 60 straps. The
  grid now gives the straps aligned arrays (commit d6fe6bb), not yet built.
- ``record``: the figures moved with the new layout, and
  ``runs/signoff.csv`` still holds R07's.

Still open: cell slew on long nets after routing, which the ECO stage does
not repair (a trial of ``repair_design -slew_margin 10`` in the ECO stage on
this routed database, stopped before its route ended, found only 3 slew faults
with the flow's own extraction, against sign-off's 32); port-register skew, where copies of one unit gate land up to
190 ps apart (R11); clock slew at TT on ``cfg_clk`` leaves. The clock tree
draws 10.6 mW in the workload against 6.8 mW in R07: 317 gate copies and
2,621 clock buffers against 1,806.

The own checks in the same run all passed: four-state on both netlists,
SLVT 0% of 89,781 cells, 14,425 of 14,768 flops behind 473 gates (97.7%),
power (autofocus 48.0%, idle 9.2%), the scan shift of all eight chains
(``scan_shift: chain 0, 1846 flops, 256 bits compared, 0 wrong, 0 unknown:
ok`` and seven more) and the floorplan and scan check (``check: 0
failures``). ``make handoff RUN=R12`` then wrote the hand-off folder from the
final database without an error.

The clock-tree report of the final database (``make clock-tree``, SPEF at
each corner), with its picture in ``images/clock_tree.png``:

=================================== ==================================
Figure                              R12
=================================== ==================================
clk arrival at SS (min, mean, max)  330.4, 436.9, 514.3 ps
clk arrival at FF (min, mean, max)  195.1, 252.3, 298.5 ps
Levels from the clk pin             7 to 20, 13.3 mean
Tree buffers, delay buffers         2,298 and 315 (659.6 um²)
Gates and gate copies               173 and 317 (128.6 um²)
Hold buffers ending on macro pins   629
Hold buffers ending on SI pins      1,712
Hold buffers ending on D pins       1,233
Hold buffers ending elsewhere       5,156 (after inverters or on
                                    several classes)
=================================== ==================================

The report's mean differs from the sign-off command's (404 ps at SS). The
cause was not looked into, and the sign-off figure is the one that the port
budgets use.
