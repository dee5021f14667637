R25 Release 1.1: sign-off passes from a clean clone with an empty build folder
==============================================================================

``make signoff SIGNOFF_ARGS=--record`` in a clean clone of commit 0d6cfd2
with an empty build folder, 8 threads on CPUs 0 to 7, from 12:05 to 15:16.
Its detailed routing was held stopped from 12:35 to 12:53 while R24's ECO
route ran beside it, for memory; the stop changes no result, and the times
below are the stages' own. The command ended::

    SIGNOFF PASS qpd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and ``make signoff`` exited 0, with every own check passed: four-state on
both netlists, SLVT 0.00% of 84,916 cells, gating 97.68%, power (idle 9.0%,
autofocus 49.8% of the workload), scan shift on all 8 chains (0 wrong, 0
unknown), the floorplan and scan check (0 failures), and the clock-tree
report. ``signoff run signoff/qpd.toml --release`` on the same build folder
then ended, from 15:19 to 15:37::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS qpd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``runs/signoff.csv`` holds the figures that the first of the two runs
recorded, which the second compared.

The stages up to the clock-tree stage gave R21's figures; the tree stage's
log equals R21's except for the order of chains 2 and 3, which now start and
end on ``clk`` flops (R23). Global routing gave +8.3 ps of setup and +15.0 ps
of hold, with no overflow. Detailed routing took 2,927 s and ended with no
marker. The ECO stage began at +24.1 ps of setup and +3.6 ps of hold at FF,
split one net of 64 sinks, added 92 cells (88 of them hold buffers at a
12 ps margin), and routed every net again from the guides in 2,582 s with no
marker left, as in R24. Its figures equal R24's: +23.2 ps of setup and
+11.2 ps of hold at FF.

Figures against release 1.0
---------------------------

Sign-off figures of R25 from its ``--release`` run, which equal those of its
``make signoff`` run; power by ``make power`` in the same run.

=============================================================== ===================== =====================
Figure                                                          R15 (release 1.0)     R25 (release 1.1)
=============================================================== ===================== =====================
Clock-tree power in the workload (``clock_power``)              10.58 mW              5.08 mW
Standard-cell power, workload, idle, autofocus (``make power``) 29.10, 2.68, 13.92 mW 23.51, 2.12, 11.71 mW
Idle and autofocus ratios                                       9.2%, 47.8%           9.0%, 49.8%
Mean ``clk`` insertion at SS (``clock_latency``)                393.6 ps              323.5 ps
Worst port register from the mean (``port_skew``)               44.5 ps               27.7 ps
Clock skew, clock-pin slew (sign-off)                           85.8 ps, 40.2 ps      86.5 ps, 47.0 ps
Setup at SS, hold at FF and TT (func)                           +14.8, +8.1, +14.6 ps +23.2, +11.2, +16.8 ps
Static IR drop                                                  1.44%                 2.16%
Total power (sign-off, macros estimated)                        88.14 mW              82.69 mW
Cell area (sign-off)                                            12,812 um2            12,415 um2
Cells in the final netlist, clock cells                         85,725, 3,173         84,926, 2,235
Hold buffers in the final netlist                               4,661                 4,522
of them on scan inputs, at macro inputs                         1,818, 63             749, 560
Register spread at SS, macros apart, tree stage and final       127.7 ps (stage only) 85.5 ps, 92.7 ps
Lockup latches                                                  4                     266
=============================================================== ===================== =====================

Shift mode: setup +439.3 ps at SS, hold +11.2 ps at FF and +16.8 ps at TT.
The clock-tree report on the final database gives ``clk`` arrivals of 210.4
to 403.8 ps at SS (mean 349.2, macros included), 311.1 to 403.8 ps for the
flops and latches alone, and a worst clock-pin slew of 64.7 ps at SS with no
clock pin above 70 ps (sign-off's limit applies at TT: 47.0 ps).

Clock tree by part
------------------

``scripts/clock_breakdown.tcl`` on R25's final database with its SPEF and
the SAIF files of its ``make power`` run (mW at TT; insertion late at SS,
mean over 14,481 ``clk`` register pins):

=================================== ====== ====== ====== ====== ======
Part                                Cells  Wkld   Idle   AF     ps
=================================== ====== ====== ====== ====== ======
Port (modelled driver and wire)     0      \-     \-     \-     45.4
Trunk above the gates               62     0.890  0.890  0.890  179.8
Delay chains and port pads          38     0.075  0.068  0.082  3.0
Unit gates                          148    0.801  0.072  0.308  42.9
Below the unit gates                297    0.794  0.046  0.327  8.3
Group gates                         405    0.522  0.002  0.216  28.1
Below the group gates               1,164  1.678  0.003  0.896  38.5
Ungated-register branches           41     0.370  0.370  0.370  3.4
``clk`` tree                        2,155  5.130  1.450  3.089  349.3
=================================== ====== ====== ====== ====== ======

These equal R21's within 0.01 mW and 0.2 ps, as the tree is R21's.

Worst paths
-----------

From sign-off's reports of the ``--release`` run, func mode, group ``clk``.
The five worst setup paths at SS:

======== ==================================== ==================================
Slack    Start point                          End point
======== ==================================== ==================================
+23.2 ps ``u_conf_unit.emit_seen[4]``         ``u_shift_est.candidate[152]``
+25.0 ps ``u_shift_est.u_vy_gate.en``         ``u_shift_est.diff[77]``
+25.2 ps ``pix_valid`` (input port)           ``u_pix_in.row[12]``
+25.7 ps ``u_shift_est.u_vy_gate.en``         ``u_shift_est.diff[78]``
+25.9 ps ``u_shift_est.u_vy_gate.en``         ``u_shift_est.diff[243]``
======== ==================================== ==================================

The worst is launched at 336.1 ps by an ungated flop behind the seven BUFx12f
delay buffers that the tool puts ahead of the ungated registers' tree, passes
three placement buffers (fanout) and a chain of XOR and AO21 cells to the
candidate adder, and is captured behind the trunk, a unit gate copy, a
group gate and a leaf buffer at 1,187.2 ps (excerpt, arrival in ns)::

    0.0355   ^ clk (in)
    0.1785   ^ delaybuf_6_/Y (BUFx12f_ASAP7_75t_L)
    0.3348   ^ clkbuf_leaf_3_clk_regs/Y (BUFx8_ASAP7_75t_L)
    0.4136   v u_conf_unit.emit_seen[4]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
    0.6538   v place3613/Y (BUFx3_ASAP7_75t_L)
    0.9217   v _074648_/Y (XOR2x2_ASAP7_75t_L)
    1.1147   ^ u_shift_est.candidate[152]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
    1.1309   ^ u_shift_est.u_unit_gate.u_icg_s64/GCLK (ICGx5_ASAP7_75t_L)
    1.1535   ^ u_shift_est.g_stage_gate[4].u_gate.u_icg_r5/GCLK (ICGx3_ASAP7_75t_L)
    1.1863   ^ clkleaf_194/Y (BUFx4_ASAP7_75t_L)
    0.0232   slack (MET)

The five worst hold paths at FF:

======== ========================================================== ==========================================================
Slack    Start point                                                End point
======== ========================================================== ==========================================================
+11.2 ps ``u_pass_sched.g_fifo[1].u_fifo.g_entry[2].entry[27]``     ``u_pass_sched.g_pass[2].u_pass.south_even[27]``
+11.2 ps ``u_pass_sched.g_pass[2].u_pass.look[47]``                 ``u_pass_sched.g_pass[2].u_pass.current[47]``
+11.2 ps ``g_lane[0].u_lane.carry[77]``                             ``g_lane[0].u_lane.carry[58]``
+11.5 ps ``u_pass_sched.g_pass[2].u_pass.look[0]``                  ``u_pass_sched.g_pass[2].u_pass.current[0]``
+11.6 ps ``band_wdata[195]``                                        ``u_field_band.u_band3.u_macro`` (macro input)
======== ========================================================== ==========================================================

The worst launches at 170.0 ps behind the trunk, a unit gate copy, a group
gate and a leaf buffer, reaches the capturing D pin through two cells at
235.1 ps, and is captured at 225.3 ps behind another unit gate copy and
group gate of the same unit (excerpt)::

    0.1185   ^ clkbuf_leaf_11_clk/Y (BUFx8_ASAP7_75t_L)
    0.1384   ^ u_pass_sched.u_pass_gate.u_icg_r7_s34/GCLK (ICGx5_ASAP7_75t_L)
    0.1700   ^ u_pass_sched.g_fifo[1].u_fifo.g_entry[2].entry[27]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    0.2351   v u_pass_sched.g_pass[2].u_pass.south_even[27]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
    0.1403   ^ clksplit_15/Y (BUFx12f_ASAP7_75t_L)
    0.1777   ^ u_pass_sched.u_pass_gate.u_icg_r8_s31/GCLK (ICGx5_ASAP7_75t_L)
    0.2253   ^ u_pass_sched.g_pass[2].u_pass.south_even[27]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    0.0112   slack (MET)

.. image:: images/r25_clock_tree.png

.. image:: images/r25_6_final.png

Hand-off
--------

``make handoff RUN=R25`` wrote the hand-off from the final database after
the ``--release`` run: GDS, abstract, netlist, SPEF, the timing models at SS
and FF (each written in a session with its corner alone), and a constraint
file for each mode and corner. Its manifest names the commit as
``0d6cfd2-dirty``, because the clone's ``runs/signoff.csv`` had been
rewritten by the run's ``--record``; no other file differed. ``make
handoff-check`` then timed every port slack of both modes at SS, TT and FF
with the project's constraints and with each hand-off file, and ended::

    func  SS     167 ports       largest setup difference 0.000 ps (dep_data[8]), hold 0.000 ps (scan_out[2])
    func  TT     167 ports       largest setup difference -0.001 ps (reg_rdata[13]), hold 0.000 ps (scan_out[7])
    func  FF     167 ports       largest setup difference 0.000 ps (scan_out[7]), hold 0.000 ps (scan_out[7])
    shift SS     167 ports       largest setup difference 0.000 ps (scan_out[7]), hold 0.000 ps (reg_rdata[5])
    shift TT     167 ports       largest setup difference 0.001 ps (pix_valid), hold 0.000 ps (scan_out[2])
    shift FF     167 ports       largest setup difference -0.001 ps (pix_eof), hold 0.000 ps (scan_out[7])
    handoff-check: 672 slacks are untimed with both sets of constraints
    handoff-check: PASS, every timed slack within 0.001 ps of the project's constraints (limit 0.5 ps)

The 672 slacks untimed with both sets of constraints were not broken down
in this run. The integration notes give one cause: in shift mode OpenROAD
disables the rising arc of the clock gates with ``scan_en`` at 1, so the
scan ports behind them come out untimed.

CI
--

``.ci/run`` with an empty HOME and a bare environment, on a clean clone of
5609961 (the flow of 0d6cfd2 with R24's record), passed in 18 minutes on
CPUs 2 to 11 beside the hand-off.

What was not reached
--------------------

Release 1.1's aims for clock-tree power (at most 8.5 mW), idle power (at
most 2.2 mW), mean insertion (at most 330 ps), port registers (at most
35.5 ps) and slack are met. Two are missed after the attempts R17 to R21:

- Register spread at SS, macros apart, aim 70 ps: 92.7 ps on the final
  database, and 85.5 ps at the clock-tree stage (``scripts/clock_tree.tcl``
  on R25's ``4_cts.odb`` with placement estimates, run after the hand-off:
  359.5 to 445.0 ps, mean 392.0 ps, as in R20 B10 and R21). Leaf nets that
  stay late after the leaf balance set it (R20).
- Hold buffers, aim 3,000 of which 600 on scan inputs: 4,522, of which 749 on
  scan inputs and 560 at macro inputs. The macros that lead the registers
  by less than 50 ps take the macro inputs' share, and unlatched shift steps
  of up to 7.9 ps at FF the scan inputs'. The ECO stage's margin of 12 ps
  added 88 of them.

The autofocus ratio passes by 0.2 points, and the worst setup path still
starts behind the tool's seven delay buffers of the ungated registers' tree.
The deck of the ``drc`` check ran on 82 of the die's 408 windows.
