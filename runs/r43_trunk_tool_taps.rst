R43 Trunk with the tool's trees below the taps
==============================================

R43 is the first build of the designed ``clk`` trunk (Design review, G-1), in
the main checkout at 8 threads on the netlist of release 1.4 (79,391 cells).
The trunk stage placed the eight BUFx16f of the H-tree from the outline, and
the clock-tree stage moved every sink of the ``clk`` port's net to the tap of
its quarter. Unit gate copies were merged to one for each quarter and placed
beside the tap, but they hung on the tap's net together with the ungated
registers and the gates on the root clock, and the tool built one tree for
all of them (``clock_tree_synthesis -clk_nets`` on the four tap nets, the unit
gate copies' nets and ``cfg_clk``). The run stopped after the clock-tree
stage.

The trunk came out as designed::

    cts: tree built, trunk tap0  output at 162.3 ps at SS, 106.0 ps at FF, slew 15.2 ps at SS
    cts: tree built, trunk tap3  output at 162.1 ps at SS, 105.5 ps at FF, slew 16.5 ps at SS
    cts: tree built, tap match 1.3 ps at SS, 0.7 ps at FF

Below the taps it did not. The tool's tree on each tap net put the unit gate
copies three levels down, among the ungated registers, so a grouped register
saw the four trunk cells, three tree buffers, the unit gate, two or three more
tree buffers, the group gate and the leaf buffer::

    508.6 u_pass_sched.g_pass[2].u_pass.req_wdata[13]: clktrunk_root@35 > clktrunk_hub@92 >
          clktrunk_e@132 > clktrunk_tap3@164 > clkbuf_0_clktap_3@190 > clkbuf_1_1__f_clktap_3@223 >
          clkbuf_leaf_0_clktap_3@293 > u_pass_gate.u_icg_r5_s27@329 > ...@356 > ...@406 >
          u_odd_gate.u_icg_r1@455 > clkleaf_461@508

The ungated registers, two tree levels below the tap, arrived more than 150 ps
ahead of the grouped ones. The leaf balance padded 1,064 leaf nets and still
left 202 early and 300 late, and the chain order needed 376 lockup latches.

========================================= ========== ==========
Clock-tree stage, placement estimates     R42        R43
========================================= ========== ==========
Mean ``clk`` arrival at SS (ps)           392.4      431.3
Earliest and latest register (ps)         211.2 /    255.5 /
                                          431.2      508.6
Leaf-balance pads                         303        1,064
Lockup latches                            276        376
========================================= ========== ==========

Cause and fix: the tool balances each net it builds on its own and does not
know that a gate lies below some of its sinks. R44 hangs the unit gate copies
on the tap net itself and the rest of each quarter on a buffer beside the tap
that stands where a unit gate would.
