R46 Tap loads fixed in their rooms, bounded slew mending
========================================================

R46 is R45's placement (``build/r45``) with the clock-tree stage of release
1.5 (main checkout, CPUs 8 to 14, 8 threads). Two more faults of R45 were
mended before it:

- The tap's loads (its unit gate copies and its free branch) are placed on
  the free sites of the room nearest the tap and fixed there before the
  legalizer runs. A unit gate copy or free branch with slow sinks keeps its
  place and drives them through a BUFx12f at their centre.
- The slew mending leaves out the four line-buffer gate copies, which get
  feeds of their own later, and it stops once a round does not lower the
  worst pin.

A first R46 attempt with only the BUFx12f rule still ran ten rounds of
mending at 133.8 ps and was stopped. The run recorded here::

    cts: 8 loads of clktap_0 fixed in the room beside its tap
    cts: tree built, trunk tap0  output at 165.6 ps at SS, 108.0 ps at FF, slew 22.1 ps at SS
    cts: tree built, tap match 1.4 ps at SS, 0.9 ps at FF
    cts: round 1, worst clock-pin slew 89.0 ps at SS, 11 drivers to mend
    cts: round 2, worst clock-pin slew 89.0 ps at SS, 13 drivers to mend
    balance: 158 buffers added ahead of early leaf nets, 18 gates upsized above late ones
    cts: mean clock arrival 349.4 ps at 14232 clk registers at SS
    cts: macros hung, tap match 1.2 ps at SS, 0.5 ps at FF
    restitch: 14766 scan flops in 8 chains of 1845 to 1846, 45 lockup latches
    [INFO RSZ-0032] Inserted 654 hold buffers.
    cts: setup WNS 10.1 ps, TNS 0.0 ps at ss
    cts: hold WNS 8.0 ps, TNS 0.0 ps at ff

Ten macro clock pins lead the flops' mean by 79.0 to 87.3 ps, and
``u_band2`` by 59.9 ps, below the 70 ps aim. After the stage 16 register and
gate clock pins read above 60 ps at SS on placement estimates, the worst
74.1 ps at a ``cfg_clk`` sync gate on a free branch and 65.8 ps at the
register port's flops on ``cfg_clk``'s own tree. The mending stopped after
its second round, because the worst pin came from its driver's input.

=========================================== ========== ========== ==========
Clock-tree stage, placement estimates       R42        R44        R46
=========================================== ========== ========== ==========
Mean ``clk`` arrival at SS (ps)             391.5      359.4      349.4
Latest register pin at SS (ps)              431.2      425.7      389.8
Tap match at SS / FF (ps)                   no trunk   5.3 / 2.1  1.2 / 0.5
Leaf-balance pads / gates upsized           303 / 64   128 / 103  158 / 18
Leaf nets outside 25 ps after the balance   115        125        19
Lockup latches                              276        241        45
Hold margin of the repair (ps)              15         15         8
Hold buffers after the stage's repair       4,449      2,496      654
Setup WNS after repair (ps)                 +5.2       +11.2      +10.1
=========================================== ========== ========== ==========

The release run R47 builds this recipe from an empty build folder.
