R16 Diagnosis of the R15 clock tree
===================================

This record diagnoses the clock tree of R15 (release 1.0). It is not a build.
Every figure comes from R15's final database, ``6_final.odb``, with its
``6_final.spef`` from the release run's build folder
(``/var/cache/qpd-release4/qpd``). Power is at TT, and its activity comes from
the ``workload`` and ``idle`` SAIF files. ``make power`` simulated those files
on R15's final netlist in the release run. They were copied to
``/var/cache/qpd-diag`` rather than simulated again, and they annotate all
297,044 pins. Insertion is at SS, with the same SPEF and propagated clocks.
The new ``scripts/clock_breakdown.tcl`` walks both trees from their ports and
puts each of the 3,173 clock cells into one part. It then prints the table,
in about four minutes on 4 threads::

    DB=/var/cache/qpd-release4/qpd/6_final.odb \
    SPEF=/var/cache/qpd-release4/qpd/6_final.spef \
    ACTIVITY="workload=/var/cache/qpd-diag/saif/workload.saif idle=/var/cache/qpd-diag/saif/idle.saif" \
    OUT=/var/cache/qpd-diag/clock_breakdown.rpt \
        openroad -no_init -no_splash -exit scripts/clock_breakdown.tcl

The script stops if an input is missing. It also stops if a clock cell, found
by master or by name, lands in no part. Given a missing SAIF, it ended with
``clock_breakdown: ERROR cannot read /var/cache/qpd-diag/saif/nothere.saif``
and exit status 1. Without ``SPEF`` it ended with ``clock_breakdown: ERROR
SPEF is not set``.

Cause
-----

The tree builder gives every gated net at least two buffer levels: a root
buffer (``clkbuf_0_*``) and the leaf buffers below it. All 514 nets that it
reports have a path depth of at least two, and 502 have exactly two. This
includes 198 nets of 16 sinks or fewer, each of which forms a single
cluster. The RTL puts most registers behind two gates in series, and
``flow/split_gates.tcl`` splits those gates into 490, of which 317 are
copies. A two-gate register therefore sits behind the trunk, then a unit gate
with two buffer levels, then a group gate with two more. The builder then
brings the gated and free branches to one latency with chains of BUFx12f
delay buffers: it added 313 on ``clk``, and the project's subtree balance
added 55 and removed 35. All 284 ungated ``clk`` registers hang off the port
behind the same 12 delay buffers in series, followed by a tree of their own.

The 333 delay buffers of ``clk`` make up 11% of its cells. They draw 2.63 mW
in the workload, or 2.66 mW with the 40 port-register pads. The chains above
the gates are never gated, so they draw their 1.19 mW in idle as well. That
is 59% of the ``clk`` tree's 2.00 mW in idle. The subtrees below the gates
draw 6.82 mW in the workload. Of that, 1.70 mW goes to the 497 root buffers
at the heads of the gated nets. Even the two-gate registers pass 83 ps of
delay chain on average. Subtracting each register's chain delay (arithmetic
only, not a rebuilt tree) leaves the two-gate registers between 277.8 and
413.6 ps (late) and the ungated ones between 149.9 and 215.8 ps. The chains
therefore pad the whole tree up to its deepest two-gate branches. They also
make up for the spread among those branches.

Breakdown by part
-----------------

Each figure below is for R15's final database. Power is in mW at TT: the
cells' internal, switching and leakage power under the SAIF activity.
``report_power`` counts a net's switching power (its wire and pin load) to
the cell that drives it. Each part therefore includes the nets it drives,
down to the register clock pins. The registers' own clock-pin power is not
included here. The ``clk`` port net has no driving cell, so no part counts it.
Insertion is the mean late ``clk`` arrival at SS over the 14,228 register
clock pins. A cell's delay, and the wire from its output to the next pin,
count to the cell's part.

A unit gate takes its clock from the ungated tree, and a group gate takes its
clock from below a unit gate. Part 1 is every buffer above the gates whose
subtree reaches a gate or a macro feed. That includes the trunk leaf buffers
that hang below the first delay chains. Part 6 is every buffer above the gates
whose subtree reaches only ungated registers. Part 2 is the ``delaybuf_*``
cells, plus the BUFx2 pads that ``flow/port_skew.tcl`` puts in front of early
port registers.

================================== ========================== ======== ======== ====== =========
Part                               Cells by master            Workload of it    Idle   Insertion
                                                              mW       nets mW  mW     ps
================================== ========================== ======== ======== ====== =========
0 port (modelled driver, wire)     none                       \-       \-       \-     46.9
1 trunk above the gates            BUFx8 22, BUFx12f 1        0.244    0.143    0.244  117.8
2a delay chains above the gates    BUFx12f 135                1.192    0.346    1.192  82.2
2b delay chains below unit gates   BUFx12f 198                1.434    0.334    0.002  14.5
2c port-register pads (portclk)    BUFx2 40                   0.031    0.006    0.000  0.1
3a unit gates                      ICGx1 80, ICGx5 1          0.177    0.106    0.036  33.3
3b unit-gate subtrees              BUFx12f 379, BUFx8 40      2.866    1.167    0.059  56.8
4a group gates                     ICGx1 394                  0.411    0.129    0.001  24.7
4b group-gate subtrees             BUFx12f 1,538, BUFx8 197   3.958    1.551    0.013  47.0
5 macro feeds                      BUFx4 7                    0.111    0.095    0.111  \-
6 ungated-register branches        BUFx8 31, BUFx12f 3        0.346    0.192    0.346  3.2
``clk`` tree                       3,066                      10.769   4.071    2.004  426.4
``cfg_clk`` tree                   107 (see below)            0.048    0.020    0.048  \-
Both trees                         3,173                      10.817   4.091    2.052
================================== ========================== ======== ======== ====== =========

The sum over both trees is exactly ``report_power``'s Clock row, 10.817 mW. ``make
power`` reports 10.757 mW for the clock tree. It uses ideal clocks, and it
leaves out the 40 ``portclk_*`` pads. The sign-off figure of 10.58 mW was not
reproduced here. In idle the clock draws 2.05 mW of the 2.68 mW of
standard-cell power (``make power``). The ``cfg_clk`` tree consists of a
trunk (BUFx8 4,
BUFx12f 3, 0.013 mW), a delay chain (BUFx12f 2, 0.004 mW), 15 gates (ICGx1,
0.001 mW), their subtrees (BUFx12f 67, 0.001 mW), and the branches of its 59
ungated registers (BUFx12f 12, BUFx8 4, 0.030 mW). Its 544 registers see 198.2
to 224.5 ps at SS (R15's ``make clock-tree`` report).

In the final database 12,249 ``clk`` registers sit behind two gates, 1,695
behind one and 284 behind none. On ``cfg_clk``, 485 sit behind one gate and
59 behind none. The table below gives the mean insertion spent in each part
for these groups of ``clk`` registers, in ps, late, at SS. The sign-off mean
of 393.6 ps is the point midway between the early and late arrival (the
sign-off's ``clock_arrival`` procedures). The script finds the same 393.6 ps,
which is 0.923 of the late mean. The last two rows take each register's
delay-chain share off its late arrival.

================================== ======= ======= ======= =======
Part (ps, late, at SS)             0 gates 1 gate  2 gates All
================================== ======= ======= ======= =======
0 port                             34.8    47.1    47.1    46.9
1 trunk                            0.0     117.9   120.6   117.8
2a to 2c delay chains, pads        226.7   173.6   83.1    96.8
3a and 3b unit gates, subtrees     0.0     89.9    92.2    90.1
4a and 4b group gates, subtrees    0.0     0.0     83.1    71.7
6 ungated branches                 161.7   0.0     0.0     3.2
Late arrival, mean                 423.3   428.6   426.2   426.4
Midway arrival, minimum            352.2   381.6   335.4   335.4
Midway arrival, mean               395.8   397.7   393.0   393.6
Midway arrival, maximum            414.1   416.4   420.4   420.4
Late, less parts 2a to 2c, min     149.9   226.7   277.8   149.9
Late, less parts 2a to 2c, max     215.8   292.6   413.6   413.6
================================== ======= ======= ======= =======

Insertion by stage
------------------

Each stage is the wire into it plus its own delay. Figures are late, at SS,
in ps, from R15's final database with its SPEF. Each register is the one
nearest the mean of its group.

============================================================ ===== =======
``u_shift_est.diff[41]``, two gates                          Stage Arrival
============================================================ ===== =======
port: the SDC's modelled BUFx2 driver and the port wire      47.1  47.1
trunk: ``clkbuf_0_clk`` BUFx12f, ``clkbuf_1_0_0_clk`` BUFx8  78.1  125.2
delay chain: ``delaybuf_297_clk``, ``delaybuf_balance_1``    48.5  173.8
trunk leaf: ``clkbuf_leaf_4_clk`` BUFx8                      33.3  207.1
unit gate ``u_shift_est.u_unit_gate.u_icg``                  42.5  249.6
unit-gate subtree: two BUFx12f                               49.6  299.2
delay chain: ``delaybuf_214_clk``                            28.6  327.8
group gate ``u_shift_est.u_diff_gate.u_icg``                 32.5  360.4
group-gate subtree: root and leaf BUFx12f                    58.4  418.8
leaf wire to the register                                    1.1   419.8
============================================================ ===== =======

============================================================ ===== =======
``u_row_store.est_row[9]``, ungated                          Stage Arrival
============================================================ ===== =======
port: modelled driver and port wire                          34.8  34.8
delay chain: 12 BUFx12f (``delaybuf_298_clk`` to ``_309``)   224.8 259.6
ungated branch: 2 BUFx12f, then 3 BUFx8 of 31 to 41 ps       161.7 421.3
leaf wire to the register                                    2.0   423.3
============================================================ ===== =======

The tool's log
--------------

From ``4_cts.log`` of R15, in the order it printed them::

    [WARNING CTS-0132] -balance_levels is obsolete.
    [INFO CTS-0011]  Clock net "clk" for macros has 81 sinks.
    [INFO CTS-0011]  Clock net "clk_regs" for registers has 284 sinks.
    [INFO CTS-0098] Clock net "u_shift_est.diff_clk_r6"
    [INFO CTS-0099]  Sinks 8
    [INFO CTS-0102]  Path depth 2 - 2
    [INFO CTS-0033] Balancing latency for clock clk
    [INFO CTS-0036]  inserted 313 delay buffers
    [INFO CTS-0037] Total number of delay buffers: 315
    cts: balance moved 101 subtrees, added 55 delay buffers, removed 35, clk register mean 471.6 ps

The tool ignores the ``-balance_levels`` option that ``flow/cts.tcl`` passes.
On ``clk`` it builds one tree for the 81 unit-gate clock pins, which it calls
macro sinks, and a separate tree for the 284 ungated registers. It then
balances the latencies of all the gated and free trees with delay buffers. Of
its 514 reports of path depth, 502 read ``2 - 2`` and none is below 2. The
last line is the project's own balance step (``flow/tree_balance.tcl``), at
placement estimates. The options that the tool lists for this are
``-delay_buffer_derate`` and ``-no_insertion_delay``. This diagnosis did not try
them.

Where the targets must come from
--------------------------------

- **Clock-tree power of at most 8.5 mW in the workload:** 2.1 to 2.3 mW below
  R15. The trunk, the gates, the macro feeds and the ungated branches draw
  1.29 mW together, so cutting them cannot reach this. The saving must come
  from the delay chains (parts 2, 2.66 mW) and the gate subtrees (parts 3b
  and 4b, 6.82 mW). In the subtrees, the 497 root buffers at the heads of
  the gated nets draw 1.70 mW.
- **Idle standard-cell power of at most 2.2 mW:** 0.48 mW below R15's 2.68 mW.
  The clock draws 2.05 mW of it. The only always-running part of that size is
  part 2a, the delay chains above the gates, at 1.19 mW. The ungated branches
  (0.35 mW) and the trunk (0.24 mW) are each smaller than the 0.48 mW
  needed. Together they would have to go almost entirely.
- **Mean insertion of at most 330 ps at SS,** 64 ps below 393.6 ps midway,
  which is about 69 ps late. The delay chains account for 97 ps of the late
  mean, but they only pad up to the deepest branches. So the cut must come
  from the chains together with the depth of the two-gate branches. That
  depth is the port (47 ps), the trunk (118 ps) and each gate level (a gate
  and two buffer levels, 83 to 92 ps). The latest two-gate branch reaches
  413.6 ps late without its chain.
- **Spread of register arrivals of at most 70 ps.** The spread is 85.0 ps
  midway over the registers (91.8 ps late). With the macros it runs from
  318.5 to 456.4 ps late.
  Without the chains the two-gate branches would spread over 136 ps. The
  cut must therefore come from building the unit and group subtrees (parts 3
  and 4) and the trunk paths to equal depth, rather than padding them.
- **At most 3,000 hold buffers, at most 600 of them on scan inputs:** R15 has
  4,661, with 1,818 on scan inputs (R15's ``make clock-tree`` report). They
  follow from the spread, and from the depth of the clock paths below the
  shared trunk, where the SDC's 0.95 and 1.05 derates apply. That points to
  parts 2, 3 and 4. The hold buffers were not measured by part here.
