R42 Release 1.4 from an empty build folder
==========================================

Release 1.4 is revision 0x04: ``STATUS.DONE`` in the RTL with the function
that revision 0x03 had in metal, and ``ID`` 0x51504404, built on all layers
with the flow of release 1.2. R42 is ``make signoff SIGNOFF_ARGS=--record``
in a clean clone of commit 53392e6 with an empty build folder (``build`` a
link to a new folder under ``/var/cache``), on CPUs 7 to 14 at the flow's
pinned 8 threads, from 18:43 to 21:15 (2 h 32 min). It built revision 0x04
alone, ran the command and every own check, and exited 0. ``--release`` and
the hand-off followed on the same build folder. The later commits change
records, documents and the metal-change start check only.

Up to global route R42 printed exactly the figures of R41, which had run
the same inputs in the main checkout (R41).

Sign-off
--------

::

    PASS  slack        42 of 42 items passed, 1084 s
    PASS  drc          3 of 3 items passed, 1950 s
    PASS  equiv        6 of 6 items passed, 1883 s
    PASS  rtl          7 of 7 items passed, 2169 s
    SIGNOFF PASS qpd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``signoff run signoff/qpd.toml --release`` on the same build folder
(``build/signoff/qpd_release``, 21:15 to 21:52 on CPUs 7 to 12, 6 jobs)
ended::

    PASS  mutants      2 of 2 items passed, 2152 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS qpd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

At the release the mutants count the design's own bench alone: 96.7% of all
(29 of 30) and 90.0% of the control mutants (18 of 20), with release 1.2's
three survivors (25, 98 and 110), each holding a clock gate's enable on.

``--record`` wrote the run's figures to the release clone's
``runs/signoff.csv``, which the ``record`` check of ``--release`` compared
with, and that file is committed. The drc check judges 82 of
the die's 408 windows in every run. Four ``--only drc`` runs on R42's GDS, one
with the default draw and three with ``--seed 2``, ``3`` and ``4``, each
judged 82 windows and passed (3 of 3 items, with 31,117 to 33,418 markers in
17 or 18 rules that stock blocks break too). How far the four draws overlap
was not determined, so the windows that no run judged are not counted.

Own checks
----------

Every own check of ``make signoff`` passed:

- four-state on the synthesized and the final netlist: ``reg_rdata
  51504404`` after the ``ID`` read and ``00000000`` after the ``STATUS``
  read, every bit known;
- SLVT 0.00% of 87,012 cells, and 97.66% of the flops behind clock gates;
- power at TT (``make power``): 23.652 mW in the workload, 2.163 mW idle
  (9.1%) and 11.757 mW in autofocus (49.7%);
- scan shift through all 8 chains (1,845 or 1,846 flops, 0 wrong, 0
  unknown);
- the floorplan and scan check, 0 failures, with 4 clock domain changes
  through 4 lockup latches and none at a used spare flop (Design review,
  F-1);
- scan timing, 15,050 chain steps, 0 unclocked and 0 untimed in shift mode,
  worst shift hold +11.9 ps at FF on a D pin and +13.1 ps on an SI pin;
- the clock-tree report and its picture.

The ``DONE`` registers ``u_reg_port.busy_last`` and ``u_reg_port.done`` are
ordinary scan flops on ``cfg_clk``. Sign-off lists ``busy_last`` as the
shift-mode port register furthest from the ``cfg_clk`` mean, 29.1 ps at SS
against a bound of 500 ps.

Against release 1.2
-------------------

Sign-off figures unless named. Release 1.2's are R31's, which R39 repeated.

========================================================= ================ ================
Figure                                                    R31 (1.2)        R42 (1.4)
========================================================= ================ ================
Setup at SS, func                                         +6.9 ps          +32.8 ps
Setup at TT and FF, func                                  not in record    +173.5, +237.5 ps
Hold at FF, TT, SS, func and shift                        +8.6, +17.7,     +11.9, +17.8,
                                                          +19.2 ps         +24.6 ps
Setup at SS, shift                                        +443.9 ps        +435.6 ps
Mean clk insertion at SS (``clock_latency``)              338.7 ps         326.4 ps
Worst port register from the mean, func, SS               34.2 ps          29.2 ps
Clock skew, clock-pin slew                                67.8, 49.5 ps    **76.1**, 42.3 ps
Clock-tree power in the workload (``clock_power``)        5.33 mW          5.24 mW
Cell power, workload, idle, autofocus (``make power``)    23.80, 2.12,     23.65, 2.16,
                                                          11.72 mW         11.76 mW
Idle and autofocus ratios                                 8.9%, 49.2%      9.1%, **49.7%**
Gating                                                    97.68%           97.66%
Static IR drop                                            2.16%            2.17%
Total power (sign-off, macros estimated)                  82.98 mW         82.86 mW
Cells at synthesis, in the final netlist                  79,666, 87,529   79,381, 87,012
Cell area                                                 12,685 um²       12,646 um²
Spare cells                                               1,794            1,794
Register spread at SS, macros apart (clock-tree report)   72.9 ps          **80.4 ps**
Mean at the flops, macros apart (clock-tree report)       365.2 ps         352.2 ps
Hold buffers, on SI pins, at macro inputs                 5,021, 771, 661  4,684, 805, 403
Clock cells (clock-tree report)                           2,371            2,351
Chain steps, untimed in shift mode                        15,084, 0        15,050, 0
========================================================= ================ ================

Bold marks a figure that moved the wrong way. None crosses a limit of the
specification.

Every figure moves because the netlist is new. ABC mapped revision 0x04's
RTL to 275 fewer cells (R41), so placement, the tree and every repair start
from another layout, as any RTL change does on this flow. What the figures
show of each cause:

- The worst setup path at SS moved from ``dep_ready`` into
  ``u_dep_out.read_ptr[3]`` (+6.9 ps) to the enable of
  ``u_shift_est.u_vy_gate`` into ``u_shift_est.diff[268]`` (+32.8 ps). The
  placement started with more margin (+36.8 ps against +22.2 ps) and the
  ECO stage ended with +32.8 ps in the flow's own timing, which sign-off
  repeats to the tenth of a picosecond.
- The tree is 13 ps shorter on the mean at the flops and 12.3 ps shorter by
  sign-off's ``clock_latency``, which now meets the 330 ps aim of release
  1.1. The latest flop is within 1.6 ps of release 1.2's (403.0 against
  401.4 ps at SS), and the earliest came 5.9 ps earlier (322.6 against
  328.5 ps), so the spread and the skew grew at the early end while the
  mean fell. The tree recipe is release 1.2's, as this release keeps it, so
  the spread was recorded and not mended (Design review, F-3).
- Fewer hold buffers were needed (4,684 against 5,021), mostly at the macro
  inputs (403 against 661), so the workload's cell power fell by 0.15 mW.
  Idle and autofocus power rose by 0.04 mW each, so both ratios rose. The
  autofocus ratio keeps 0.3 points of margin to its 50% limit.

The tree
--------

The clock-tree picture of this release is ``runs/images/r42_clock_tree.png``,
and its figures above are the starting point of the next job (Design
review, F-3)::

    clock    corner registers  minimum     mean  maximum   spread
    clk      ss         14491    322.6    352.2    403.0     80.4
    tree buffers (clkbuf*)               101        19.42
    delay buffers (delaybuf*)              8         2.10
    leaf buffers (clkleaf*)             1302       133.57
    total                               2351       366.66
    register pins        14501        5     7.20       12

The clock-tree report of R42 beside R39's rebuild of release 1.2, whose
layout is R31's:

========================================= ============== ==============
Clock-tree report, clk at SS              R31 (1.2)      R42 (1.4)
========================================= ============== ==============
Mean, minimum and maximum at the flops    365.2, 328.5,  352.2, 322.6,
                                          401.4 ps       403.0 ps
Tree buffers, delay buffers               104, 9         101, 8
Split copies, macro feed buffers          14, 7          20, 7
Clock gates and their copies              172, 397       172, 398
Leaf buffers, leaf pads                   1,279, 368     1,302, 303
Port-register buffers                     19             40
Clock cells in all                        2,371          2,351
Levels to the register pins, mean and max 7.27, 13       7.20, 12
Hold buffers at macro inputs, SI, D pins  661, 771, 457  403, 805, 676
Other hold buffers                        3,132          2,800
Clock-tree power, workload (sign-off)     5.33 mW        5.24 mW
========================================= ============== ==============

The picture has the shape that the design review describes for release
1.2. Levels 0 to 2 run from the north pin to hubs in the upper centre, a hub
left of the centre drives long level 10 spokes into the south-west quarter,
and the first delay buffers stand just below the pin.

The macro feed of ``u_row_store.u_row1.u_macro`` settled 180.3 ps ahead of
the flops' mean at the tree stage, outside the 70 to 110 ps aim (R41). The
paths into that macro pass sign-off, and the tree recipe was not changed.

Hand-off and start check
------------------------

``make handoff RUN=R42`` and ``make handoff-check`` ran from a second clean
clone of 53392e6, whose ``git status`` was empty, on the same build folder
(21:15 to 21:49)::

    handoff: 63 hashes of committed files in the stamps synth.hash floorplan.hash pdn.hash scan.hash place.hash stitch.hash cts.hash grt.hash route.hash extract.hash eco.hash final.hash match the checkout
    handoff: 1794 spare cells in build/qpd/6_final_spares.csv
    qpd_top hand-off from build/qpd, run R42, commit 53392e6
    Revision 0x04, all layers
    handoff-check: 54 slacks are untimed with both sets of constraints
    handoff-check: PASS, every timed slack within 0.002 ps of the project's constraints (limit 0.5 ps)

The 54 untimed slacks fall in the three classes of R31 (unread, constant and
reset_hold). ``scripts/gds_xor.py --write-digest`` wrote the digest of all 41
layers of R42's GDS to ``runs/r42_gds_digest.txt`` (247 s). Two other digests
of the same file, written beside the sign-off, are equal to it. ``make
metal-eco-start BUILD=...`` on R42's build folder then passed::

    metal_eco: /var/cache/qpd-release20/qpd/6_final.v has the SHA-256 of release 1.4
    gds_xor: PASS 41 layers match (258 s)

On R39's build folder, release 1.2's netlist, it failed as it must::

    metal_eco: FAIL /var/cache/qpd-release19/qpd/6_final.v has SHA-256 b9c2c82a..., release 1.4 has 4c22db36...

Not run
-------

``make done-mutants`` is not part of ``make signoff``. It ran in R41 on the
same RTL and bench.
