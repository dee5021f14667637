R18 Leaf level below the gates, trunk by the tool
=================================================

The clock-tree stage of R17's placement (same database, commit f34a311 RTL),
run by hand with ``BUILD_DIR`` pointing at a scratch folder, 8 threads. The
stage now builds the level below the gates itself (``flow/leaf_level.tcl``):
every gate copy drives clusters of at most 16 registers within 30 um through
one BUFx4 each, and every gate copy becomes an ICGx3. The tool builds only
the nets of the two clock ports (``clock_tree_synthesis -clk_nets``) and
leaves the gated nets alone. The obsolete ``-balance_levels`` was dropped,
because the tool only warns that it is ignored.

The tool then treats the 463 gate clock pins as macro sinks and the 284
ungated registers as a tree of their own::

    [INFO CTS-0011]  Clock net "clk" for macros has 463 sinks.
    [INFO CTS-0011]  Clock net "clk_regs" for registers has 284 sinks.
    [INFO CTS-0029]  Macro  sinks will be clustered in groups of up to 4 and with maximum cluster diameter of 93.6 um.
    [INFO CTS-0013]     Maximum number of buffers in the clock path: 6.

So a gated register passes the port, six trunk cells (the root, four levels
of an H-tree and a cluster buffer), the gate and the leaf buffer: eight cells
against about thirteen in R15.

Three forms were run:

- B1: the macros' feed buffers stood beside their macros, as in release 1.0,
  and the lead step moved their taps up the tree. On this trunk each move
  hung a long wire on an upper trunk net and slowed everything below it: the
  registers' mean arrival rose from 386.6 ps before the step to 615.2 ps
  after it, and hold before repair reached -82.7 ps. The step was rewritten
  so that a feed buffer stands beside the trunk buffer that it taps and
  drives the long wire itself (B2).
- B2: feeds at their taps. Mean 386.6 ps before the macros were hung, and
  the register arrivals lay between 336 and 441 ps (macros apart). The
  ungated registers came out about 45 ps early, because the tool balances
  them to the gates' clock pins, and the leaf nets spread with their gates'
  loads. 5,188 hold buffers after repair.
- B3: B2 with ``-macro_clustering_size 16 -macro_clustering_max_diameter 30``
  for the gate pins. The tool stopped with an assertion in its sink
  clustering (``cts::SinkClustering::findBestMatching``, signal 6), so the
  option was left out.

================================== ========================== ==========================
Figure at SS (flow estimate)       R17                        R18 B2
================================== ========================== ==========================
Register mean before macros hung   about 457 ps               386.6 ps
Register arrival, min / max        347.3 / 483.6 ps (macros   336 / 441 ps (registers
                                   included)                  only)
Hold before repair, WNS / TNS      -31.9 / -2,509 ps          -182.8 / -7,148 ps
Hold buffers, clock-tree stage     3,872                      5,188
Setup / hold after repair          -5.3 / +14.9 ps            -6.1 / +13.4 ps
================================== ========================== ==========================

The leaf level took 73 ps off the mean. The spread and the hold buffers got
worse: the ungated registers were early, the leaf nets were not balanced, and
several macros still lagged the flops (the pair macro's read clock arrived at
476 ps). R19 balances the leaf nets, gives each line-buffer macro its own gate
copy and orders the scan chains on the built tree.

No power was measured on these trees, and they were not routed.
