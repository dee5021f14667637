R19 Leaf balance, scan order on the tree, and the power of one gate level
=========================================================================

Clock-tree stage on R17's placement (one gate level), run by hand as in R18,
8 threads, in four forms. Each added to R18's leaf level:

- the leaf balance (``flow/leaf_balance.tcl``): a leaf net whose registers'
  mean arrival lies more than the aim from the mean of all ``clk``
  registers gets one more BUFx4 ahead of its registers when early, and its
  gate the next size when late, for up to four rounds;
- the scan chains ordered again on the built tree (``flow/restitch.tcl``),
  leaf net by leaf net, with a lockup latch where a shift would need hold
  buffers;
- each line-buffer macro on a copy of its gate beside it, with a feed of its
  own, and no feed longer than 80 um (B6, B7).

======================================= ========== ========== ========== ==========
Figure at SS (flow estimate)            B4         B5         B6         B7
======================================= ========== ========== ========== ==========
Balance aim                             12 ps      25 ps      25 ps      25 ps
Buffers added by the balance            1,122      33         109        39
Register mean after the balance         407.0 ps   385.5 ps   418.5 ps   390.9 ps
Register pins, min / max (macros in)    298.7 /    274.5 /    317.8 /    289.2 /
                                        470.0 ps   420.2 ps   451.5 ps   426.4 ps
Lockup latches from the scan order      1,260      52         61         57
Hold buffers, clock-tree stage          4,572      5,611      4,432      4,610
Setup after repair                      -10.6 ps   -9.4 ps    -7.3 ps    not read
======================================= ========== ========== ========== ==========

At a 12 ps aim the balance chased the spread of the gates' loads and added
1,122 buffers for a mean 20 ps later, so the aim went to 25 ps. B4's scan
order put a latch on every shift whose capture clock came more than 3 ps
late, 1,260 of them, each a clock pin on a leaf net. From B5 on, a latch goes
in only where a shift would need two or more hold buffers (a step above
14.9 ps at FF), which left 52 to 61. B5's tree still fed the pair macro's read
clock from the root over about 200 um, with 472.5 ps of slew at its pin, and
three line-buffer macros shared one gate and lagged: 1,105 hold buffers ended
on macro inputs (63 in R15). B6 put a root buffer beside each clock pin,
which made the mean 32 ps later, so B7 left it out.

The trial power of B5's tree (``scripts/power.py`` with the placed database,
parasitics estimated, TT, the bench's activity) decided against one gate
level. The first trial left the clock nets out of the estimate (2,232 nets
without parasitics), so ``scripts/power.tcl`` now propagates the clocks in a
trial:

=============================== ========== ========== ==========
Standard cells, mW at TT        Workload   Idle       Autofocus
=============================== ========== ========== ==========
Clock tree, R15 (final, SPEF)   10.76      2.04       5.31
Clock tree, B5 (trial)          5.52       2.69       4.00
Standard cells, R15             29.10      2.68       13.92
Standard cells, B5 (trial)      23.83      3.32       12.58
Ratio to the workload, B5       \-         13.9%      52.8%
=============================== ========== ========== ==========

The leaf level halved the workload's clock power, but with every group gate
on the always-running trunk the clock pins of about 480 gate copies toggle in
idle and in autofocus, where the unit gates had stopped them. Idle rose, and
the autofocus ratio passed the specification's 50%. The one-level RTL was
reverted, and the tree keeps the unit gates as its first level, with each
group gate copy hung directly on its unit gate copy (R20).

The hold buffers by the pins they end on, for B5 (``scripts/clock_tree.tcl``
on the clock-tree database): 1,105 at macro inputs, 852 on scan inputs, 328
on functional D pins and 3,326 on other inputs. None of these trees was
routed.
