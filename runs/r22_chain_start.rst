R22 Second release 1.1 candidate: chains started on cfg_clk flops, run stopped in the ECO stage
================================================================================================

``make signoff SIGNOFF_ARGS=--record`` in a clean clone of commit 1174399 with
an empty build folder, 8 threads, from 08:11. The commit changed only the
chain order on the tree: it walked the ``cfg_clk`` tree first, so that no
chain would end on a ``cfg_clk`` flop as in R21.

That moved the fault to the other end of the chains. Chains 2 and 3 began on
``cfg_clk`` flops behind ``scan_in``, which func mode times on ``clk``, and
the clock-tree stage reported it as the worst setup path::

    Startpoint: scan_in[2] (input port clocked by clk)
    Endpoint: u_cfg_sync.xfer_range[105]$_DFFE_PP_
                                 -66.1   slack (VIOLATED)

The path is the crossing that sign-off's ``crossings`` check fails on, as it
did at ``scan_out`` in R21. Global routing gave -54.1 ps of setup on it and
+15.0 ps of hold. Detailed routing took 2,326 s and ended with no marker, and
the ECO stage began at +30.1 ps of setup and +2.9 ps of hold on the extracted
wires. Its first pass routed 17 nets with no marker. Its deck-fault list
matched no wire of this layout, as expected (the stage warned and went on).

The run was stopped by hand at 09:32, in the ECO stage's first session, for
two reasons: its sign-off would fail ``crossings`` whatever the ECO did, and
that session had reached 44.9 GB of the machine's 48 GB while R23 was
building its clock tree beside it. Commit f24f88b starts and ends every chain
in the ``clk`` domain, with the ``cfg_clk`` flops in the middle and a lockup
latch at each change, as the chains of release 1.0 were. R23 builds it.

Nothing of this run was signed off, and no own check ran.
