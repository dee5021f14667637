R21 Release 1.1 candidate: sign-off fails on the scan chain ends and the ECO's corner spacing
=============================================================================================

``make signoff SIGNOFF_ARGS=--record`` in a clean clone of commit a96466c with
an empty build folder, 8 threads, from 05:45 to 08:35. The clock-tree stage
gave the same figures as R20 B10 to the digit, as the placement equals
release 1.0's. Detailed routing took 3,014 s (8,566 s in R13) and ended
with no marker, after 19,695, 2,829 and 1,857 markers in the first three
passes. The ECO stage ripped up 61 nets over its new cells, and its fresh rule checks
found 18 markers on the nets that it had routed before passes 2 and 3.

The sign-off command ended::

    SIGNOFF FAIL qpd (not signed off): 25 passed; failed: crossings, routing, drc;
    not applicable: frozen, antenna, rebuilt, levels, faults, record

- ``crossings``: chains 2 and 3 ended on ``cfg_clk`` flops (``com_range[99]``,
  ``reg_rdata[23]``), whose outputs reach ``scan_out``, which func mode times
  on ``clk``. The chain order on the tree walked the ``cfg_clk`` tree last for
  those chains. Fixed in 1174399: the walk takes the ``clk`` tree last and
  stops with an error if a chain would end off it.
- ``routing``: 14 corner-spacing faults on M2 and M3 between x = 84 and
  108 um, y = 91 and 96 um, each between a net that the ECO routed or routed
  again and a held net. ``drc``: two M3.S.6 corner faults at the same places
  (84.66, 92.10 and 84.41, 96.00 um). The ECO stage ran its fixed three passes,
  and its last pass routed 26 nets with no check after it. This is the fault
  of R12 and R14 (review finding C-7) on a new layout.

``make handoff RUN=R21`` wrote the hand-off with six constraint files, and
``make handoff-check`` then failed on six slacks: the func-mode setup slack of
``scan_out[2]`` and ``scan_out[3]`` at SS, TT and FF (for example 282.8 ps with
the project's constraints against 629.6 ps with the hand-off file at SS), the
ports behind the same two ``cfg_clk`` chain ends. Every other slack of both
modes at the three corners agreed within 0.002 ps.

Every own check passed: four-state on both netlists, SLVT 0%, gating 97.68%,
power (idle 9.0%, autofocus 49.8% of the workload), scan shift on all 8
chains, the floorplan and scan check (0 failures), and the clock-tree report.

Figures against release 1.0
---------------------------

=============================================================== ===================== =====================
Figure                                                          R15 (release 1.0)     R21
=============================================================== ===================== =====================
Clock-tree power in the workload (``clock_power``)              10.58 mW              5.08 mW
Standard-cell power, workload, idle, autofocus (``make power``) 29.10, 2.68, 13.92 mW 23.49, 2.12, 11.71 mW
Idle and autofocus ratios                                       9.2%, 47.8%           9.0%, 49.8%
Mean ``clk`` insertion at SS (``clock_latency``)                393.6 ps              323.4 ps
Worst port register from the mean                               44.5 ps               27.1 ps
Clock skew, clock-pin slew (sign-off)                           85.8 ps, 40.2 ps      86.6 ps, 47.6 ps
Setup at SS, hold at FF and TT (func)                           +14.8, +8.1, +14.6 ps +18.8, +7.8, +14.4 ps
Static IR drop                                                  1.44%                 2.16%
Total power (sign-off, macros estimated)                        88.14 mW              82.68 mW
Cells placed, clock cells                                       85,725, 3,173         84,839, 2,235
Hold buffers in the final netlist                               4,661                 4,449
of them on scan inputs, at macro inputs                         1,818, 63             747, 560
Register spread at SS, macros apart (final)                     not measured          92.8 ps
Lockup latches                                                  4                     about 266
=============================================================== ===================== =====================

The clock-tree report on the final database with its SPEF gives ``clk``
arrivals of 210.2 to 404.0 ps at SS (mean 349.1, macros included) and a
worst clock-pin slew of 64.9 ps at SS (the limit applies at TT, where
sign-off found 47.6 ps).

Clock tree by part
------------------

``scripts/clock_breakdown.tcl`` on R21's final database with its SPEF and the
SAIF files of its ``make power`` run, against R16's figures for R15 (mW at TT;
insertion late at SS, mean over the ``clk`` registers):

=================================== ======= ====== ====== ====== ====== ====== ======
Part                                R15                   R21
----------------------------------- --------------------- ---------------------------
\                                   Wkld    Idle   ps     Wkld   Idle   AF     ps
=================================== ======= ====== ====== ====== ====== ====== ======
Port (modelled driver and wire)     \-      \-     46.9   \-     \-     \-     45.1
Trunk above the gates               0.244   0.244  117.8  0.891  0.891  0.891  179.9
Delay chains and port pads          2.657   1.194  96.8   0.075  0.068  0.082  3.0
Unit gates                          0.177   0.036  33.3   0.800  0.072  0.307  42.8
Below the unit gates                2.866   0.059  56.8   0.793  0.046  0.327  8.3
Group gates                         0.411   0.001  24.7   0.521  0.002  0.215  28.0
Below the group gates               3.958   0.013  47.0   1.679  0.003  0.896  38.5
Macro feeds and ungated branches    0.457   0.457  3.2    0.369  0.369  0.369  3.4
``clk`` tree                        10.769  2.004  426.4  5.128  1.450  3.088  349.1
=================================== ======= ====== ====== ====== ====== ====== ======

In R21 the macro feeds fall in the trunk part, and the leaf pads below the
gates that they pad. The delay chains and the two buffer levels below every
gate are gone. The trunk is now the largest part of the insertion and, with
the unit gates' clock pins, most of the idle clock power: 0.89 mW over 62
buffers that reach 148 unit gate copies over the whole core.

Worst paths
-----------

The five worst ``clk`` setup paths at SS in func mode (sign-off's report)
all start at ``u_shift_est.u_vy_gate.en``, an ungated enable flop, and end on
the estimator's ``diff`` and ``candidate`` registers: +18.8, +19.4, +20.0, +25.2
and +25.3 ps. The worst launches at 359.7 ps through seven BUFx12f delay
buffers that the tool put ahead of the ungated registers' tree, where R15's
passed twelve::

    0.0354   ^ clk (in)
    0.0661   ^ delaybuf_0_/Y (BUFx12f_ASAP7_75t_L)
    0.1785   ^ delaybuf_6_/Y (BUFx12f_ASAP7_75t_L)
    0.3172   ^ clkbuf_leaf_7_clk_regs/Y (BUFx8_ASAP7_75t_L)
    0.3585   ^ clkpad_181/Y (BUFx4_ASAP7_75t_L)
    0.4474   v u_shift_est.u_vy_gate.en$_SDFF_PP0_/QN (SDFHx2_ASAP7_75t_L)
    1.1151   ^ u_shift_est.diff[77]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
    1.1247   ^ u_shift_est.u_unit_gate.u_icg_s63/GCLK (ICGx5_ASAP7_75t_L)
    1.1519   ^ u_shift_est.u_diff_gate.u_icg_r5/GCLK (ICGx3_ASAP7_75t_L)
    1.1836   ^ clkleaf_278/Y (BUFx4_ASAP7_75t_L)
    0.0188   slack (MET)

The five worst ``clk`` hold paths at FF: +7.8 ps
(``u_phase_split.row_odd_b`` to ``u_phase_split.odd_pair``), +8.3 and +8.3 ps
(lane divider and carry registers), +8.4 ps (``row_odd_b`` to the pair macro's
write enable register) and +8.9 ps (lane divider).

.. image:: images/r21_clock_tree.png

.. image:: images/r21_6_final.png

The tree picture shows the gated branches at levels 5 to 7 over the whole
core, and the ungated registers' tree at levels 9 to 12 (orange), which
crosses the core from the centre to both sides behind its delay buffers.

What was not reached
--------------------

The clock power, idle power, insertion, port-register and slack aims of
release 1.1 are met on this layout. The spread aim (70 ps) and the hold-buffer
aims (3,000, of them 600 on scan inputs) are not: see R20 for their causes.
The autofocus ratio passes by 0.2 points. R22 repeats the run from a clean
clone of 1174399.
