R31 Release 1.2 from an empty build folder
==========================================

``make signoff SIGNOFF_ARGS=--record`` in a clean clone of commit e5e813b
with an empty build folder, 8 threads on CPUs 0 to 7, from 00:45 to 04:20
(3 h 35 min). The flow files of e5e813b are those of a1620ab; the two later
commits change records and documents only. Detailed routing took 3,433 s and
the ECO stage's routing 2,865 s.

Every stage printed the same figures as R28 up to extraction and as R30 from
the ECO stage on: 94 spare clusters and 1,794 spares at placement, +22.2 ps
of setup at placement, -6.3 ps at global route, 0 markers after detailed
routing, the ECO stage's one round of 2 skew buffers and 67 added cells, and
+13.4 ps of setup and +8.6 ps of hold after it. The final netlist, the
abstract, both timing models and the six hand-off constraint files have the
same SHA-256 as R30's hand-off, and the SPEF differs only in its ``*DATE``
line. ``make gds-xor`` of R31's GDS against R30's on every layer matched on
all 41 layers (367 s), and the two files differ only in the time stamps of
their library and cell records. ``--record`` rewrote ``runs/signoff.csv``
with the content already committed from R30, so the clone stayed clean. The
flow therefore repeats exactly at 8 threads, and every figure of R30 is
R31's. The command ended::

    PASS  slack        42 of 42 items passed, 893 s
    PASS  ir           2 of 2 items passed, 1648 s
    PASS  drc          3 of 3 items passed, 2044 s
    PASS  equiv        6 of 6 items passed, 2124 s
    SIGNOFF PASS qpd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and ``make signoff`` exited 0, with every own check passed and printing what
it printed in R30: four-state on both netlists with ``reg_rdata 51504401``
after the ID read, SLVT 0.00% of 87,529 cells, gating 97.68%, power (idle
8.9%, autofocus 49.2%, spares 1.844 uW of leakage), scan shift on all 8
chains, the floorplan and scan check, the clock-tree report and ``make
scan-timing`` (shift at FF: 0 unclocked, 151 unconstrained, 15,084 steps, 0
untimed). ``signoff run signoff/qpd.toml --release`` on the same build folder
then ended, from 04:20 to 04:57::

    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS qpd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

At a release the mutants count the design's own bench alone: 96.7% of all
and 90.0% of the control mutants, against 85% and 70%. The survivors are
25 (``north_read`` stuck at 1 in the request enable of
``u_pass_sched.g_pass[4].u_pass``), 98 (``cfg_loaded`` stuck at 1 in
``u_pass_sched.unit_en``) and 110 (the pass count term stuck at 1 in
``u_pass_sched.pass_open``). Each holds a gate's enable on where it could be
off, which changes power and not function (R15), and ``make signoff``'s run,
which adds the gate rules bench, kills all three (100% and 100%).

``make handoff RUN=R31`` and ``make handoff-check`` ran from a fresh clone of
e5e813b whose ``git status`` was empty, on the same build folder, on CPUs 12
and 13 beside the sign-off. The hand-off matched 63 hashes of committed files
in the stage stamps, carries the 1,794 spares, and its manifest names commit
e5e813b without ``-dirty``. The check passed with every timed slack of both
modes at SS, TT and FF within 0.001 ps of the project's constraints, and the
same 54 untimed slacks in three classes as R30 (unread, constant and
reset_hold).

Against release 1.1
-------------------

Sign-off figures unless named.

========================================================= ================ ================
Figure                                                    R25 (1.1)        R31 (1.2)
========================================================= ================ ================
Setup at SS, func                                         +23.2 ps         +6.9 ps
Hold at FF, TT, SS, func                                  +11.2, +16.8,    +8.6, +17.7,
                                                          +22.6 ps         +19.2 ps
Setup at SS, shift                                        +439.3 ps        +443.9 ps
Hold at FF and TT, shift (every flop clocked in R31)      +11.2, +16.8 ps  +8.6, +17.7 ps
Mean clk insertion at SS (``clock_latency``)              323.5 ps         **338.7 ps**
Worst port register from the mean (``port_skew``)         27.7 ps          34.2 ps
Clock skew, clock-pin slew (sign-off)                     86.5, 47.0 ps    67.8, 49.5 ps
Clock-tree power in the workload (``clock_power``)        5.08 mW          5.33 mW
Cell power, workload, idle, autofocus (``make power``)    23.51, 2.12,     23.80, 2.12,
                                                          11.71 mW         11.72 mW
Idle and autofocus ratios                                 9.0%, 49.8%      8.9%, 49.2%
Static IR drop                                            2.16%            2.16%
Total power (sign-off, macros estimated)                  82.69 mW         82.98 mW
Cell area, cells in the final netlist                     12,415 um²,      12,685 um²,
                                                          84,926           87,529
Spare cells, area (placement stage)                       none             1,794, 192.2 um²
                                                                           (1.61%)
Register spread at SS, macros apart (clock-tree report)   92.7 ps          **72.9 ps**
Hold buffers, on scan inputs, at macro inputs             4,522, 749, 560  **5,021, 771, 661**
Clock cells                                               2,235            2,371
Registers unclocked in shift mode (OpenSTA)               14,429 (R26)     0 (94 spare
                                                                           flops apart)
Chain steps untimed in shift mode                         14,677 of 15,038 0 of 15,084
                                                          (R26)
========================================================= ================ ================

The setup margin fell from +23.2 to +6.9 ps, on ``dep_ready`` into
``u_dep_out.read_ptr[3]``, with ``pix_valid`` into ``u_pix_in.row[12]`` next
at +7.5 ps. The register spread fell by 19.8 ps and the clock skew by 18.7 ps,
and the autofocus ratio gained 0.6 points of margin. Every other figure of
release 1.1 holds within its limit. Three aims stay missed: the mean
insertion, the register spread and the hold buffers (bold).

The mean insertion rose by 15.2 ps over R25. On the tree stage's estimates
R27 gave 9.5 ps of the rise to the spare clusters and 7 ps to the new
placement. Three layouts of the clusters were tried for it. The 20 um grid of
94 clusters is this release (R28, R31). A 25 um grid of 60 clusters took
3.3 ps back at the tree stage (R29), which is within what a new placement
moves by itself. Grids of 26 to 30 um left rows more than 25 um from any
cluster and stopped at placement (R33). The best sign-off figure is this
run's 338.7 ps. What limits it, as far as R27's estimates show, is the
clusters' place in the way of the tool's trunk, which reaches the unit gates
5 ps later with them and passes that on to every level below, together with
the reach rule, which allows no grid sparser than 25 um of those tried.

Shift mode
----------

Sign-off's shift-mode hold at FF is +8.6 ps and ``make scan-timing`` reads
+8.6 ps on the flow's parasitics, so the two agree within 0.1 ps. No register
or latch is unclocked in either mode (``make scan-timing``: 0 of 15,090 at FF
and TT in func and in shift mode); the 94 spare flops, whose clock is tied
low, are listed apart. Every chain step is timed in shift mode. The SE pins
read +24.7 ps at FF and +40.9 ps at TT.

Worst shift hold by chain step class (ps, ``make scan-timing``):

====================================== ====== ========== ==========
Step class                             Steps  Hold FF    Hold TT
====================================== ====== ========== ==========
clk to clk, ungated                    260    +14.6      +22.7
clk to clk, gated                      13,654 +13.5      +18.3
clk to clk, via lockup                 602    +15.4      +24.9
cfg_clk to cfg_clk, ungated            50     +14.6      +23.3
cfg_clk to cfg_clk, gated              480    +14.7      +22.9
cfg_clk to cfg_clk, via lockup         18     +16.9      +26.8
clk to cfg_clk, via lockup             2      +5,100.6   +5,125.4
cfg_clk to clk, via lockup             2      +4,928.1   +4,920.5
scan_in to first flop                  8      +16.9      +26.6
last flop to scan_out                  8      +59.3      +70.5
====================================== ====== ========== ==========

The 151 endpoints without a check in both modes are 141 macro pins, seven
inputs of the read multiplexer's AOI gates that pair with a revision bit held
at 0 by its tie, and the outputs of three leaf buffers below ``u_pix_in``'s
skid gate (``clkleaf_1149`` to ``clkleaf_1151``), which the timer lists as
endpoints without a check; the last were not analysed further.

Worst paths
-----------

From sign-off's reports of ``make signoff`` (ps). Setup at SS, func mode:

========= =================================== ==================================
Slack     Start point                         End point
========= =================================== ==================================
+6.9      ``dep_ready`` (input port)          ``u_dep_out.read_ptr[3]``
+7.5      ``pix_valid`` (input port)          ``u_pix_in.row[12]``
+10.5     ``dep_ready`` (input port)          ``dep_eol`` (output port)
+10.6     ``dep_ready`` (input port)          ``dep_data[15]`` (output port)
+10.7     ``dep_ready`` (input port)          ``dep_data[5]`` (output port)
========= =================================== ==================================

Hold at FF, the same five paths in func and in shift mode:

========= ======================================= =======================================
Slack     Start point                             End point
========= ======================================= =======================================
+8.6      ``g_lane[0].u_lane.carry[43]``          ``g_lane[0].u_lane.carry[24]``
+10.3     ``u_shift_est.left_win[305]``           ``u_shift_est.left_win[345]``
+10.5     ``u_shift_est.left_win[204]``           ``u_shift_est.left_win[244]``
+10.6     ``u_shift_est.left_win[293]``           ``u_shift_est.left_win[333]``
+10.8     ``g_lane[1].u_lane.carry[101]``         ``g_lane[1].u_lane.carry[82]``
========= ======================================= =======================================

Setup at SS in shift mode: the worst are the reset pins' bounds, +443.9 and
+444.0 ps from ``rst_n`` and +2,489.4 and +2,493.3 ps from ``cfg_rst_n``, then
+4,657.8 ps from the lockup latch ``scan_lockup_2_25`` to
``u_cfg_sync.u_err_sync.meta[1]``.

The layout and clock-tree pictures of R31 are byte for byte those of R30:

.. image:: images/r30_6_final.png

.. image:: images/r30_clock_tree.png
