R20 Leaf level below two gate levels
====================================

Clock-tree stage on release 1.0's own placement (the RTL of release 1.0, R15's
``3_2_stitch.odb``), run by hand with ``BUILD_DIR`` pointing at a scratch
folder, 8 threads. After R19 the RTL went back to two gate levels, and the
tree was built so that the second level costs one gate delay and nothing
more: each group gate copy hangs directly on its unit gate copy, every gate
copy drives its registers through one leaf BUFx4, and the tool builds only
the trunk to the 83 unit gates and gates on the root clock. With 83 gate
sinks in place of 463, the tool's trunk is three buffers deep instead of six::

    [INFO CTS-0011]  Clock net "clk" for macros has 83 sinks.
    [INFO CTS-0013]     Maximum number of buffers in the clock path: 3.

Two forms were run:

- B8: unit gate copies drove all their group gate copies, up to several
  dozen clock pins of 2.27 fF each. Slow pins began at 787 ps of slew and
  six rounds of mending left 156 ps. The run then stopped with a Tcl error
  (STA-0341), because ``flow/cts.tcl`` was edited in the checkout while the
  run was reading it. Later runs read from a clone of their own.
- B9: every gate copy that drives more than eight clock loads is copied
  again over clusters of at most eight within 30 um (65 copies), and every
  gate that drives gates is an ICGx5.

================================== ============== ============== ==============
Figure at SS (flow estimate)       R13 (rel. 1.0) R19 B7 (one    R20 B9 (two
                                                  level)         levels)
================================== ============== ============== ==============
Register mean before the balance   about 473 ps   391.6 ps       385.6 ps
Register mean after the balance    472.7 ps       390.9 ps       390.0 ps
Clock cells (tree, gates, leaves)  3,173 (R15)    not counted    2,293
Lockup latches (scan order)        4              57             77
Hold buffers, clock-tree stage     4,446          4,610          5,410
Setup / hold after repair          +11.0 / +14.6  not read       -1.3 / +14.7 ps
================================== ============== ============== ==============

The second gate level costs no insertion here, because the shallower trunk
gives back what the gate takes. Three faults remained:

- The port step at a 10 ps aim swung between early and late and left the
  worst port register 35.1 ps late after five rounds, since its pad moves a
  register by about 25 ps. The aim went back to 20 ps.
- The feed buffer of a root-clock macro stood at its tap and drove the macro's
  clock pin at the end of up to 80 um of wire: 164.5 ps of slew at SS at
  ``u_row_store.u_row3.u_macro/clk``. A BUFx12f now stands beside each such
  macro behind its feed.
- 880 hold buffers ended on scan inputs, with latches only above a 14.9 ps
  step. The lockup bound came down to 5 ps beyond the repair margin.

Hold buffers of B9 by the pins they end on (``scripts/clock_tree.tcl``): 811 at
macro inputs, 880 on scan inputs, 508 on functional D pins, 3,211 on other
inputs (1,775 of them at inverter inputs behind flop outputs). The macro
leads ranged from 19.6 to 154.8 ps, and the macros that lead by less than
50 ps take hold buffers on every input. These trees were not routed.

B10 ran the clock-tree stage of commit a96466c, the release commit, on the
same placement, beside the release run R21, to judge the fixes before
routing. It also moves a driver with one far sink beside that sink, since B9
left a unit gate copy, already the largest ICG, with 131.9 ps of slew at the
clock pin of its one group gate. The project's clock-tree report on B10's
clock-tree database (placement estimates)::

    Insertion delay at the flop and latch clock pins, macros apart (ps)
    clock    corner registers  minimum     mean  maximum   spread
    clk      ss         14483    359.5    392.0    445.0     85.5
    clk      ff         14483    201.8    220.3    251.5     49.7

    Worst clock-pin slew at SS 65.3 ps at scan_lockup_2_28/CLK

    Hold buffers (hold*) by the pins at the end of their chains
    macro input pins            560       560        40.82
    scan-in (SI) pins           725       826        52.85
    functional D pins           433       539        31.57
    other                      2571      1979       187.43

================================== ============== ============== ==============
Figure (flow estimate)             R13 (rel. 1.0) R20 B9         R20 B10
================================== ============== ============== ==============
Register mean at SS                472.7 ps       391.0 ps       392.0 ps
Register spread at SS, macros      127.7 ps       91.6 ps        85.5 ps
apart
Clock cells                        3,173 (R15)    2,293          2,235
Gate instances (gates and copies)  489 (R15)      557            557
Lockup latches                     4              77             266
Port registers, worst after step   19.4 ps        35.1 ps        19.5 ps
Hold buffers, clock-tree stage     4,446          5,410          4,289
of them on scan inputs             1,818 (R15)    880            725
Setup / hold after repair          +11.0 / +14.6  -1.3 / +14.7   +8.0 / +14.3
================================== ============== ============== ==============

B10 meets the insertion aim on the estimates (R15's ratio of 0.833 from the
estimates to the sign-off measure gives about 327 ps). It misses the 70 ps
spread, the 3,000 hold buffers and the 600 on scan inputs at this stage.
The spread comes from leaf nets that stay late after the balance, since a
larger gate does not speed a lightly loaded one. Six of the eleven macro
clock pins lead by 18 to 53 ps, as no tap within 80 um of them is earlier, and
their inputs take 560 hold buffers. The release run went ahead with this
tree, because each remaining miss is an aim of this release and not a limit
of the specification, and the next fixes (longer feeds now that a BUFx12f
sits at each macro, a finer balance step) need another clock-tree run.

Trial power of B10
------------------

``scripts/power.py`` on B10's clock-tree database (placement estimates, TT,
the bench's activity, every pin annotated) gave, in mW of standard cells:

=============================== ========== ========== ==========
Standard cells, mW at TT        Workload   Idle       Autofocus
=============================== ========== ========== ==========
R15 (final, SPEF)               29.10      2.68       13.92
R19 B5, one gate level (trial)  23.83      3.32       12.58
R20 B10, two levels (trial)     23.66      2.24       11.85
Ratio to the workload, B10      \-         9.5%       50.1%
=============================== ========== ========== ==========

The trial ends ``TRIAL FAIL``: the autofocus ratio is 50.1%, over the
specification's 50%. The clock cells of B10, by name, from the same run:

=================================== ====== ======== ====== =========
Cells (mW at TT)                    Count  Workload Idle   Autofocus
=================================== ====== ======== ====== =========
Leaf buffers (clkleaf)              1,290  2.036    0.013  0.933
Gates and gate copies (ICG)         557    1.307    0.071  0.513
Tool's leaf level of the trunk      64     0.702    0.702  0.702
Leaf pads (clkpad)                  219    0.533    0.094  0.371
Trunk and macro feeds (clkbuf)      37     0.389    0.389  0.389
BUFx12f beside the macros           7      0.143    0.143  0.143
Splits, delay buffers, port buffers 57     0.225    0.154  0.195
Lockup latches                      266    0.100    0.013  0.053
Clock cells in all                  2,497  5.455    1.579  3.299
=================================== ====== ======== ====== =========

The clock cells draw 5.46 mW in the workload, about half of R15's 10.76 mW,
and 1.58 mW in idle against 2.04 mW. The workload fell by 5.4 mW and
autofocus by 2.1 mW, so the ratio rose from R15's 47.8%. Power that runs in
every workload counts against the autofocus ratio, and the largest part of it
is the tool's last trunk level: 64 buffers at 0.70 mW, which drive the gates'
clock pins in clusters of up to four over up to 94 um of wire. Taking about
0.5 mW of such power away would bring the ratio to 49%. B11 tried the tool's
clustering of the gate pins at 40 um in place of 94 um (its own choice).

