R35 STATUS.DONE mapped on release 1.2's spares, timed before routing
=====================================================================

Revision 0x03 now carries a functional change beside the ``ID[1]`` tie swap
of R32. ``STATUS[1]`` (``DONE``) is set by the fall of the synchronized
``BUSY`` and cleared by a write of 1, as the change's specification gives it.
The RTL patch (``eco/rev03_rtl.patch``) adds two registers to ``reg_port``,
``busy_last`` and ``done``, and the STATUS write decode. ``busy_last`` is a
register of its own because the synchronizer's first stage may feed only its
second stage. ``make metal-eco-sources`` applied both patches, and ``make
metal-eco-synth`` synthesized the patched RTL to 79,391 cells, with
``u_reg_port.busy_last$_SDFF_PP0_`` and ``u_reg_port.done$_SDFF_PP0_`` among
them.

Mapping
-------

The logic is taken from nets that release 1.2's netlist already has. STATUS
and ERROR differ only in ``reg_addr[2]``, and the STATUS read of ``BUSY``
(``_109625_``) already uses ``_048727_`` (``reg_addr[7:4] = 0010``) and
``net3474`` (``reg_addr[3:2] = 10``), so one NAND2 of the two gives the STATUS
decode. ``_049377_`` is the write take that feeds ``error_write``,
``_048745_`` the read take, ``net294`` the buffered ``reg_wdata[1]``,
``net3470`` the buffered ``cfg_rst`` and ``_002334_`` the ``QN`` of
``sts_busy``. The ``DONE`` term joins bit 1 of the read data after the
existing decode (``_016299_``), ahead of ``place1903``, which drives
``reg_rdata[1]``. Both flops keep the RTL value and give its inverse on
``QN``, as the synthesized flops do.

Both flops sit on ``clknet_3_2__leaf_cfg_clk_regs``, an ungated ``cfg_clk``
leaf driven by the BUFx12f ``clkbuf_3_2__f_cfg_clk_regs`` at (111.78, 94.50)
um. The ``CLK`` pins lie 27.2 um (06_04) and 20.3 um (06_05) from it in x plus
y. Every ungated ``cfg_clk`` leaf near the register port carries port
registers. This one carries the three ``ERROR`` flops, and ``done`` becomes a
fourth, while the nearest leaf without any (``clknet_3_0``) is driven 32 um
further west.

The flops join chains 4 and 5, the nearest of the four chains of 1,845
flops. Every ``cfg_clk`` flop lies in the strips of chains 2 and 3, which
have 1,846. In a scratch session on the release's parasitics, the flop of
06_04 joined straight to ``g_lane[0].u_lane.carry[96]`` of chain 4 missed hold
by 98.6 ps at FF and 171.7 ps at SS. Each step therefore runs through a line
of twelve spare cells. A copy of the moves file with a line of eight cells
(without the NOR2 and AOI21 pairs) left the chain 4 step at -13.2 ps at FF
and -4.9 ps at SS, and the Time step stopped on it::

    metal_eco: after reconnect, shift hold -13.2 ps at ff, g_lane[0].u_lane.point_s1[79]$_DFF_P_/SI: spare_06_04_SDFHx1_1/QN to g_lane[0].u_lane.point_s1[79]$_DFF_P_/SI
    Error: metal_eco.tcl, 532 metal_eco: 18 changed paths or checks fail before routing

The change uses 38 spares, of which 24 are the two hold lines:

======= =========== ================ ===================================================
Cluster Cell        Place (um)       Function
======= =========== ================ ===================================================
rev     spare_rev_1 117.342, 92.610  ID[1], tie-high (as in R32)
06_04   SDFHx1_1    127.008, 82.620  busy_last register, chain 4
06_04   NOR2x1_1    125.172, 82.350  busy_last D, NOR2(~sts_busy, cfg_rst)
06_04   INVx1_1     123.876, 82.350  busy_last from its QN
06_04   NAND2x1_1   124.524, 82.350  ~(busy_last & ~sts_busy), the inverted set
06_05   SDFHx1_1    125.874, 100.710 done register, chain 5
06_05   AOI21x1_1   125.820, 100.440 done D, AOI21(~set, ~(done & ~done_clear), cfg_rst)
06_05   NAND2x1_1   124.524, 100.440 ~STATUS decode, NAND2(_048727_, net3474)
06_05   NAND2x1_2   124.848, 100.440 ~(take_write & reg_wdata[1])
06_05   OAI21x1_1   123.876, 100.710 ~(done & ~done_clear)
06_05   INVx1_1     123.876, 100.440 done from its QN
06_05   NOR2x1_1    125.172, 100.440 STATUS & done
06_05   AOI21x1_2   126.252, 100.440 ~(read_data[1] | read take & STATUS & done)
06_05   INVx1_2     124.038, 100.440 read_data[1] into place1903
06_04   BUFx2_1     125.334, 82.620  chain 4 hold line, stage 1
06_04   BUFx2_2     125.604, 82.620  chain 4 hold line, stage 2
06_04   XOR2x2_1    124.740, 82.620  chain 4 hold line, stage 3
07_04   BUFx2_1     144.342, 81.540  chain 4 hold line, stage 4
07_04   BUFx2_2     144.612, 81.540  chain 4 hold line, stage 5
07_04   XOR2x2_1    143.748, 81.540  chain 4 hold line, stage 6
07_04   INVx1_1     142.884, 81.270  chain 4 hold line, stage 7
07_04   INVx1_2     143.046, 81.270  chain 4 hold line, stage 8
07_04   NOR2x1_1    144.180, 81.270  chain 4 hold line, stage 9
07_04   NOR2x1_2    144.504, 81.270  chain 4 hold line, stage 10
07_04   AOI21x1_1   144.828, 81.270  chain 4 hold line, stage 11
07_04   AOI21x1_2   145.260, 81.270  chain 4 hold line, stage 12
06_05   BUFx2_1     125.334, 100.710 chain 5 hold line, stage 1
06_05   BUFx2_2     125.604, 100.710 chain 5 hold line, stage 2
06_05   XOR2x2_1    124.740, 100.710 chain 5 hold line, stage 3
07_05   BUFx2_1     146.340, 100.710 chain 5 hold line, stage 4
07_05   BUFx2_2     146.610, 100.710 chain 5 hold line, stage 5
07_05   XOR2x2_1    145.746, 100.710 chain 5 hold line, stage 6
07_05   INVx1_1     144.882, 100.440 chain 5 hold line, stage 7
07_05   INVx1_2     145.044, 100.440 chain 5 hold line, stage 8
07_05   NOR2x1_1    146.178, 100.440 chain 5 hold line, stage 9
07_05   NOR2x1_2    146.502, 100.440 chain 5 hold line, stage 10
08_05   BUFx2_1     163.296, 100.710 chain 5 hold line, stage 11
08_05   BUFx2_2     163.566, 100.710 chain 5 hold line, stage 12
======= =========== ================ ===================================================

The moves file lists 37 new nets, 16 joins of spare inputs to existing nets
and three moved loads (``place1903/A``, and the ``SI`` of
``g_lane[0].u_lane.point_s1[79]`` and ``u_pass_sched.g_pass[6].u_pass.north[60]``).
Of the design's nets, ``u_reg_port.revision[1]`` changes its driver, and
these gain a spare input or lose a load: ``_002334_``, ``net3470``,
``clknet_3_2__leaf_cfg_clk_regs``, ``net3951``, ``net3949``, ``_048727_``,
``net3474``, ``_049377_``, ``net294``, ``_048745_``, ``_016299_``,
``_007015_`` and ``_008190_``. With the 37 new nets and the tie-low nets of
the five clusters (``spare_06_04_low``, ``spare_06_05_low``,
``spare_07_04_low``, ``spare_07_05_low``, ``spare_08_05_low``), the Reconnect
step reached 56 nets, and it found each listed net with exactly its listed
loads::

    metal_eco: 50 nets hold exactly the loads that the change lists
    metal_eco: after reconnect, 522684 cells, none created, removed, resized or moved
    metal_eco: 56 nets touched, 38 spares used: ...

A copy of the moves file that named the wrong old net for ``place1903/A``
stopped before any spare was connected::

    Error: metal_eco.tcl, 315 metal_eco: place1903/A is not a load of _016300_

Timing before routing
---------------------

``make metal-eco-time ECO=rev03`` ran a session for each mode on CPUs 8 to 11
(commit d895dce). Each read the release's parasitics
and the mode's constraints, timed the pins whose paths change, reconnected,
read the constraints again and timed every changed pin at SS and FF. The new
nets carry pin loads only. Both sessions ended with every check passed::

    metal_eco: after reconnect, clknet_3_2__leaf_cfg_clk_regs slew 13.5 ps at ss of 60 ps, 10 clock pins, worst sts_busy$_SDFF_PP0_/CLK
    metal_eco: after reconnect, port register u_reg_port.error[1]$_SDFF_PP0_ on clknet_3_2__leaf_cfg_clk_regs, -27.9 ps from the cfg_clk mean 213.7 ps at ss, limit 250 ps
    metal_eco: after reconnect, scan chains of 1845, 1845, 1846, 1846, 1846, 1846, 1846, 1846 flops, spread 1
    metal_eco: every changed path and check passes in func mode
    metal_eco: every changed path and check passes in shift mode

The worst slack of each changed path, in ps (setup at SS, hold at FF and SS):

=============================================== ===== ================= =====================
Path                                            Mode  Before            After
=============================================== ===== ================= =====================
``reg_addr[6]`` to ``reg_rdata[1]``, setup SS   func  +2,127.4          +2,112.0
into ``reg_rdata[1]``, hold FF, SS              func  +62.8, +128.4     +46.9, +100.4 (from ``done``)
``reg_addr[3]`` to ``done``, setup SS           func                    +2,392.9
``done`` to ``done``, hold FF, SS               func                    +33.4, +73.2
``sts_busy`` to ``busy_last``, setup SS         func                    +4,851.1
``sts_busy`` to ``busy_last``, hold FF, SS      func                    +31.0, +68.1
``busy_last`` to ``done``, hold FF, SS          func                    +35.0, +75.5
``reg_we`` to ``done``, hold FF, SS             func                    +36.2, +84.4
``cfg_rst`` to either flop, hold FF             func                    +143.1
``scan_en`` to ``SE``, setup SS, hold FF        shift                   +6,574.0, +335.8
chain 4 into ``busy_last``, hold FF, SS         shift                   +83.8, +165.0
chain 4 out of ``busy_last``, hold FF, SS       shift +22.1, +54.6      +7.8, +34.4
chain 5 into ``done``, hold FF, SS              shift                   +82.9, +153.4
chain 5 out of ``done``, hold FF, SS            shift +16.2, +42.5      +16.3, +56.8
chain steps, setup SS                           shift +9,865.9          +9,687.7
Setup WNS at SS, hold WNS at FF                 func  +7.8, +8.6        +7.8, +8.6
Setup WNS at SS, hold WNS at FF                 shift +443.9, +8.6      +443.9, +7.8
=============================================== ===== ================= =====================

The "before" column of a chain step is the step that the join cuts. The
func mode times the chain steps for setup only, because its constraints cut
hold between the clocks. The shift hold WNS of +7.8 ps is the chain 4 step.
The flow's own functional setup WNS reads +13.4 ps when the constraints are
read before the parasitics, as the top of the change script does. Read after
them, as the Time step now does, it reads +7.8 ps both before and after the
reconnect, and sign-off's figure for the release is +6.9 ps.

Not run or not checked
----------------------

- Routing, extraction and every later step of the change, and its sign-off.
  No ``detailed_route`` was run. The wire of the 37 new nets and the added
  branches of the 16 joined nets are not in the timing. Their delay would
  raise the hold slacks above, and it was not checked against the setup
  slacks, which are all over 580 ps.
- Timing at TT, the rest of the design's paths (only the changed pins and
  the two WNS figures were read), and the port budgets of the change.
- Equivalence of the mapping with the synthesized patch. A truth table of the
  mapped gates against the RTL's next-state and read functions, written in a
  scratch session, matched on all 1,024 inputs; this is no substitute for
  sign-off's ``equiv``.
- The testbench and tests of ``DONE``, which another change writes, and a
  gate-level simulation. A scratch Icarus simulation of the patched
  ``reg_port`` alone, not kept, read ``ID`` as 0x51504403 and ``STATUS`` as
  the specification gives it in eleven cases (set on the fall, kept by a
  write of 0 and by a write to ``ERROR``, cleared by a write of 1, set again
  after a clear while busy, kept by a clear in the edge of the fall, cleared
  by ``cfg_rst``). Each joined chain now has one more inverting flop,
  and the chain report that the scan shift simulation reads is not
  rewritten.
- The slew and port skew checks of the Time step were seen to pass only.

A third copy of the moves file put the ``done`` flop into chain 4 as well,
between ``g_lane[1].u_lane.conf_s1[0]`` and ``conf_s1[2]``. Its paths passed,
and the chain check stopped it::

    metal_eco: after reconnect, scan chains of 1845, 1845, 1845, 1846, 1846, 1846, 1846, 1847 flops, spread 2
    Error: metal_eco.tcl, 532 metal_eco: 1 changed paths or checks fail before routing

The three copies ran on a scratch build folder with two threads each, beside
the recorded run.
