R37 Own checks, chain list and hand-off of a metal-only change
==============================================================

R37 runs the project's own checks, the traced scan chain list and the
hand-off on revision 0x03 as R32 left it. The change's products (database,
netlists, DEF, GDS, SPEF, spare list and patched copies) were copied from
R32's build folder into ``build/qpd_rev03``, and ``build/qpd`` held R31's
final products. No flow stage and no change script was run. The sessions ran
on CPUs 12 to 14, except for one mistake: ``make -n signoff``, meant to list
the new recipe, started the release's ``signoff run`` for real, because make
runs a recipe line that calls ``$(MAKE)`` even under ``-n`` and that line
also starts the command. It ran for 29 min on any CPU (25 checks passed, none
failed) and was stopped. It is not a sign-off result.

Spares by list
--------------

Before R37 the gating, four-state, power, scan shift, scan timing,
clock-tree and floorplan checks took every instance named ``spare_*`` as a
spare. Revision 0x03 drives ``ID[1]``
from ``spare_rev_1`` and frees ``u_reg_port.u_rev_tie_1``, so the
four-state check would have failed on a spare output with a load, and a
spare flop joined into a chain would have failed the gating, scan shift,
clock-tree and floorplan checks. Each check now reads the spare list of the netlist that
it judges (``--spares``), and an instance named ``spare_*`` that is not on
the list counts as a design cell. On the change::

    four_state: 1 spare_ cells put to use and simulated as design cells: spare_rev_1
    power: 1794 spare cells in build/qpd_rev03/6_final_spares.csv, 1 spare_ cells put to use and grouped as design cells: spare_rev_1

No change has yet joined a spare flop into a chain. To see the checks count
one, ``spare_07_04_SDFHx1_1`` (10.4 um from the flop it follows) was joined
by a scratch edit of copies of the change's netlist, DEF and spare list into
chain 4, between ``g_lane[1].u_lane.carry[74]`` and ``carry[75]``, on their
leaf net ``clkleaf_187_net`` and their ``scan_en`` buffer, with its ``D``
left on the cluster's tie-low net. The same edit was made with odb on a copy
of the change's database, whose SPEF lacks the two new nets. The edits are
not in the repository.

========================================= ======================= =======================
Check on the scratch netlist              Spare list without it   Change's spare list
========================================= ======================= =======================
gating                                    PASS 97.68% of 14,769   FAIL, the spare flop is
                                          flops                   clocked
floorplan and scan check                  0 failures              2 failures (spare input
                                                                  off its tie-low, chain 4
                                                                  broken)
clock-tree report                         15,091 register clock   FAIL, "1 spare pins on a
                                          pins, 93 spare flops on clock tree"
                                          no clock
scan timing, shift at FF                  0 unclocked of 15,091,
                                          15,085 steps, none
                                          untimed
========================================= ======================= =======================

The joined flop's shift step into ``carry[75]`` holds by +10.2 ps at FF
without parasitics on its new nets, against +13.5 ps for the worst flop
step of the change, and the step into it by +18.8 ps.

Chain list
----------

``scripts/scan_chains.py`` traces each chain back from its ``scan_out``
through the netlist. On R31's ``6_final.v`` it wrote the stitcher's
``scan_chains_cts.txt`` line for line, except that the out lines give the
polarity in place of ``-``. On revision 0x03 it gave the same chains, since
that change joins no flop. On the scratch netlist it gave::

    scan_chains: chain 4, 1846 flops, 45 lockup latches, 0 inverters, output true, 1845 in the reference (1 added: spare_07_04_SDFHx1_1, 0 removed)

Scan shift on the scratch netlist, three times:

================================== ===================================================
Chain list                         Result
================================== ===================================================
traced from the scratch netlist    8 passed (697 s of simulation)
R31's list                         FAIL before simulation, 14,765 scan flops in the
                                   netlist and 14,764 in the chains
traced, chain 4 marked inverted    7 passed, 1 failed: "chain 4 shifts through 1846
                                   flops with its output true, not 1846 flops inverted"
================================== ===================================================

Start check
-----------

``runs/r31_gds_digest.txt`` was written from R31's GDS in ``build/qpd`` (41
layers, 505 s on one CPU). ``make metal-eco-start`` on ``build/qpd`` then
passed::

    metal_eco: build/qpd/6_final.v has the SHA-256 of release 1.2
    gds_xor: PASS 41 layers match (892 s)

On ``build/qpd_rev03`` it failed on the netlist hash (334b0ef7... against
b9c2c82a...). The digest comparison of the change's GDS with R31's digest
(239 s) found the four layers of its drawn wiring changed and every other
layer, M1 among them, the same::

    gds_xor: FAIL 4 of 41 layers differ: M2, V1, V2, M3 (239 s)

``make gds-xor-test`` passed 17 cases in 9 s, among them the
digest comparison failing on a cell moved by one site, an added M2 wire, a
missing digest and a corrupt digest.

Own checks of the change
------------------------

``make metal-eco-checks ECO=rev03`` ran on the change's products with its
patched benches and passed in 57 min (power alone 35 min, slowed by that run)::

    metal_eco: PASS own checks of rev03

================================ ============================== ==============================
Check                            R31 (release 1.2)              R37 (revision 0x03)
================================ ============================== ==============================
Four-state, synthesis and final  PASS, ``ID`` 0x51504401        PASS, ``ID`` 0x51504403
SLVT share                       0%                             0%
Flops behind clock gates         97.68% of 14,768               97.68% of 14,768
Idle and autofocus power         2.12 mW (8.9%), 11.72 mW       2.115 mW (8.9%), 11.718 mW
                                 (49.2%) of 23.80 mW            (49.2%) of 23.804 mW
Spare cells with switching power none                           none
Scan shift                       8 chains passed                8 chains passed
Scan timing, both modes at FF    0 unclocked, 151 unconstrained 0 unclocked, 150 unconstrained
and TT                           endpoints, no untimed shift    endpoints, no untimed shift
                                 step                           step
Shift hold at FF, SI and lockup  +13.5 ps, +15.4 ps             +13.5 ps, +15.4 ps
Clock-tree report                as in the README               the same, line for line
Floorplan and scan check         0 failures                     0 failures
================================ ============================== ==============================

The one unconstrained endpoint fewer is ``_109603_/B1``, which the tie-high
on ``B2`` now sensitizes, as R32 found when it timed the changed gate.

With the scripts as changed, the release's four-state, SLVT, gating, power
and scan shift checks ran again on ``build/qpd`` (``make -o
build/qpd/6_final.odb``) and passed with R31's figures (power 23.804, 2.115
and 11.718 mW, 8 chains), and the floorplan check passed on the release's
stitched and final layouts. The release's scan timing and clock-tree report
were not run again with them.

Hand-off
--------

``make metal-eco-handoff ECO=rev03 RUN=R34`` ran from a clean checkout at
f6810c4. It matched 120 hashes of committed files in the release's 12 stage
stamps and the change's stamp, and wrote the manifest::

    qpd_top hand-off from build/qpd_rev03, run R34, commit f6810c4
    Metal-only change, revision 0x03, on release 1.2, commit e5e813b

The run was named R34 when it was made, and R37 afterwards, because R34 is
the record of the held-net routing. The manifest was written with
``spare_rev_1`` used and ``u_reg_port.u_rev_tie_1`` freed against the
release's list (11.6 min on two CPUs). ``make handoff-check
BUILD=build/qpd_rev03`` passed in 77 min on one CPU::

    handoff-check: 13 files of build/qpd_rev03/handoff match the manifest
    func  SS     clock clk            6.914      6.914    0.000     19.171     19.171    0.000
    shift FF     clock clk          447.092    447.092    0.000      8.578      8.578    0.000
    handoff-check: PASS, every timed slack within 0.001 ps of the project's constraints (limit 0.5 ps)

The ``clk`` setup of +6.9 ps at SS and hold of +8.6 ps at FF are the
release's.

The change's stamp was written in R37 on products that R32 built, so it
records the checkout's sources at R37, not those that R32 read. The change's
own files (``eco/rev03*``, ``flow/metal_eco.tcl``) were last changed in
b885951, the commit that carries R32's drawn wiring.

Not run
-------

The change's own ``signoff`` run and ``make signoff`` with the change were
not run in R37. No spare flop has been joined by the change script, so the
traced list and the checks have seen a joined flop only on the scratch copies,
and its shift timing is known only without the parasitics of its new nets.
