R09 Clock tree with split gates
===============================

R03 left a tree whose mean flop arrival was about 500 ps at SS, whose leaves
passed up to fifteen BUFx12f delay buffers, which clocked a unit gate about
350 ps before its enable flop, and which needed 8,877 hold buffers. R05 and
R07 then failed it on port-register skew (51 of 168 at SS, up to 64 ps from
the mean against 45.5 ps) and on clock slew at TT (30 pins up to 78 ps against
60 ps). Three runs of the clock-tree stage on one new placement of the frozen
RTL (commit 1524ad1's parent, with port buffers and the gate split of commit
8dbf788) judged the redesign at the clock-tree stage, 8 threads, placement
parasitics.

Diagnosis. The tool's log shows that ``-balance_levels`` no longer does
anything (``[WARNING CTS-0132] -balance_levels is obsolete``). It puts the
clock gates of the root clock on a tree of their own (``Clock net "clk" for
macros has 75 sinks``) and balances the 502 ungated flops against the gated
ones with delay buffers (``inserted 315 delay buffers``). The gates had been
placed near the logic that computes their enables, and one gate served
registers up to 143 um apart, so each gated branch needed a deep subtree of
its own, and the balance then padded every other branch.

Fix. After global placement each gate is copied into every tile of
22.8 x 20.2 um that holds eight or more of its sinks, and each copy is placed
at the centre of its own sinks, first the register-group gates and then the
unit gates over the copies (171 gates, 313 copies). After the tree is built,
a driver whose register or gate clock pins exceed 70 ps of slew at SS is
upsized, and the largest size is split in two over its sinks.

============================================ ============ ============ ============ ============
Figure (SS unless named)                     R03 B        Run 1        Run 2        Run 3
============================================ ============ ============ ============ ============
Gate copies                                  none         313          313          313
Slew mending                                 none         upsize       upsize and   upsize and
                                                                       split, all   split, sinks
                                                                       pins         only
Mean register arrival                        about 500    468.0 ps     455.0 ps     467.9 ps
Earliest, latest arrival                     not kept     371, 526 ps  347, 526 ps  371, 526 ps
Levels, clk pin to register                  up to 17     7 to 17      not kept     not kept
                                                          (12.2 mean)
Worst register or gate clock-pin slew        not kept     91.4 ps      163.4 ps *   68.0 ps
Unit gate to enable-flop skew                350-360 ps   215-264 ps   not kept     as run 1
Worst gating slack                           not kept     +289.5 ps    not kept     as run 1
Port registers over 45.5 ps from the mean    51 (R05)     0 of 515     not kept     not kept
Setup WNS before and after repair            -64.3, -0.8  -38.3, +10.7 -61.1, -40.0 -38.3, +10.7
Hold WNS before repair, FF                   not kept     -52.0 ps     -54.9 ps     -49.6 ps
Hold buffers                                 8,877        8,221        not kept     8,270
============================================ ============ ============ ============ ============

\* at the root buffer's input, which no split can mend; the register pins
were below 70 ps.

Run 2 also checked the buffer inputs and split the trunk's upper buffers
(``clkbuf_0_clk_regs``, ``clkbuf_1_1_0_clk_regs``), which unbalanced the tree
by 24 ps at the early end and cost 50 ps of setup after repair. Run 3, the
committed one, checks register and gate clock pins only, as sign-off does, and
splits the three leaf drivers that needed it.

Not solved. The tree's insertion stays near 470 ps at SS, and the hold buffers
near 8,300, against a usual 300 ps and an aim of fewer than 3,000. Register
flops pass two gates in series (unit and group), and the tool balances the
ungated flops against them with delay chains that scale differently at FF.
The 400 worst hold endpoints before repair are 291 functional D pins, 49 SI
pins and the rest macro inputs. A shallower tree needs the two gate levels
merged into one gate for each register group, which is an RTL change, or a
tree built by the project's own script, and neither was run. The port
registers and the slew are judged again on the routed layout in R10.
