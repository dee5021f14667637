R11 Clean rebuild through detailed routing
==========================================

``make signoff`` from a clean clone of commit 8dbf788 (the split gates, port
buffers and slew mending, with the pass gate RTL of 1524ad1), 8 threads, in a
build folder that started empty. It rebuilt every stage, so its placement
stands on the constraints of that commit (C-1). This run carried no ECO stage
and went from detailed routing straight to fill.

=============================== ============== ==================================
Stage                           Figure         Source line
=============================== ============== ==================================
Synthesis                       79,367 cells   ``synth: LANES=2, 79367 cells``
Floorplan                       56.0%          ``floorplan: utilization 56.0% of the core``
Placement, setup at SS          +44.1 ps       ``place: setup WNS 44.1 ps``
Gate split                      172 gates,     ``split: 172 clock gates, 317 copies``
                                317 copies
Clock tree, worst sink slew     68.0 ps at SS  ``cts: round 4, worst clock-pin slew 68.0 ps``
Clock arrival at SS             385, 489, 577  ``cts: clk arrival at 14238 register pins``
Delay buffers of the tree       315            ``CTS-0036 inserted 313 delay buffers`` (+2)
Hold buffers, tree and route    8,348 + 376    ``RSZ-0032``
Clock tree, setup after repair  -30.9 ps       ``cts: setup WNS -30.9 ps``
Global route overflow           0              ``Total ... 0 / 0 / 0``
Global route, setup and hold    -31.5, +13.5   ``route: global route setup WNS -31.5 ps``
Detailed route, markers         22,995, 3,295, ``route: 0 routing markers after detailed route``
                                2,310, 87, 3,  in 8,272 s (2 h 18 min)
                                0
=============================== ============== ==================================

Setup misses at global route. Fifteen endpoints missed setup, all but two in
one register group, ``g_lane[1].u_lane.g_divide[10].g_axis[1].current[*]``,
launched from ``den_q[17]``. The launch clock passes five delay buffers that
the tool put ahead of one copy of the lane's unit gate (534 ps), and the
capture clock none (341 ps), so the path loses 193 ps to skew, which no
resizing wins back. Of the unit-gate copies, those with only gates below got
one to seven delay buffers and those with flops below too none to six: the
tool's balance treats each copy alone. The port registers of ``u_dep_out``
and ``u_pix_in`` landed 48 to 89 ps after the mean with estimated parasitics
(23 registers), against 0 in R09 run 3 on the frozen RTL.

Detailed routing was started with these misses, because the ECO stage (R10)
can mend skew-made setup misses on the routed database, and R12 runs it.
