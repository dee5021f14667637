R36 Revision 0x03 routed by the router on release 1.2
=====================================================

R36 makes revision 0x03 (Belinda-QPD interface, End of a stripe) on release
1.2's final products, taken from R31's build folder, which was built from an
empty folder at e5e813b. The mapping is R35's: 38 spares of clusters 06_04,
06_05, 07_04, 07_05 and 08_05 and ``spare_rev_1``, with ``busy_last`` on
``spare_06_04_SDFHx1_1`` and ``done`` on ``spare_06_05_SDFHx1_1``, both on
``clknet_3_2__leaf_cfg_clk_regs``. The change touches 56 nets, 37 of them new.
Every touched net is routed by ``detailed_route`` in the scratch session of
R34, with every other net held as special wiring. No wire coordinate is typed.

Route attempts
--------------

R34's method held a touched pin whose release pad reaches past its M1 to that
via alone. R36 touches the tie-low nets of five clusters, so the unused spares
on them are touched pins too, and the method failed on them. Each attempt
below is a change to ``flow/metal_eco_route.tcl``, run from the same edited
database on 8 threads:

======= ============================================ =================================================
Attempt Route session                                Result
======= ============================================ =================================================
1       pins with a release pad past the pin held to ``DRT-0087 No valid pattern for unique instance
        that via alone (R34's method, 9294542)       spare_06_04_ICGx3_1`` and ``spare_07_04_ICGx3_1``,
                                                     then DRT-0085. Their ENA and SE vias stand 54 nm
                                                     apart on one tie-low net, which the release's
                                                     router allowed and pin access does not
2       such pins may also take any point whose pad  routed clean (0 markers in 143 s), but six vias
        lies on the pin, and the release pad stays   stood between two listed points, 1 nm apart
        as an M1 patch of the pin's net (8dab2c1)
3       a via may stand off the points where its     one via, on ``u_cfg_sync.err_prev[0]/CLK``, stood
        whole pad lies on one M1 shape (a823a5e)     9 nm off its point at (111.789, 94.275) with its
                                                     pad past the pin
4       holes the size of the cut (32a0167)          ``DRT-0073 No access point`` for six flops' CLK
5       holes with half the cut spacing (6fbfbfe)    ``DRT-0073`` for five flops' CLK
6       holes with the full spacing, and a cut whose round 1 barred that via; round 2 routed clean
        pad lies past its pin barred by a V1         (0 markers, 151 s), but the XOR found two M1
        blockage in a next round (0a5d9c8)           differences (0.00031 um2 in 2 polygons)
7       a pin reached on its own M2 shape also keeps routed clean in round 2, and the XOR matched
        its release V1 pad as an M1 patch (6cf0a8c)  every base layer
======= ============================================ =================================================

The two M1 differences of attempt 6 lay inside ``spare_06_04_ICGx3_1`` and
``spare_07_04_ICGx3_1``, at the release's VIA12 of their tie-low nets on the
clock pin::

    M1 19/0: 0.00023 um2 at (143.640, 81.880; 143.658, 81.902)
    M1 19/0: 0.00007 um2 at (124.596, 82.960; 124.614, 82.964)

The ICGx3 clock pin has an M2 shape, so the route session reaches it on M2,
and the release's V1 pad, which reaches past the pin's M1, had gone.

The router's own lines in the final round::

    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 7.
    [INFO DRT-0199]   Number of violations = 0.
    metal_eco_route: routing took 151 s
    metal_eco_route: 0 routing markers
    metal_eco_route: 56 touched nets reach every pin
    metal_eco_route: every touched pin has its vias at its access points

Sessions
--------

All sessions ran on CPUs 0-7 with 8 threads. None ran beside another
detailed route.

========================= ========= ============
Session                   Time (s)  Peak memory
========================= ========= ============
Edit (reconnect and time) 213       3.6 GB
Route, round 1            217       7.0 GB
Route, round 2            220       7.0 GB
Write                     167       2.8 GB
Timing, func              106       2.3 GB
Timing, shift             108       2.3 GB
========================= ========= ============

Before routing, ``make metal-eco-time`` passed in both modes (R35's figures,
worst hold +7.8 ps at FF on the chain 4 join). After routing, the flow's own
timing of the whole change reads:

===== ====== ================ ===============
Mode  Corner Setup WNS (ps)   Hold WNS (ps)
===== ====== ================ ===============
func  SS     +13.3            +19.2
func  FF     +215.3           +8.6
shift SS     +443.9           +19.2
shift FF     +447.1           +8.6
===== ====== ================ ===============

TNS is 0 at every corner and mode. The release reads +13.4 ps setup at SS in
the same sessions.

Base layers
-----------

``make metal-eco-compare`` found every layer up to and including M1, and V7
to M9, equal to release 1.2's GDS (23 layers, 171 s). M1 holds 123 more shapes
than the release, the kept pads and the new pads that lie inside their pins,
with no change to the merged mask.

.. figure:: images/r36_change.png

   The change's area: used spares in red, the touched nets' wiring by layer
   (M2 blue, M3 green, M4 orange, M5 purple), ``make metal-eco-image``

Chain list
----------

``scripts/scan_chains.py`` first stopped on the change's netlist::

    scan_chains: ERROR chain 4: spare_07_04_AOI21x1_2 (AOI21x1_ASAP7_75t_L) pin Y is not a scan element or repeater

The hold lines of the two chain joins are built from NAND2, NOR2, XOR2 and
AOI21 spares with their other inputs tied. The tracer now takes such a gate as
a repeater, inverting or not by its function, and gives chains 4 and 5 each
one more flop (1,846), with 6 and 4 inverters and their outputs true.

First sign-off
--------------

``signoff run signoff/qpd_rev03.toml --record`` on that layout (CPUs 0-7)
ended SIGNOFF FAIL with 27 checks passed, among them frozen, equiv, rtl,
gatesim, bench, mutants, crossings, slack, clocks, grid and ir, and two
failed::

    FAIL  drc          3 of 5 items passed, 1668 s
            fail rule/M2.S.6: 1 of 'Min. corner-to-corner spacing between two M2 : 20nm' at (117.71, 89.43) in qpd_top; stock blocks have none
            fail rule/M3.S.6: 3 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (116.38, 92.24) in qpd_top, (128.91, 76.51) in qpd_top, (136.83, 104.14) in qpd_top; stock blocks have none
    FAIL  routing      5 of 7 items passed, 1699 s
            fail rules/Corner_Spacing/M2: 3 in .../routing/violations.txt: _021775_ and scan_hold_5_2 at 125.089 100.917 um, ...
            fail rules/Corner_Spacing/M3: 9 in .../routing/violations.txt: _004768_ and net3470 at 109.395 90.894 um, ...
    SIGNOFF FAIL qpd_rev03 (not signed off): 27 passed; failed: routing, drc

Each of the twelve corner-spacing faults lies between a touched net and a held
net, and the four deck faults lie at four of them. The router judges no
corner spacing against the held special wiring, as R34's throw-away change
had shown once. The run's figures: setup +6.8 ps at SS (release +6.9), hold
+8.6 ps at FF, clock skew 67.8 ps, port register 34.2 ps, clock slew 49.5 ps,
IR drop 2.16%, total power 82.98 mW, cells_added 1. Its ``--record`` rows were
not kept, because the run failed.

The own checks that ran on that layout before it was routed again passed:
four-state on the synthesized and final netlists (``ID`` 51504403 and
``STATUS`` 00000000 after reset, every bit known), SLVT 0.00%, gating 97.66%
with the two used spare flops counted as design flops, power 23.806 / 2.116 /
11.720 mW (idle 8.9%, autofocus 49.2%), and scan shift through all eight
chains of 1,845 and 1,846 flops. Scan timing, the clock-tree report and the
floorplan check were stopped when the layout was routed again.

The cells_added bound comes from the command's own netlist comparison. A
frozen run with ``netlist`` kept and every other changed cell excepted lists
one cell::

    fail netlist: 1 changes: spare_rev_1 (added)
    figures: cells_added=1 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=57

Keep-outs for the corner-spacing faults
---------------------------------------

The change now lists the twelve fault spots (``route_keepouts`` in
``eco/rev03.tcl``), and the route session blocks a square there on the
fault's layer for the touched nets. With squares of 80 nm on both layers the
router stalled on M2 line ends and was stopped in its 27th iteration::

    [INFO DRT-0199]   Number of violations = 6.
    Viol/Layer          M2
    EOL                  1
    Metal Spacing        1
    eolKeepOut           4

With 40 nm squares on M2 the first round routed clean (0 markers in 147 s),
barred the same off-point cut on ``u_cfg_sync.err_prev[0]/CLK`` as before, and
a second round followed.

Second sign-off
---------------

The second round's wiring matched release 1.2 again on all 23 base layers
(``make metal-eco-compare``, 307 s on one CPU), and the flow's timing read
the same as before the keep-outs (setup +13.3 ps at SS, hold +8.6 ps at FF,
shift setup +443.9 ps). ``signoff run signoff/qpd_rev03.toml --record`` on
CPUs 0-7 then ended::

    PASS  routing      6 of 6 items passed, 1486 s
    PASS  drc          3 of 3 items passed, 1828 s
    PASS  frozen       11 of 11 items passed, 465 s
    PASS  equiv        6 of 6 items passed, 1827 s
    SIGNOFF PASS qpd_rev03: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

========================================== ============== ==============
Figure (sign-off)                          R31 (1.2)      R36 (0x03)
========================================== ============== ==============
Setup at SS                                +6.9 ps        +6.8 ps
Hold at FF, TT, SS                         +8.6, +17.7,   +8.6, +17.7,
                                           +19.2 ps       +19.2 ps
Shift setup at SS                          +443.9 ps      +443.9 ps
Mean clk insertion at SS                   338.7 ps       338.7 ps
Clock skew, port register, clock slew      67.8, 34.2 ps, 67.8, 34.2 ps,
                                           49.5 ps        49.5 ps
Clock-tree power, total power              5.33, 82.98 mW 5.33, 82.98 mW
IR drop                                    2.16%          2.16%
Cells added, removed, resized, moved       none           1, 0, 0, 0
Nets rerouted                              none           57
Routing check, judged deck faults          0, 0           0, 0
Mutants, lines, branches                   100%, 100%     100%, 100%,
                                                          99.7%, 96.0%
========================================== ============== ==============

Its rows in ``runs/signoff.csv`` replace R32's. ``signoff run
signoff/qpd_rev03.toml --release`` on the same build folder then ended::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS qpd_rev03: 30 passed; not applicable: antenna, rebuilt, levels, faults

Not run or unchecked
--------------------

The keep-outs come from the first sign-off run of this change, so they fit
this wiring alone. ``make metal-eco-handoff ECO=rev03 RUN=R36`` wrote the
change's hand-off from the change's checkout (manifest ``qpd_top hand-off from
build/qpd_rev03, run R36, commit 98eb4c6`` and ``Metal-only change, revision
0x03, on release 1.2, commit e5e813b``), after its spare connection check was
mended to accept pin names with digits. Its ``make handoff-check`` was still
running when this record was written, and no ``make signoff`` of release 1.3
from an empty build folder was run. The unused spares were checked against the new list by the write
session (1,757 listed and checked).

Own checks of the final layout
------------------------------

``make metal-eco-checks ECO=rev03`` on CPUs 8-13, beside the sign-off run,
ended ``metal_eco: FAIL own checks of rev03``:

=========================== ====================================================================
Check                       Result
=========================== ====================================================================
four-state                  PASS on the synthesized and final netlists (``ID`` 51504403,
                            ``STATUS`` 00000000 after reset, every bit known)
SLVT share                  PASS, 0.00% of 87,529 cells
gating                      PASS, 97.66% of the design's flops, the two used spare flops among
                            them
power                       PASS, 23.806 / 2.116 / 11.720 mW (idle 8.9%, autofocus 49.2%)
scan shift                  PASS, 8 chains of 1,845 and 1,846 flops, outputs as the traced list
                            gives them
clock-tree report           ran without a failure
scan timing                 FAIL: ``chain from scan_in[4] does not continue uniquely after
                            spare_06_04_SDFHx1_1``
floorplan and scan check    FAIL: chain 4 ``fed by spare_07_04_AOI21x1_2 Y, not
                            spare_06_04_SDFHx1_1 QN``, and 4 clock-domain changes without a
                            lockup latch
=========================== ====================================================================

The two failures have one cause in the checks and one in the change. Scan
timing and the floorplan check trace a chain only through buffers,
inverters and lockup latches, so they stop at the hold lines of tied spare
gates that ``scripts/scan_chains.py`` now follows, and at a flop whose QN also
drives functional logic. The change joins two ``cfg_clk`` flops into ``clk``
chains without a lockup latch, because the clusters hold none. The
specification allows that for a metal-only change where the shift's hold is
timed (before routing +7.8 ps at FF on chain 4, +16.3 ps on chain 5, R35),
but the floorplan check holds every chain to the release's rule. Neither
check was changed in this run, and the steps' hold after routing is timed only
by sign-off's shift mode (+8.6 ps at FF for the whole design).
