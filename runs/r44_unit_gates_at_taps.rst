R44 Unit gates on the taps, stand-ins for the ungated side
==========================================================

R44 is R43's placement with a new clock-tree stage (main checkout, 8 threads).
Each tap drives only the unit gate copies of its quarter and one free-branch
buffer beside it. The ungated registers get leaf buffers like the gated ones,
and those leaf buffers and the ones on a unit gate's own net get a stand-in
buffer where a group gate would be, so that every register sees the same
levels. The tool builds the trees of the free branches, the unit gate copies
and ``cfg_clk``. Stand-ins and free branches were BUFx4. The run went on to
global route.

The clock-tree stage::

    cts: 27 unit gate copies at the taps, 72 copies merged away
    cts: 284 ungated registers behind 44 leaf buffers, 37 stand-in buffers for group gates
    cts: tree built, tap match 4.2 ps at SS, 2.2 ps at FF
    balance: 128 buffers added ahead of early leaf nets, 103 gates upsized above late ones
    cts: mean clock arrival 359.4 ps at 14232 clk registers at SS
    cts: before repair hold WNS -43.7 ps, TNS -705.5 ps at ff
    cts: setup WNS 11.2 ps, TNS 0.0 ps at ss
    cts: hold WNS 14.8 ps, TNS 0.0 ps at ff

Global route (``flow/route.tcl`` on R44's tree, hold margin 15 ps)::

    Total          4509122        839870           18.63%             0 /  0 /  0
    route: global route setup WNS 0.4 ps, TNS 0.0 ps at ss
    route: global route hold WNS 15.0 ps, TNS 0.0 ps at ff

The trunk nets' global-route guides lie on M6 and M7 apart from the pin stacks
(``clktrunk_root_net`` 25 um on M6 and 81 um on M7, ``clktrunk_hub_net`` 116
um on M6).

======================================= ========== ========== ==========
Clock-tree stage                        R42        R43        R44
======================================= ========== ========== ==========
Mean ``clk`` arrival at SS (ps)         392.4      431.3      361.8
Flop arrivals at SS (ps)                           255.5 to   335.7 to
                                                   508.6      425.7
Tap match at SS / FF (ps)               no trunk   1.3 / 0.7  5.3 / 2.1
Leaf-balance pads                       303        1,064      128
Lockup latches                          276        376        241
Hold buffers after the stage's repair   4,449                 2,496
Hold buffers at macro inputs                                  27
Hold buffers on scan inputs                                   769
Setup WNS before repair (ps)            -9.4                  -64.7
Setup WNS after repair (ps)             +5.2                  +11.2
Global-route setup / hold (ps)          +10.7 /               +0.4 /
                                        +15.0                 +15.0
======================================= ========== ========== ==========

The clock-tree report on the stage's database (placement estimates) gives 90.0
ps of flop spread at SS and 49.3 ps at FF, and macro leads of 75.2 to 134.3 ps.
Three faults remained:

- The legalizer placed the unit gate copies and free branches up to 50 um
  from their taps, because the corridor was full around them. Two taps then
  drove 76.7 ps of slew into far gate clock pins, and the stage's slew
  mending tried to split a trunk tap (ODB-0359 on the fixed cell). The trunk
  cells now keep their size and site, and R45 holds room beside each tap.
- A BUFx4 stand-in took 41 to 48 ps where the ICGs took 27 to 33 ps, so the
  free side arrived late: the worst setup path before repair ran from a free
  branch at 352.6 ps to a grouped flop at 288 ps. R45 uses BUFx6f.
- A line-buffer gate copy at the end of its feed's wire saw 96.6 ps of slew
  at SS. R45 drives every feed's load through a BUFx12f.
