R26 Shift-mode timing of every scan flop, measured on release 1.1
=================================================================

The shift constraints of release 1.1 held ``scan_en`` at 1. With SE held at 1,
OpenSTA drops the rising CLK to GCLK arc of the kit's ICG cells, so every flop
behind a clock gate, and every lockup latch behind one, saw a clock that never
clocked it. The new shift constraints leave ``scan_en`` free with the scan
port budget (2.5 ns either way of the mean ``clk`` arrival) and hold only
``scan_mode`` at 1. Every gate then passes its clock, the SI and D paths of
every flop are timed, and ``scan_en`` is timed into every SE pin.

This run made no layout. ``scripts/scan_timing.tcl`` read R25's final database
and parasitics (release 1.1, build of commit 0d6cfd2) with one corner loaded
per session, once with the old shift constraints (commit df6323e) and once
with the new ones, and once with the functional constraints. It traces the
eight chains from ``scan_in`` through buffers, SI pins and lockup latches to
``scan_out`` and gives each chain step's hold and setup at its capture pin.

Registers and endpoints
-----------------------

====================================== ============ ============ ============
Item                                   Old shift    New shift    func
====================================== ============ ============ ============
Registers and latches without a clock  14,429       0            0
of 15,044
Unconstrained endpoints                31,018       141          141
Chain steps untimed (of 15,038)        14,677       0            4
====================================== ============ ============ ============

With the old constraints the unconstrained endpoints were 14,413 D pins,
14,426 SI pins, 406 gate enables, 251 lockup D pins, 1,497 macro pins and 25
ports. The 141 left with the new constraints are macro pins in every mode:
124 read-data outputs of ``u_row_store.u_row3.u_macro`` and 16 of
``u_phase_split.u_pair.u_macro`` (bits 63:48) that no logic reads, and the
pair macro's ``wclk``, whose only check in the macro's view is a minimum
period. The four untimed steps in func mode are the chain's crossings between
``clk`` and ``cfg_clk``, through lockup latches, whose hold the functional
constraints cut between the asynchronous clocks. Shift mode times them.

Worst slack by endpoint class, new shift constraints (ps):

=============== ============ ============ ============
Endpoint        Hold at FF   Hold at TT   Setup at FF
=============== ============ ============ ============
flop D          +11.2        +16.8        +7,344.4
flop SI         +12.4        +20.2        +4,806.2
flop SE         **-7.5**     **-10.0**    +6,299.4
gate enable     +45.2        +62.3        +9,643.4
gate SE         +86.3        +108.0       +6,278.4
lockup D        +15.9        +24.6        +4,901.8
macro pin       +11.6        +33.4        +9,706.1
port            +44.4        +59.8        +7,348.1
=============== ============ ============ ============

The SE pins fail hold. The flow had never timed ``scan_en``, because the
functional constraints hold it at 0. Its worst path runs from the port buffer
``input318`` straight to the SE pin of ``u_conf_unit.vertical_history[64]``,
whose clock arrives 33 ps after the mean::

    172.6 v scan_en (in)
    188.2 v input318/Y (BUFx8_ASAP7_75t_L)
    205.4 v u_conf_unit.vertical_history[64]$_DFFE_PP_/SE (SDFHx1_ASAP7_75t_L)
    203.1 ^ u_conf_unit.vertical_history[64]$_DFFE_PP_/CLK, 214.9 required
     -9.4   slack (VIOLATED)   (flow parasitics at FF, both corners loaded)

Chain steps
-----------

Worst SI hold and setup of each class of chain step, new shift constraints
(ps). A step is gated when either end's clock passes an ICG:

====================================== ====== ========== ========== ==========
Step class                             Steps  Hold FF    Hold TT    Setup FF
====================================== ====== ========== ========== ==========
clk to clk, ungated                    266    +13.2      +23.0      +9,869.5
clk to clk, gated                      13,695 +12.4      +20.2      +9,844.8
clk to clk, via lockup                 508    +15.9      +24.6      +4,850.2
cfg_clk to cfg_clk, ungated            50     +14.4      +23.5      +9,871.0
cfg_clk to cfg_clk, gated              479    +14.5      +23.8      +9,870.8
cfg_clk to cfg_clk, via lockup         20     +16.7      +25.6      +4,883.3
clk to cfg_clk, via lockup             2      +5,081.4   +5,108.9   +4,806.2
cfg_clk to clk, via lockup             2      +4,926.3   +4,915.4   +4,939.9
scan_in to first flop                  8      +21.1      +31.0      +7,349.1
last flop to scan_out                  8      +64.8      +86.1      +7,348.1
====================================== ====== ========== ========== ==========

Every step passes. The steps within one clock read the same hold as in func
mode, since the clocks, their trees and the hold uncertainty are the same.
With the old constraints 14,677 steps were untimed, the gated ones and the
scan inputs among them. The four steps between the clocks pass through a
lockup latch, which launches on the falling edge, so their hold has about
half the 10 ns shift period to spare.

Fix
---

No chain step fails, so nothing is mended for the steps. The SE misses are
mended in the ECO stage, not by a constraint: the sessions that repair hold
(clock tree, global route and ECO) now lift the case analysis on ``scan_en``,
give it the shift mode's input delays and cut its setup checks, so that hold
repair sees the same SE paths that sign-off's shift mode times. Release 1.2
(R28) is the first layout built so. ``make scan-timing`` runs this script on
the final layout and fails where shift mode leaves a register unclocked or a
chain step untimed. It failed on R25 with the old constraints::

    scan_timing: FAIL shift at ff, 14429 registers unclocked, 14677 chain steps untimed
    scan_timing: FAIL shift at tt, 14429 registers unclocked, 14677 chain steps untimed
    scan_timing: shift at ff, 0 unclocked, 141 unconstrained, 15038 steps, 0 untimed steps

The sign-off command itself did not leave the gated flops unclocked with the
old constraints. R25's sign-off report of shift-mode hold at FF lists paths
into gated flops, the worst into ``g_lane[0].u_lane.carry[58]`` (+11.2 ps),
which sits behind the lane's gates; the command's timing notes say that it
times the registers behind an ICG whose SE is held at 1. The registers were
unclocked in OpenROAD and OpenSTA sessions that read the project's shift
constraints with the kit's Liberty: the flow's own reports, the hand-off's
shift files and an integrator's timing. What sign-off could not see with the
old constraints was the ``scan_en`` paths, held constant there, whose SE hold
misses above came to light only with ``scan_en`` free.

Not run: sign-off's own timing of the new shift constraints on R25 (its
figures come with R28), and the SS corner of this script.
