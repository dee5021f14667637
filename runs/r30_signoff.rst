R30 Release 1.2: sign-off passes with R28's fixes
==================================================

``make signoff SIGNOFF_ARGS=--record`` in a clean clone of commit a1620ab,
which carries the three fixes that R28's sign-off called for, from 21:47 to
23:17. The clone's build folder was a copy of R28's: the stages through
detailed routing and extraction are R28's (commit b9681ce, whose files for
those stages a1620ab leaves unchanged, so their content stamps matched), and
the ECO stage, the final stage, the GDS, the views, sign-off and the own
checks ran afresh. It ran on CPUs 8 to 14 and, after R28's sign-off ended, on
0 to 14, at the flow's 8 threads. This is not the run from an empty build
folder that a release calls for; that run of a1620ab is still to be made.

The ECO stage delayed the capture clock of 4 register pins behind 2 BUFx4
(one round, the worst path within 10 ps of failing at +5.3 ps), added 67
cells with hold repair, and routed every net again: 0 markers after 2,665 s.
It then read +13.4 ps of setup at SS and +8.6 ps of hold at FF. The final
stage connected every supply pin, 1,614 dont_touch cells among them. The
command ended::

    PASS  crossings    11 of 11 items passed
    PASS  grid         7 of 7 items passed
    PASS  slack        42 of 42 items passed
    PASS  ir           2 of 2 items passed
    SIGNOFF PASS qpd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and ``make signoff`` exited 0, with every own check passed: four-state on
both netlists with the ID read, SLVT 0.00% of 87,529 cells, gating 97.68%
of the design's flops (94 spare flops left out), power (idle 8.9%, autofocus
49.2%; spare cells 1.8 uW, all leakage), scan shift on all 8 chains (0 wrong,
0 unknown), the floorplan and scan check (0 failures), the clock-tree report
and ``make scan-timing``. ``signoff run signoff/qpd.toml --release`` on the same build
folder then ended, from 23:17 to 23:51::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS qpd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``runs/signoff.csv`` comes from R30's make signoff.

``make handoff RUN=R30`` and ``make handoff-check`` ran from a fresh clone of
a1620ab whose ``git status`` was empty, on the same build folder, beside the
sign-off. The hand-off checked 63 hashes of committed files in the stage
stamps against the checkout, carries the 1,794 spares in
``6_final_spares.csv``, and its manifest names commit a1620ab, not dirty. The
check passed, every timed slack of both modes at SS, TT and FF within 0.001
ps of the project's constraints, and it listed the 54 slacks untimed with
both sets by class::

    Mode  Class        Setup   Hold  Ports
    func  unread           9      9  reg_addr[0] reg_addr[1] scan_mode
    func  constant         3      3  scan_en
    func  reset_hold       0      6  cfg_rst_n rst_n
    shift unread           9      9  reg_addr[0] reg_addr[1] scan_mode
    shift reset_hold       0      6  cfg_rst_n rst_n

Against release 1.1
-------------------

Sign-off figures unless named. The layout is R28's up to the ECO stage.

========================================================= ================ ================
Figure                                                    R25 (1.1)        R30 (1.2)
========================================================= ================ ================
Setup at SS, func                                         +23.2 ps         +6.9 ps
Hold at FF, TT, SS, func                                  +11.2, +16.8,    +8.6, +17.7,
                                                          +22.6 ps         +19.2 ps
Setup at SS, shift                                        +439.3 ps        +443.9 ps
Hold at FF and TT, shift (every flop clocked in R30)      +11.2, +16.8 ps  +8.6, +17.7 ps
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
Register spread at SS, macros apart (clock-tree report)   92.7 ps          72.9 ps
Hold buffers, on scan inputs, at macro inputs             4,522, 749, 560  **5,021, 771, 661**
Clock cells                                               2,235            2,371
Registers unclocked in shift mode (OpenSTA, scan timing)  14,429           0 (94 spares apart)
Chain steps untimed in shift mode                         14,677 of 15,038 0 of 15,084
Mutants, all and control                                  96.7%, 90.0%     100%, 100%
========================================================= ================ ================

The setup margin fell from +23.2 to +6.9 ps, now on ``dep_ready`` into
``u_dep_out.read_ptr[3]``; the ``pix_valid`` paths that failed in R28 read
+7.5 ps at worst once the ECO stage had delayed their capture. The mean insertion rose by 15.2 ps and misses the 330 ps aim; R27
found 9.5 ps of it with the spare clusters and 7 ps with the new placement,
and R29's fewer clusters took back 3.3 ps at the tree stage. The hold buffers
rose by 499 and stay over both aims. The register spread fell by 19.8 ps but
stays over 70 ps, the clock skew fell by 18.7 ps, and the autofocus ratio
gained 0.6 points of margin. Every other figure of release 1.1 holds within
its limit: setup and hold at least 0 in both modes at every corner, port
register 34.2 ps against 35.5 ps, clock-tree power 5.33 against 8.5 mW, idle
2.12 against 2.2 mW.

Shift mode
----------

Sign-off's shift-mode hold at FF is +8.6 ps and ``make scan-timing`` reads
+8.6 ps on the flow's parasitics (its worst endpoint class, flop D pins), so
the flow and sign-off agree within 0.1 ps. No register or latch is unclocked
in either mode; the 94 spare flops, whose clock is tied low, are listed apart.
Every chain step is timed in shift mode. The SE pins read +24.7 ps at FF and
+40.9 ps at TT (R25 with the new constraints: -7.5 and -10.0 ps).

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

The 151 endpoints without a check in both modes are 141 macro pins (as in
R26), seven inputs of the read multiplexer's AOI gates that pair with a
revision bit held at 0 by its tie, so that no path passes them, and the outputs of three leaf buffers below ``u_pix_in``'s
skid gate (``clkleaf_1149`` to ``clkleaf_1151``), which the timer lists as
endpoints without a check; the last were not analysed further.

Worst paths
-----------

From sign-off's reports of the ``--release`` run (ps). Setup at SS, func
mode:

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


.. image:: images/r30_6_final.png

.. image:: images/r30_clock_tree.png
