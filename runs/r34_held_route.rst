R34 Metal-only changes routed with every other net held
=======================================================

R32 drew the wiring of revision 0x03 from coordinates typed into its moves
file, because ``detailed_route`` on the release database routes every net
again in its first pass and was killed at 16.7 GB. R34 routes a change with
the router instead. The change flow now runs in three sessions: the edit
session reconnects and times as before and writes the edited database with
the touched nets' wires destroyed, a scratch session read from that DEF holds
every other net as special wiring and routes the touched nets alone, and the
write session splices the routed wiring back with odb and writes the
products. Each mode is then timed at SS and FF in a session of its own. Every
run used CPUs 0 to 7 and 8 threads, on a build folder that holds a copy of
R31's final products (release 1.2, e5e813b). The attempts below ran on
commits 0075b91 to daf784b and working copies between them, and the final
runs of both changes on 5bdc1a1. Commit c6f2021 after them changes only a
comment and drops an unused list.

Revision 0x03
-------------

``make metal-eco ECO=rev03`` on commit 5bdc1a1 held 87,338 nets as 1,605,199
special shapes and routed the one touched net clean::

    metal_eco: u_reg_port.u_rev_tie_1/L held on net u_reg_port.u_rev_tie_1_L_held with 1 vias of the release: {117261 92691 VIA12}
    metal_eco_route: 87338 nets held as 1605199 special shapes in 54 s
    metal_eco_route: spare_rev_1/H reached for the first time, at one of {117477 92655} {117477 92691} {117477 92727} {117477 92763} {117477 92799}
    metal_eco_route: _109603_/B2, release pad past the pin, reached at the release's via 117225 92529
    [INFO DRT-0164] Number of unique instances = 252.
    [INFO DRT-0195] Start 0th optimization iteration.
    [INFO DRT-0199]   Number of violations = 0.
    metal_eco_route: routing took 29 s
    metal_eco_route: 0 routing markers
    metal_eco_route: every touched pin has its vias at its access points

The router took the H pin of ``spare_rev_1`` at (117.477, 92.655) um and
kept the release's via on ``_109603_/B2``, whose pad reaches past that pin.
The freed tie keeps its via on a net that the flow found and built itself,
where R32 had named the pin and drawn the via by hand. The XOR of the GDS
matched on all 23 base layers, with one M1 shape more than the release (the
new pad, inside the H pin)::

    gds_xor: M1              19/0   shapes   1994950   1994951  xor 0.00000 um2 in 0 polygons, 0 texts  same  15.8 s
    gds_xor: PASS 23 layers match (209 s)

Access points and the M1 mask
-----------------------------

The kit's VIA12 has an M1 pad of 18 x 22 nm, and M1 is 18 nm wide, so a pad
reaches past its pin wherever the cut sits on one of a pin's 18 nm tall bars
(2 nm above and below), within 11 nm of the end of an upright strip, or off a
strip's centre. A scratch count on every fifth net of R31's DEF found 23,473
of 50,882 pads past their pin (46%, against 118,270 of 256,361 counted on
R30's GDS): 17,453 on a bar, 5,194 off a strip's centre and 826 at a strip's
end.

Left free, the router does not keep the release's access points. With only
the first-time pins restricted (a copy of the route script in the build
folder), the test change below routed clean, but 31 of
the 53 vias on the touched nets' cell pins stood elsewhere than in the
release, on pins that kept their net (the ``clkleaf_573_net`` sinks, the
tie-low inputs) as well as on pins that changed net::

    free: moved spare_06_05_NAND2x1_2/A release 124875 100629 now {124875 100521}
    free: moved clkleaf_573/Y release 118341 99819 now {118161 99855}
    free: 22 same, 31 moved

Four ways of holding the router to chosen points were tried:

1. One point for a pin reached for the first time (revision 0x03, the H pin
   at (117.477, 92.727) um, on a pin cut down to the pad). The router kept an
   M2 short to a held wire until it was stopped in its 23rd iteration::

       [INFO DRT-0199]   Number of violations = 1.
       Viol/Layer          M2
       Short                1

2. Every point where the whole pad lies on a new pin, each a pad-sized pin
   shape. Revision 0x03 routed clean in 25 s. On the test change the
   cluster's clock gate, whose ``ENA`` and ``SE`` each had the release's
   point alone, got no access pattern, first with its ``CLK`` cut to pads and
   then with ``CLK`` reached on its M2 shape::

       [WARNING DRT-0087] No valid pattern for unique instance spare_06_05_ICGx3_1, master is ICGx3_ASAP7_75t_L_eco21.
       [ERROR DRT-0085] Valid access pattern combination not found for
       spare_06_05_ICGx3_1

3. The cell's own shapes kept, with a V1 blockage over each touched pin and
   a hole at each access point, as large as the cut and its spacing. The
   same DRT-0085 followed while each pin with a release via kept that point
   alone.

4. As 3, but a pin whose release pad lies inside the pin may also take any
   point where the whole pad lies on the pin, and only a pin whose release
   pad reaches past keeps that point alone. The test change then routed
   clean (below), and so did revision 0x03.

Method 4 stands. A master made in odb for the copies crashed ``swapMaster``
(``Signal 11`` in ``sta::dbStaCbk::inDbInstSwapMasterBefore``), so the
copies are written as a LEF in the change's build folder and read in the
scratch session. Pins with an M2 shape of their own (the flop's ``D``,
``SI``, ``SE`` and ``CLK``, the gate's ``CLK``) hold their V1 in the cell,
and the release reaches them with a VIA23 on M2, so they are reached on M2
alone.

A throw-away change
-------------------

A change kept in the build folder and not committed moved six inputs of
cluster ``spare_06_05`` off its tie-low net: ``A`` and ``B`` of
``spare_06_05_NAND2x1_1`` onto ``_005289_`` and ``_005225_`` (the ``QN`` of
``u_reg_port.range_table[71]`` and ``[5]``), ``A`` of the second NAND2x1 onto
the first one's output, ``B`` onto ``_005226_``, ``D`` of
``spare_06_05_SDFHx1_1`` onto the second NAND2x1's output and its ``CLK``
onto the ``cfg_clk`` leaf ``clkleaf_573_net``. Both NAND2x1 outputs were
connected for the first time. ``make metal-eco ECO=try1
ECO_EDITS=build/try/try1.tcl`` on commit 5bdc1a1 touched seven nets::

    metal_eco: wires of 7 nets destroyed: _005225_ _005226_ _005289_ clkleaf_573_net eco_try_nand_1 eco_try_nand_2 spare_06_05_low
    metal_eco_route: 87333 nets held as 1604973 special shapes in 53 s
    [INFO GRT-0019] Found 0 clock nets.
    [INFO GRT-0014] Routed nets: 7
    [INFO DRT-0195] Start 0th optimization iteration.
    [INFO DRT-0199]   Number of violations = 2.
    Viol/Layer          M2     M3
    Short                1      1
    [INFO DRT-0195] Start 1st optimization iteration.
    [INFO DRT-0199]   Number of violations = 0.
    metal_eco_route: routing took 64 s
    metal_eco_route: 0 routing markers
    metal_eco_route: every touched pin has its vias at its access points

Of the 62 touched cell pins, 27 kept their release via alone because its pad
reaches past the pin, 26 had a release pad inside the pin, 7 were reached on
M2 and the two NAND2x1 outputs were reached for the first time. The timing
sessions and the XOR::

    metal_eco_timing: func mode at ss, setup WNS 13.3 ps TNS 0.0 ps, hold WNS 19.2 ps TNS 0.0 ps
    metal_eco_timing: func mode at ff, setup WNS 215.4 ps TNS 0.0 ps, hold WNS 8.6 ps TNS 0.0 ps
    metal_eco_timing: shift mode at ss, setup WNS 443.9 ps TNS 0.0 ps, hold WNS 19.2 ps TNS 0.0 ps
    metal_eco_timing: shift mode at ff, setup WNS 447.1 ps TNS 0.0 ps, hold WNS 8.6 ps TNS 0.0 ps
    gds_xor: M1              19/0   shapes   1994950   1994952  xor 0.00000 um2 in 0 polygons, 0 texts  same  14.4 s
    gds_xor: PASS 23 layers match (185 s)

Results
-------

The release column is the same timing sessions run on R31's database and
parasitics. Setup and hold are the flow's own (OpenSTA, 5% OCV), not
sign-off's.

====================================== ============= ================= ============== =================
Figure                                 Release (R31) R32 (0x03, drawn) R34 (0x03)     R34 (test change)
====================================== ============= ================= ============== =================
Nets routed by the router                            none (2 drawn)    1              7
Freed pins held                                      1, by hand        1, by the flow none
Detailed route time, markers                         killed at 16.7 GB 29 s, 0        64 s, 0
Setup WNS at SS, ``func``              +13.4 ps      +13.4 ps          +13.4 ps       +13.3 ps
Setup WNS at SS, ``shift``             +443.9 ps     not timed         +443.9 ps      +443.9 ps
Hold WNS at FF, ``func`` and ``shift`` +8.6 ps       +8.6 ps (func)    +8.6 ps        +8.6 ps
Hold WNS at SS, both modes             +19.2 ps      not timed         +19.2 ps       +19.2 ps
Setup WNS at FF, ``func``              +215.4 ps     not timed         +215.4 ps      +215.4 ps
Setup WNS at FF, ``shift``             +447.1 ps     not timed         +447.1 ps      +447.1 ps
TNS, setup and hold, every corner      0             not printed       0              0
M1 shapes in the GDS                   1,994,950     1,994,951         1,994,951      1,994,952
Base layers differing (XOR)                          none of 23        none of 23     none of 23
====================================== ============= ================= ============== =================

Peak memory and time of each session (``/usr/bin/time``):

=============================== ============= =============
Session                         0x03          Test change
=============================== ============= =============
Edit (``metal_eco.tcl``)        158 s, 3.5 GB 157 s, 3.5 GB
Route (``metal_eco_route.tcl``) 96 s, 4.3 GB  131 s, 4.8 GB
Write (``metal_eco_write.tcl``) 195 s, 2.8 GB 175 s, 2.8 GB
Timing, ``func``                126 s, 2.3 GB 95 s, 2.3 GB
Timing, ``shift``               124 s, 2.3 GB 108 s, 2.3 GB
=============================== ============= =============

Checks seen failing
-------------------

The write session's reach check stopped on the revision 0x03 wiring with its
last VIA12 removed::

    Error: metal_eco_write.tcl, 96 metal_eco_write: touched nets left open: {u_reg_port.revision\[1\] at spare_rev_1/H}

The route session's access check stopped on the test change when a copy of
the script widened every hole over the whole pin, which leaves the router
free::

    Error: route_open.tcl, 358 metal_eco_route: 19 touched pins miss their access point: {u_reg_port.range_table\[5\]$_SDFFE_PP1P_/QN (vias at {{120969 100125}})} ...

Both changes ran once more on commit fffb84a, whose route session also
stops on a touched net that misses a pin. Each wrote the same wiring file as
on 5bdc1a1, the test change's timing and XOR came out the same, and
revision 0x03's timing and XOR came out the same (23 layers matched in
175 s).

Sign-off's layout checks
------------------------

``signoff run signoff/qpd_rev03.toml --only routing,drc,frozen -j 3`` on
CPUs 0 to 7 judged revision 0x03 (29 min, 11.0 GB)::

    PASS  frozen       10 of 10 items passed, 228 s
    PASS  routing      6 of 6 items passed, 881 s
    PASS  drc          3 of 3 items passed, 1763 s
    SIGNOFF PARTIAL qpd_rev03 (not signed off): 3 passed; not run: ...

The test change ran ``routing`` and ``drc`` under a copy of that
configuration in the build folder, with its paths pointed at the change::

    FAIL  routing      5 of 6 items passed, 1206 s
            fail rules/Corner_Spacing/M3: 1 in .../routing/violations.txt: clkleaf_573_net and net2236 at 118.143 99.979 um
    PASS  drc          3 of 3 items passed, 1974 s

The deck check passed on both changes. The router closed the M3 stub above
the via on the ``CLK`` pin of ``u_reg_port.range_table[71]`` with a patch
(``RECT ( -9 14 9 34 )`` at (118.161, 99.945) um) whose top edge, at y =
99.979 um, is level with the bottom of the held VIA34 enclosure of
``net2236`` 18 nm to its left, against the 20 nm of M3's corner spacing
rule. The router in the scratch session reported no marker there, so it does
not seem to judge corner spacing against held special wiring. Routing again
with ``-clean_patches`` (a copy of the route script, 4 threads) gave the
same patch. The fault is open, and a change's routed wiring must pass sign-off's
``routing`` check before it is released.

Not done
--------

Neither change has a full sign-off run, and the deck ran on 82 of the die's
408 windows, as the command draws them, which need not hold the changed nets. The scratch session has no timing data, and the
global router found no clock net there, so the touched ``cfg_clk`` leaf was
routed on the signal layers (M2 to M7) and not on the flow's clock layers.
The release's own wiring of that leaf lies on M2 and M3. That the router
crashes on held wiring in a session read from the database was not tried.
The pad count is a scratch count, not a project script. The test change was
not simulated or checked for equivalence, and its flop keeps ``SE`` and
``SI`` on the tie-low net. The first XOR of
revision 0x03 (commit 0075b91) ran without CPU pinning, and
``metal-eco-compare`` has pinned it to the change's CPUs since.
