R38 Scan timing and the floorplan check on a change's hold lines
================================================================

R36's own checks failed twice on the change's layout (record R36, Own
checks): scan timing stopped after ``spare_06_04_SDFHx1_1``, and the
floorplan and scan check found chain 4 fed by the hold line's last gate and
four clock-domain changes without a lockup latch. Both checks followed a
chain only through buffers (and latches), so a line of spare gates wired as
repeaters ended it, and the floorplan check did not take the latch-free step
that the specification gives a spare flop put to use (Specification, Spare
cells and metal-only changes, Worked case: a sticky status bit). R38 changes
the two checks and the specification's scan paragraph (Function, modes) and
runs them on R36's products in ``build/qpd_rev03`` and on R31's in
``build/qpd``. No flow stage was run.

Changes
-------

- ``scripts/check_floorplan.py`` traces a chain link back through buffers,
  inverters and tied-gate repeaters: a NAND2, NOR2, XOR2, AOI21 or OAI21
  with exactly one input off the tie nets and an output that follows that
  input. A clock-domain change without a latch passes only where one of its
  two flops is a used spare flop (named as a spare, an SDFH, and off the
  change's spare list); the line counts those apart.
- ``scripts/scan_timing.tcl`` follows the same repeaters and inverters from
  a scan output forward. The step through a hold line is timed like every
  other step and lands in the class ``cfg_clk to clk`` or ``clk to cfg_clk``.
- The specification's scan paragraph now names the exception: a chain that
  changes clock does so through a lockup latch, except at a spare flop that a
  metal-only change puts to use, whose step runs through a timed hold line.

Results on R36's change
-----------------------

Floorplan and scan check (``make metal-eco-floorplan``'s command)::

    check: ok    chains connected from scan_in to scan_out in the layout (0 faults)
    check: ok    8 clock domain changes, each through a lockup latch on the launching clock or at a spare flop that a change put to use (312 latches, 4 at used spare flops, 0 changes without)
    check: 0 failures

Scan timing, shift at FF (15,086 steps, 0 untimed)::

    class                                     steps    hold_ps   setup_ps  worst hold step
    cfg_clk to clk                                2       29.9     9835.4  spare_06_04_SDFHx1_1 -> g_lane\[0\].u_lane.point_s1\[79\]$_DFF_P_
    clk to cfg_clk                                2       83.8     9799.1  g_lane\[0\].u_lane.point_s1\[73\]$_DFF_P_ -> spare_06_04_SDFHx1_1

The chain-5 steps read 44.6 ps (from ``spare_06_05_SDFHx1_1``) and 98.0 ps
(into it). On R31's products the floorplan check on ``3_2_stitch.def`` still
passes with 0 failures, and the shift-at-FF scan timing report's class table
is line for line the one in R31's build folder (15,084 steps).

Seen to fail
------------

Each change was run once on a bad input made from R36's products:

========================================== =========================================================================
Bad input                                  Result
========================================== =========================================================================
DEF copy: ``spare_07_04_AOI21x1_2`` A1     FAIL chains connected ... (1 faults: chain 4: ...point_s1\[79\]$_DFF_P_
moved from the tie-low net to the chain    fed by spare_07_04_AOI21x1_2 Y, not spare_06_04_SDFHx1_1 QN)
Spare list copy that still lists           FAIL no spare flop in the chain list (1 found: spare_06_04_SDFHx1_1);
``spare_06_04_SDFHx1_1``                   FAIL 8 clock domain changes ... (2 at used spare flops, 2 changes without:
                                           ...point_s1\[73\]$_DFF_P_ to spare_06_04_SDFHx1_1); and the spare's own CLK
                                           fault
Database copy with the same A1 move (odb), scan_timing: chain from scan_in[4] does not continue uniquely after
shift at FF                                spare_06_04_SDFHx1_1 (exit 1)
========================================== =========================================================================

Not run in R38: the rest of ``make metal-eco-checks``, the func mode and TT
corner of scan timing, and ``make handoff-check`` on R36's hand-off. The
release run of 1.3 runs them all.
