R17 One gate level with the tool's own tree
===========================================

``make cts`` on the RTL with one gate level (commit f34a311), 8 threads, with
the clock-tree stage of release 1.0 otherwise unchanged. The run asked how
much of the insertion and the delay chains of R16 the RTL change removes on
its own.

Synthesis gave 79,584 cells (79,357 in R15) and 169 gates, since the
splitter, the estimator and the confidence unit lost their unit gates. Every
gated register now sits behind exactly one gate: 14,425 registers behind one,
343 behind none. The floorplan reported 56.1% of the core. Placement split
the gates into 309 copies over the tiles, 478 gate instances in all.

The tool still built two buffer levels below every gate copy and balanced
the ungated registers and the gated ones with 130 delay buffers::

    [INFO CTS-0036]  inserted 128 delay buffers
    [INFO CTS-0037] Total number of delay buffers: 130

================================== ========================== ==========================
Figure at SS (flow estimate)       R15 (two gate levels)      R17 (one gate level)
================================== ========================== ==========================
Register arrival, min / mean / max 370.6 / 472.7 / 498.3 ps   347.3 / 459.8 / 483.6 ps
Setup before repair, WNS / TNS     -22.1 / -427 ps            -34.2 / -43.9 ps
Hold before repair, WNS / TNS      -43.4 / -4,427 ps          -31.9 / -2,509 ps
Hold buffers, clock-tree stage     4,446                      3,872
Setup / hold after repair          +11.0 / +14.6 ps           -5.3 / +14.9 ps
================================== ========================== ==========================

The arrivals include the macros' clock pins. The mean fell by 13 ps only, so
the RTL change alone does not reach the 330 ps target: the tool gives every
gated net its own two-level subtree and pads the rest to match, whichever
gate level it hangs on. The next run builds the level below the gates in the
flow and lets the tool build the trunk alone (R18). The balance of release
1.0 (``flow/tree_balance.tcl``) ran here unchanged for the last time.

No power was measured on this tree, and it was not routed.
