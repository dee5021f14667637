R28 Release 1.2 run: sign-off fails on four checks
===================================================

``make signoff SIGNOFF_ARGS=--record`` in a clean clone of commit b9681ce
with an empty build folder, 8 threads on CPUs 0 to 7, from 18:31 to
21:49 (placement to R27's figures to the digit). The flow built the layout
with 94 spare clusters and the revision ties, routed clean (0 markers after
detailed routing and after the ECO stage's full route) and wrote the GDS.
The command ended::

    FAIL  crossings    8 of 9 items passed
        fail unlisted/shift: 4 crossings with no [[crossing]] entry: cfg_rst_n (asynchronous)
        to u_rst_cfg.release_q[1] (cfg_clk), rst_n (asynchronous) to u_rst_clk.release_q[1] (clk)
    FAIL  grid         6 of 7 items passed
        fail pins: 3212 supply pins are on no net of their kind (global_connect ties cells
        that were added late): spare_rev_7/VDD, spare_rev_7/VSS, ... and 3207 more
    FAIL  slack        41 of 42 items passed
        fail setup/func/SS: -0.003578 ns (at least 0), pix_valid to u_pix_in.row[10]$_SDFFE_PP0P_/D
    ERROR ir           0 of 1 items passed
        error run: the current of spare_rev_7, spare_rev_6, spare_rev_5 and 1603 more cannot be
        counted, since their supply pins are on no supply net
    SIGNOFF FAIL qpd (not signed off): 24 passed; failed: crossings, grid, ir, slack

Every other check passed: structure, equiv, rtl, gatesim, lvs, drc, routing,
clocks, electrical, constrained, sdc, exceptions, placement, macros, power,
mutants and the rest. The spares raised no structure, equivalence, LVS or
gate-level finding. Every own check passed: four-state on both netlists
(with the ID read), SLVT 0.00% of 87,523 cells, gating 97.68% of the
design's flops (spares left out), power, scan shift on all 8 chains, the
floorplan and scan check, the clock-tree report and ``make scan-timing``.

Causes and fixes
----------------

- grid and ir: ``global_connect`` leaves dont_touch cells alone, and the
  placement stage sets the spares dont_touch before the connection runs. The
  1,606 dont_touch spares (every cluster cell but the flops and gates, and the
  eight ``spare_rev`` ties) kept their supply pins on no net in the database;
  their cells sit on the rails, so the GDS and LVS were unaffected. The final
  stage now lifts dont_touch for the connection, sets it again and stops if
  any supply pin is left on no net. On R28's database this leaves none open.
- crossings: with ``scan_en`` free in shift mode, the command now searches the
  reset pins there too, and the reset entries named the func mode alone. Two
  entries for shift mode were added; ``--only crossings`` on R28's netlist
  then passed 11 of 11.
- slack: the worst path runs from ``pix_valid`` through a hold buffer on the
  port's input buffer to ``u_pix_in.row[10]``, a port register that the tree
  clocks 68 ps before the mean. The ECO stage read +2.9 ps on it, sign-off
  -3.6 ps. The stage delayed early captures only of failing paths; it now
  delays those within 10 ps of failing, so that its margin covers the gap.

R30 runs these fixes from R28's routed database.

Figures against release 1.1
---------------------------

========================================================= ================ ================
Figure                                                    R25 (1.1)        R28
========================================================= ================ ================
Setup at SS, func                                         +23.2 ps         **-3.6 ps**
Hold at FF, TT, SS, func                                  +11.2, +16.8,    +8.4, +17.8,
                                                          +22.6 ps         +19.2 ps
Setup at SS, shift                                        +439.3 ps        +443.9 ps
Hold at FF and TT, shift (every flop clocked)             +11.2, +16.8 ps  +8.4, +17.8 ps
Mean clk insertion at SS (``clock_latency``)              323.5 ps         **338.3 ps**
Worst port register from the mean (``port_skew``)         27.7 ps          34.2 ps
Clock skew, clock-pin slew (sign-off)                     86.5, 47.0 ps    67.5, 50.3 ps
Clock-tree power in the workload (``clock_power``)        5.08 mW          5.33 mW
Cell power, workload, idle, autofocus (``make power``)    23.51, 2.12,     23.80, 2.12,
                                                          11.71 mW         11.71 mW
Idle and autofocus ratios                                 9.0%, 49.8%      8.9%, 49.2%
Total power (sign-off, macros estimated)                  82.69 mW         82.98 mW
Cell area, cells in the final netlist                     12,415 um²,      12,685 um²,
                                                          84,926           87,523
Spare cells, area                                         none             1,794, 192.2 um²
Register spread at SS, macros apart (clock-tree report)   92.7 ps          72.2 ps
Hold buffers, on scan inputs, at macro inputs             4,522, 749, 560  5,017, 767, 661
Clock cells                                               2,235            2,369
========================================================= ================ ================

Mean insertion at SS rose by 14.8 ps, as the tree stage foretold (R27: 408.5
ps on the estimates, with 9.5 ps of it from the clusters and 7 ps from the new
placement), and misses the 330 ps aim. The spread fell by 20.5 ps and the
autofocus ratio by 0.6 points. The hold buffers rose by 495, 101 of them at
macro inputs, whose clocks lead by up to 69.6 ps.

Shift mode
----------

Sign-off's shift-mode hold at FF is +8.4 ps, the same path as in func mode
(``band_wdata[150]`` into ``u_field_band.u_band2.u_macro``). ``make
scan-timing`` on the flow's own parasitics gives +8.4 ps at FF for the worst
endpoint class in shift mode (macro pins), so the flow and sign-off agree
within 0.1 ps. No register or latch is unclocked in either mode (the 94 spare
flops, whose clock is tied low, are listed apart), and every one of the
15,084 chain steps is timed in shift mode. The SE pins, -7.5 ps at FF on R25,
read +25.6 ps at FF and +41.4 ps at TT after the repairing sessions' hold
repair of ``scan_en``.

Worst shift hold by chain step class at FF and TT (ps, ``make scan-timing``):

====================================== ====== ========== ==========
Step class                             Steps  Hold FF    Hold TT
====================================== ====== ========== ==========
clk to clk, ungated                    260    +14.5      +22.6
clk to clk, gated                      13,654 +13.4      +18.2
clk to clk, via lockup                 602    +15.5      +24.9
cfg_clk to cfg_clk, ungated            50     +14.5      +23.3
cfg_clk to cfg_clk, gated              480    +14.3      +23.2
cfg_clk to cfg_clk, via lockup         18     +16.9      +26.7
clk to cfg_clk, via lockup             2      +5,099.4   +5,124.2
cfg_clk to clk, via lockup             2      +4,924.4   +4,915.9
scan_in to first flop                  8      +16.6      +26.5
last flop to scan_out                  8      +58.5      +69.8
====================================== ====== ========== ==========

.. image:: images/r28_6_final.png

.. image:: images/r28_clock_tree.png
