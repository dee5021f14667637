Belinda-QPD integration notes
=============================

Belinda-QPD is one hard block, ``qpd_top``, of 232.092 by 165.78 um, which you
place once in the camera ISP. The pixel stream enters on the west edge, the
depth results leave on the east edge, and the register port, the clocks and the
resets enter on the north edge. The block carries its own power grid up to M9
and uses M1 to M7 for its signals. What is seen at the ports and registers is
given in Belinda-QPD interface, and the design in Belinda-QPD specification.

The outline, the pins and the supply straps have been frozen since run R07,
and their figures below come from its layout. The drop, the clock and the
scan figures come from run R49, the layout of release 1.6, a new layout of
all layers built with release 1.2's recipe. From R12 on, every port meets
one buffer inside the block, release 1.1 (R25) rebuilt the clock tree,
release 1.2 (R31) added the spare cells, and release 1.3 changed release
1.2's metal alone.

Hand-off views
--------------

``make handoff`` writes the views of the final database into
``build/qpd/handoff/`` (``BUILD=`` names another database, ``RUN=`` the run
that the manifest records). The target stops on any error that a tool reports,
and leaves only ``handoff.partial/`` behind when it fails.

================== =======================================================
File               Content
================== =======================================================
6_final.gds        layout, with the kit's cell layouts merged in
6_final.lef        abstract with the signal pins, the supply straps and the
                   obstructions
6_final.v          netlist without supply pins
6_final.spef       parasitics extracted from the routed layout
qpd_ss.lib         timing model at SS, func mode
qpd_ff.lib         timing model at FF, func mode
qpd_func_ss.sdc    constraints of the func mode at SS, standing alone
qpd_func_tt.sdc    constraints of the func mode at TT, standing alone
qpd_func_ff.sdc    constraints of the func mode at FF, standing alone
qpd_shift_ss.sdc   constraints of the shift mode at SS, standing alone
qpd_shift_tt.sdc   constraints of the shift mode at TT, standing alone
qpd_shift_ff.sdc   constraints of the shift mode at FF, standing alone
6_final_spares.csv spare cells: instance, cell, place in um and orientation
MANIFEST           the files with their content, commit, run and SHA-256
================== =======================================================

Each timing model is written in its own session with one corner loaded and with
no driving cell on the inputs, so that your own driver is not counted twice. Use
the models for your timing, because their arcs already hold the block's clock
insertion.

Hand-off constraints
--------------------

The project's constraints count every port delay from the clock arrival at one
register near the mean of the tree, and they take that arrival from the layout
when they are read. The hand-off SDC files give it as a number instead, so they
read with the netlist and the SPEF alone. Each file is written in a session of
its own with only its corner's libraries loaded, and it times the block
correctly at its own corner only. Read the SS file for setup and the FF file
for hold, each with the libraries of the same corner. The SPEF serves all
three corners, because the kit has one set of extraction rules.

The constraints are handed off as one file per mode and corner, because the
reference register lies inside the block and is not there when you time the
block by its Liberty model, and because the project picks that register afresh
at each corner.

``make handoff-check`` (with the same ``BUILD=``) verifies the files against
the manifest and then times each mode at SS, TT and FF on the hand-off netlist
and SPEF, in a session of its own for each corner and set of constraints. It
compares the worst setup and hold slack of each clock, of each port group
(``pix_*``, ``dep_*``, ``reg_*`` and the scan ports) and of each port between
the project's constraints and the hand-off file of that corner. The check
fails if any of them differs by 0.5 ps or more, or if a slack is timed with
one set of constraints and not with the other.

On the R15 hand-off, ``make handoff-check`` passed in both modes at all three
corners. Every slack that was timed with the hand-off files lay within 0.002 ps
of the slack with the project's constraints. On the R25 hand-off (release 1.1)
it passed again, every timed slack within 0.001 ps.

In shift mode ``scan_en`` is free, with the scan port budget, and only
``scan_mode`` is held at 1. Every clock gate then passes its clock, so every
flop and lockup latch is clocked and the scan ports and ``scan_en`` are timed
with both sets of constraints (release 1.1 held ``scan_en`` at 1, which left
the gated flops and the scan ports untimed in shift mode). A slack that is
untimed with both sets is listed by class with its reason: an unread input
(``reg_addr[1:0]``, ``scan_mode``), ``scan_en`` held at 0 in func mode, and the
hold of the two resets, whose setup keeps its bound.

Before it writes anything, ``make handoff`` checks that every committed file
that the build's stage stamps hash has the same content in the checkout, and
it stops on the first that differs. Make the hand-off from a clean checkout of
the release commit, so that the manifest names that commit without
``-dirty``. ``make handoff-check`` hashes every file that the manifest lists.

Hand-off of a metal-only change
-------------------------------

A metal-only change is handed off with the same files and checks as a
release, from its own build folder:

.. code-block:: sh

   make metal-eco-handoff ECO=<name> RUN=<run>
   make handoff-check BUILD=build/qpd_<name>

The hand-off is written into ``build/qpd_<name>/handoff/``. Its manifest names
the commit of the checkout, the revision and the base release with its commit
on its second line. Release 1.3's manifest names revision 0x03 and base release 1.2
(commit e5e813b). ``6_final_spares.csv`` leaves out the
spares that the change used and lists the cells that it freed, and the target
prints both against the release's list. Before it writes anything, the target
checks the release's stage stamps and the change's own stamp against the
checkout, as for a release, so make it from a clean checkout of the commit
that built the change. The change has the release's outline, pins, supply
straps and abstract, and its GDS matches the release's on every layer up to
M1 and on V7 to M9. You must time the block again with its new netlist,
SPEF, timing models and constraints. The hand-off of revision 0x03 (R37)
passed ``make handoff-check`` in both modes at all three corners, every
timed slack within 0.001 ps of the project's constraints. Release 1.3's
change files build from its commit, 536b0f9, and not from the head of main.

Pins
----

Every signal pin is a 0.024 um wide shape reaching 0.084 um in from the die
edge, at a pitch of 0.192 um within its group. The positions are measured along
the edge from the block's origin, from the R07 abstract.

============== ===== ===== ====== ===== =================
Pins           Dir   Count Edge   Layer Position (um)
============== ===== ===== ====== ===== =================
pix_data       in    40    west   M4    y 77.724 - 85.212
pix_eof        in    1     west   M4    y 85.404
pix_eol        in    1     west   M4    y 85.596
pix_ready      out   1     west   M4    y 85.788
pix_sof        in    1     west   M4    y 85.980
pix_valid      in    1     west   M4    y 86.172
dep_data       out   22    east   M4    y 85.404 - 89.436
dep_eof        out   1     east   M4    y 89.628
dep_eol        out   1     east   M4    y 89.820
dep_ready      in    1     east   M4    y 90.012
dep_sof        out   1     east   M4    y 90.204
dep_valid      out   1     east   M4    y 90.396
reg_addr       in    8     north  M5    x 119.196 - 120.540
reg_req        in    1     north  M5    x 120.732
reg_wdata      in    32    north  M5    x 120.924 - 126.876
reg_we         in    1     north  M5    x 127.068
cfg_clk        in    1     north  M5    x 135.516
cfg_rst_n      in    1     north  M5    x 135.708
clk            in    1     north  M5    x 135.900
rst_n          in    1     north  M5    x 136.092
reg_ack        out   1     north  M5    x 145.116
reg_rdata      out   32    north  M5    x 145.308 - 151.260
scan_en        in    1     south  M5    x 116.700
scan_in        in    8     south  M5    x 116.892 - 118.236
scan_mode      in    1     south  M5    x 118.428
scan_out       out   8     south  M5    x 118.620 - 119.964
============== ===== ===== ====== ===== =================

Bus bits run in index order from the low end of each range. Every output comes
straight from a flop. From R12 on, every port meets one BUFx2 inside the block
and no logic.

Supplies
--------

``VDD`` and ``VSS`` are the supply pins. Each net has 21 straps on M9, 1.6 um
wide and running north to south from about y = 2.1 to 163.7 um, and 30 straps on
M8, 0.36 um high and running east to west. Both nets repeat every 10.8 um on M9
(``VSS`` from x = 4.06 um, ``VDD`` from x = 9.46 um) and every 5.4 um on M8
(``VDD`` from y = 2.25 um, ``VSS`` from y = 4.68 um).

You must connect every M9 strap along its length, either from bumps or pads
above it or with your own M9 straps on the same tracks. The block's static drop
was computed with each M9 strap held at the supply over its whole length, and a
strap fed only at its ends will drop more.

The block's own static drop is 2.16% (15.2 mV) in R49, release 1.6, at the
workload's power. The specification's limit of
3% is shared between the levels, because their drops add, so your grid may
drop at most 3% less the block's own drop up to the block's straps (0.84% of
the supply on release 1.6's layout).

Clocks
------

``clk`` and ``cfg_clk`` are asynchronous to each other. The ``cfg_clk`` period
must be at least one ``clk`` period and shorter than eight (the specified clocks
give 5.5). The upper bound comes from the error events, which cross into
``cfg_clk`` on toggles held for 16 ``clk`` cycles. The lower bound holds because
a reset of ``cfg_clk`` must reach the ``clk`` side of the crossings before the
register port leaves it.

The insertion delay is the mean arrival of the clock's rising edge at the
block's registers, as the sign-off command measured it on R49 with the
extracted parasitics, one corner at a time. For the port delays, take the hand-off SDC of your corner, not this
table.

======= ======== ======== =============== =============== ===============
Clock   Func     Shift    Insertion at SS Insertion at TT Insertion at FF
======= ======== ======== =============== =============== ===============
clk     909 ps   10 ns    335.0 ps        243.1 ps        191.7 ps
cfg_clk 5.0 ns   10 ns    193.1 ps        140.2 ps        110.3 ps
======= ======== ======== =============== =============== ===============

These are release 1.6's figures. Release 1.4 (R42) had 326.4 ps for ``clk``
at SS, so a tree balanced to release 1.4 must be balanced again.

The sign-off command gives a clock skew of 75.3 ps at SS in R49. It drives the clock
pins through a BUFx2 and counts from the edge at that buffer's input. The
timing models leave the driver to you.

The port budgets count from that mean arrival. Balance your tree so that the
registers on your side of each port see the edge at the block's insertion delay,
and the cycle is then split as below. Your share is the time from the edge to
the pin for an input, and from the pin to your register, its setup included, for
an output. The minimum delay is 0 ps both ways, so an input must hold its value
until the edge has reached the block's registers, and an output changes no
earlier than that.

============================================== ======= ========== ===========
Ports                                          Clock   Your share Period
============================================== ======= ========== ===========
pix_valid, pix_data, pix_sof, pix_eol, pix_eof clk     365 ps     909 ps
pix_ready                                      clk     365 ps     909 ps
dep_ready                                      clk     455 ps     909 ps
dep_valid, dep_data, dep_sof, dep_eol, dep_eof clk     455 ps     909 ps
reg_req, reg_we, reg_addr, reg_wdata           cfg_clk 2.25 ns    5.0 ns
reg_ack, reg_rdata                             cfg_clk 2.25 ns    5.0 ns
scan_in, scan_out in func mode                 clk     455 ps     909 ps
scan_in, scan_out, scan_en in shift mode       clk     2.5 ns     10 ns
============================================== ======= ========== ===========

The block keeps the rest of the period less 27 ps of setup uncertainty. The
registers at the ports lie within 40.7 ps of the mean at the worst corner in
R49, against a limit of 45.5 ps (5% of the period).

You may stop either clock in func mode under the conditions below, provided
that it stops and starts without a shortened pulse. The block keeps its state
while a clock stands, and a handshake in progress goes on at the next edge of
its clock. Hold each reset low for its minimum length with its own clock
running.

``clk`` may stop at any time except from the fall of ``cfg_rst_n`` until four
``cfg_clk`` cycles after its rise. An error event that is still in its 16-cycle
hold reaches ``ERROR`` only once ``clk`` runs again.

``cfg_clk`` may stop only during a stripe, after the take of its second cell,
and must run again before the take of its last cell, so that the end of the
stripe cannot merge in ``BUSY`` with the start of the next. No cell that sets a
bit of ``ERROR`` may be taken from 32 ``clk`` cycles before the stop until 16
``clk`` cycles after ``cfg_clk`` runs again, because toggles of the error
crossing that meet while ``cfg_clk`` stands can merge or cancel. Do not stop
``cfg_clk`` at any other time.

Resets
------

Both resets are active low and asynchronous. Each is captured by its own
synchronizer, which releases it on its own clock, so you need not time the
rising edge, but keep the pin free of glitches, because any low pulse can start
a reset. Inside the block the wire from each pin to its synchronizer is bounded
to 450 ps (``rst_n``) and 2.5 ns (``cfg_rst_n``). The resets may be asserted
alone or together, in any order.

========= ======= ======================= =====================================
Reset     Clock   Minimum low time        Effect
========= ======= ======================= =====================================
rst_n     clk     4 clk cycles            aborts the stripe and empties the
                                          engine, registers kept
cfg_rst_n cfg_clk 4 cfg_clk cycles, with  registers and committed set to their
                  clk running until 4     defaults, ``ERROR`` cleared, running
                  cfg_clk cycles after    stripe finished
                  its rise
========= ======= ======================= =====================================

The internal reset ends at the fourth edge of its clock after the pin rises.
The register port takes a request at the next edge, and ``pix_ready`` rises at
that edge, so the first quad cell can move one edge later. Belinda-QPD
interface, section Resets, gives the outcome of a reset that meets a
configuration copy.

Scan
----

Every flop is a scan flop except the four asynchronous flops of the reset
synchronizers. The 14,755 scan flops of release 1.6 form eight chains from
``scan_in[i]`` to ``scan_out[i]``, as stitched in R49:

===== ====== ================== ================================
Chain Flops  Output             Lockup latches
===== ====== ================== ================================
0     1,845  inverted           none
1     1,845  inverted           none
2     1,845  inverted           2, clk to cfg_clk and back
3     1,844  as shifted in      2, clk to cfg_clk and back
4     1,844  as shifted in      none
5     1,844  as shifted in      none
6     1,844  as shifted in      none
7     1,844  as shifted in      none
===== ====== ================== ================================

The scan flop (SDFHx1) has only an inverted output, so a chain of an odd number
of flops returns every bit inverted. The lockup latches (``scan_lockup_*``) do
not invert and take no shift cycle.

To shift, hold ``scan_en`` and ``scan_mode`` at 1, ``rst_n`` and ``cfg_rst_n``
at 1 and the functional inputs still, and drive ``clk`` and ``cfg_clk`` from one
100 MHz waveform. Change ``scan_in`` while the clock is low and sample
``scan_out`` before the next rising edge. A bit reaches ``scan_out`` after as
many rising edges as its chain has flops, so 1,845 cycles load or unload every
chain. The project's shift simulation ran this protocol on the R49 netlist, and
every chain shifted with the length and inversion above.

The registers of ``DONE`` and of the stripe-end crossing join the chains
with the other flops of their clock. Every build reorders the chains on
its own tree, so the chain list of the hand-off's build
(``reports/scan_chains_cts.txt``) gives each flop's place.

A capture pulse on both clocks at once leaves the flops at the ends of the
paths between ``clk`` and ``cfg_clk`` unreliable. The shift constraints time
these paths for setup only and cut their hold, because in func mode they are
crossings with no hold to meet. A pattern must therefore pulse one clock at a
time in its capture cycle, or mask these flops when it unloads. They are the
ends of every crossing that the sign-off command found in the final netlist
of R49:

============== ===================================================================
Capturing      Flops
============== ===================================================================
``clk``        ``meta`` of ``u_cfg_sync.u_ack_sync`` and ``u_cfg_sync.u_cfg_rst_sync``,
               and the stripe configuration that the copy loads (``cfg_width``,
               ``cfg_height``, ``cfg_passes``, ``cfg_range_shift``,
               ``cfg_conf_shift`` and ``cfg_range``, top-level names in the netlist)
``cfg_clk``    ``meta`` of ``u_req_sync``, ``u_busy_sync``, ``u_err_sync`` and
               ``u_end_sync`` in ``u_cfg_sync``
============== ===================================================================

In func mode ``scan_en`` and ``scan_mode`` must be 0. The logic does not read
``scan_mode``. The last flop of each chain is a functional flop, so
``scan_out`` switches in func mode too.

Keep-outs
---------

The abstract obstructs M1 to M7 over the whole block, except the signal pins at
its edge. On M8 and M9 it obstructs everything but the tracks of the straps,
which run across the whole block, so you can reach a strap from above or along
its track, and you must not route a signal over the block on any layer. Reach
each pin from outside the edge, on M4 from the east and west and on M5 from the
north and south. Place the block unrotated. A rotation by 90 degrees turns its
straps and its edge pins against the kit's preferred directions.

Engineering changes
-------------------

The block carries spare cells, so that a logic fault found after the base
layers are made can be mended by new metal alone. Clusters of 19 spare cells
stand on a grid of about 19 by 18 um over the core, and beside each bit of the
revision lies a tie cell of the other value. ``6_final_spares.csv`` in the
hand-off, which the manifest names, lists every spare by instance, cell, x and
y of its lower-left corner in um from the block's origin, and orientation.
Belinda-QPD specification, section Spare cells and metal-only changes, gives
the clusters' contents and the procedure.

The low byte of ``ID`` is the revision, 0x04 for release 1.4 (0x51504404).
Every metal-only change moves at least one of its bits, so you can read ``ID``
to tell which metal version a die carries. Belinda-QPD interface, section
Revisions, gives the value of each release and of the metal versions of
release 1.4.

A metal-only change alters the block's layout on V1 to M7 only. It must keep
the M1 pad of every V1 via inside the M1 of its cell pin, so that the M1 mask
stays as the base layers made it. The outline, the pins, the supply straps and the place of every cell
stay, and so does the abstract. The GDS, the netlist, the SPEF, the timing
models and the hand-off constraints are new, and you must time the block again
with them. The spares that a change uses leave the list, and a revision tie
that it frees joins it. A spare flop joined into a scan chain lengthens that
chain by one flop and inverts its output, and the change's traced chain list
(``reports/scan_chains_cts.txt`` in its build folder) gives every chain's
length and output polarity.

Release 1.1 (R25) has no spares and takes its revision from a constant, so it
cannot take such a change. Release 1.2 (R28, R30, R31) is the first built with the
spares, and release 1.3 (revision 0x03, R39) is its metal version, which adds
``STATUS.DONE``. Release 1.4 carries ``DONE`` in all layers and the spares
with the same recipe, so it can take metal versions of its own.

Estimates
---------

The ten SRAMs are the kit's fakeram macros, whose timing views are
characterised at the typical corner only. Every corner reads the same view, and
the constraints derate the macros by 10% either way, so every figure whose path
touches a macro rests on an estimate, in the timing models as well. The macros
have no layout in the kit, so their cells are empty in the GDS, and the layout
checks cannot look inside them. Their power in the drop analysis is
the specification's per-macro figure, so the drop figure is an estimate too.
The SPEF is extracted with the kit's one set of rules, which serves SS and FF
alike.
