R39 Release 1.3 from an empty build folder
==========================================

Release 1.3 is revision 0x03 (``STATUS.DONE``, Belinda-QPD interface,
End of a stripe), a change of metal alone on release 1.2's base layers. R39 is
``make signoff SIGNOFF_ARGS=--record`` in a clean clone of commit 536b0f9
with an empty build folder (``build`` a link to a new folder under
``/var/cache``), on CPUs 0 to 13 at the flow's pinned 8 threads, from 13:14
to 16:42 (3 h 28 min). It rebuilt release 1.2, signed it off and ran its own
checks, checked the rebuild against release 1.2, then built the change,
compared its GDS, signed it off in its own configuration and ran every own
check on it. ``make signoff`` exited 0. Both ``--release`` runs and both
hand-offs followed on the same build folder. The later commits change records
and documents only.

Release 1.2, rebuilt
--------------------

Every stage printed the figures of R31 (only the times differ): 1,794 spares
at placement, 0 markers after detailed routing (2,862 s) and after the ECO
stage's routing (2,187 s). The final netlist has R31's SHA-256, which the
change's start check holds to release 1.2::

    metal_eco: build/qpd/6_final.v has the SHA-256 of release 1.2
    gds_xor: PASS 41 layers match (185 s)

The second line is the XOR of the rebuilt GDS against R31's committed digest
(``runs/r31_gds_digest.txt``) on every layer. The sign-off and ``--release``
(``build/signoff/qpd_release``, 15:47 to 16:13 on CPUs 8 to 13, 6 jobs)::

    SIGNOFF PASS qpd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS qpd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every own check of release 1.2 passed: four-state on both netlists
(``reg_rdata 51504401`` after the ID read), SLVT 0%, gating 97.68%, power
(idle 8.9%, autofocus 49.2%), scan shift on 8 chains, the floorplan and scan
check (0 failures), the clock-tree report and scan timing. At the release the
mutants count the design's own bench alone: 96.7% and 90.0%, with R31's three
survivors (25, 98 and 110), each holding a clock gate's enable on.

The change
----------

The change's sessions printed R36's lines, and its products are R36's: the
final netlist, the spare list, the traced chain list and the route session's
wiring have R36's SHA-256, and the DEF is line for line R36's. The route
session took two rounds, as in R36: the first barred one cut
(``u_cfg_sync.err_prev[0]/CLK``), and the second routed all 56 touched nets::

    metal_eco_route: 87320 nets held as 1603239 special shapes in 31 s
    metal_eco_route: every touched pin has its vias at its access points
    metal_eco_route: wiring of 56 nets written to build/qpd_rev03/6_eco_wires.tcl
    metal_eco: session took 143.02 s, peak memory 6959776 kB

Round 1 peaked at 7,035,164 kB. The XOR of the change's GDS against the
rebuilt release (``make metal-eco-compare``) matched on all 23 base layers
(every layer up to M1 and M1 pin, V7 to M9, SDT, LVT and BOUNDARY): 0.0 um²
of XOR on each, with 123 more M1 shapes in the change that lie on release
shapes (the kept pads)::

    gds_xor: PASS 23 layers match (126 s)

Sign-off of the change (``signoff/qpd_rev03.toml``), with ``--record`` inside
``make signoff`` and then ``--release`` (``build/signoff/qpd_rev03_release``,
16:42 to 17:06 on CPUs 0 to 7, 8 jobs)::

    SIGNOFF PASS qpd_rev03: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS qpd_rev03: 30 passed; not applicable: antenna, rebuilt, levels, faults

``frozen`` passed with 0 changes to placement, base layers, clock tree,
ports, pins, outline and V7 to M9; ``cells_added`` is 1 (``spare_rev_1``,
the bound quoted in R36), 0 cells moved, removed or resized, and 57 nets
rerouted. Figures of the change: setup +6.8 ps at SS (func), hold +8.6 /
+17.7 / +19.2 ps at FF / TT / SS in both modes, clock skew 67.8 ps, worst port
register 34.2 ps from the mean, clock slew 49.5 ps, IR drop 2.16%, total
power 82.98 mW, 0 judged drc faults. At the release the change's mutants
read 96.7% and 90.0% by the own bench alone, with the same three survivors
as release 1.2. None of the 50 mutants that the command draws lies in the
``DONE`` logic (the draw's ``reg_port.sv`` mutants are an address match and a
write range), so the mutants do not test the change's own logic; R40's hand
mutants of it were run after this release run.

``--record`` wrote ``runs/signoff.csv`` for both configurations with the
content already committed from R31 and R36, so the clone stayed clean
(``git status`` empty after ``make signoff``) and the committed file is R39's.

Own checks of the change (``make metal-eco-checks``, inside ``make signoff``)::

    four_state: reg_ack 1 reg_rdata 51504403 after a read of ID
    four_state: reg_ack 1 reg_rdata 00000000 after a read of STATUS
    four_state: result PASS
    vt: PASS SLVT is 0.00% of 87529 cells (at most 32%)
    gating: PASS 97.66% of the design's flip-flops gated, spares left out (at least 90%)
    power: PASS idle/workload 8.9% (at most 15%)
    power: PASS autofocus/workload 49.2% (at most 50%)
    scan_shift: 8 passed, 0 failed
    scan_timing: shift at ff, 0 unclocked, 150 unconstrained, 15086 steps, 0 untimed steps
    scan_timing: shift at tt, 0 unclocked, 150 unconstrained, 15086 steps, 0 untimed steps
    check: ok    8 clock domain changes, each through a lockup latch on the launching clock or at a spare flop that a change put to use (312 latches, 4 at used spare flops, 0 changes without)
    check: 0 failures
    metal_eco: PASS own checks of rev03

Four-state passed on both of the change's netlists, and power reads 23.806,
2.116 and 11.719 mW for workload, idle and autofocus, with 1.801 uW of spare
leakage. The hold lines' steps in shift at FF hold by 29.9 ps (out of
``spare_06_04_SDFHx1_1``) and 83.8 ps (into it). In func mode scan timing
lists 8 untimed steps, as on release 1.2, where ``scan_en`` is held by case
analysis; the check fails only on an untimed step in shift mode.

Hand-offs
---------

Both hand-offs ran from a second clean clone of 536b0f9 (``git status``
empty) on the same build folder, on one CPU each.

- ``make handoff RUN=R39`` and ``make handoff-check`` (15:47 to 16:11):
  63 hashes of committed files in the stage stamps match the checkout, 1,794
  spares, manifest ``commit 536b0f9`` without ``-dirty``; the check passed with
  every timed slack within 0.001 ps of the project's constraints and 54 untimed
  slacks.
- ``make metal-eco-handoff ECO=rev03 RUN=R39`` and ``make handoff-check
  BUILD=build/qpd_rev03`` (16:42 to 17:07): 121 hashes in the stamps match,
  1,757 spares (the 37 used cluster spares and ``spare_rev_1`` off the
  list, and the freed ``u_reg_port.u_rev_tie_1`` on it), and the manifest
  reads::

      qpd_top hand-off from build/qpd_rev03, run R39, commit 536b0f9
      Metal-only change, revision 0x03, on release 1.2, commit e5e813b

  The check passed with every timed slack within 0.002 ps of the project's
  constraints (limit 0.5 ps) and 54 untimed slacks.

The hand-off holds GDS, LEF, netlist, SPEF, Liberty at SS and FF, an SDC for
each mode and corner, and the spare list.

Picture
-------

``make metal-eco-image`` on R39's change wrote a picture with R36's SHA-256,
so ``runs/images/r36_change.png`` is R39's picture of the changed area.

What R39 did not change
-----------------------

Release 1.2's listed misses stand as R31 gives them: mean ``clk`` insertion
338.7 ps against 330 ps, spread 72.9 ps against 70 ps, and 5,021 hold buffers
against 3,000. The keep-outs of ``route_keepouts`` fit this wiring; R39
repeated it exactly, and sign-off's routing and drc checks passed on it.
