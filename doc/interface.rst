Belinda-QPD interface
=====================

This document gives what is seen at the ports and registers of ``qpd_top``, in
enough detail to verify the block from outside.

Ports
-----

============== ===== ===== ====== =============================================
Port           Dir   Width Edge   Function
============== ===== ===== ====== =============================================
clk            in    1     north  main clock, 909 ps
rst_n          in    1     north  reset of the clk domain, active low
cfg_clk        in    1     north  register port clock, 5 ns
cfg_rst_n      in    1     north  reset of the cfg_clk domain, active low
pix_valid      in    1     west   a quad cell is offered
pix_ready      out   1     west   the engine takes the cell
pix_data       in    40    west   TL [9:0], TR [19:10], BL [29:20], BR [39:30]
pix_sof        in    1     west   first cell of the stripe
pix_eol        in    1     west   last cell of a quad row
pix_eof        in    1     west   last cell of the stripe
dep_valid      out   1     east   a grid point is offered
dep_ready      in    1     east   the sink takes the point
dep_data       out   22    east   sx [21:14], sy [13:6], confidence [5:0]
dep_sof        out   1     east   first point of the stripe
dep_eol        out   1     east   last point of a grid row
dep_eof        out   1     east   last point of the stripe
reg_req        in    1     north  register request
reg_we         in    1     north  1 for a write
reg_addr       in    8     north  byte address, bits 1:0 ignored
reg_wdata      in    32    north  write data
reg_ack        out   1     north  request done, for one cfg_clk cycle
reg_rdata      out   32    north  read data, valid with reg_ack
scan_en        in    1     south  shift enable, 0 in func mode
scan_mode      in    1     south  1 in shift mode
scan_in        in    8     south  chain inputs
scan_out       out   8     south  chain outputs
============== ===== ===== ====== =============================================

The pixel and depth ports are timed against ``clk`` and the register port against
``cfg_clk``. All outputs come straight from flops.

Pixel protocol
--------------

A cell moves on a rising edge of ``clk`` at which ``pix_valid`` and ``pix_ready``
are both 1. ``pix_ready`` is registered and does not depend on ``pix_valid`` in
the same cycle. While ``pix_valid`` is 1 and the cell has not moved, the source
must hold ``pix_data`` and the markers stable.

Between stripes the engine takes and discards cells until one carries
``pix_sof``. That cell starts a stripe of ``WIDTH`` by ``HEIGHT`` cells, counted
by position. A marker that disagrees with the count sets a bit of ``ERROR`` and
is otherwise ignored. A discarded cell sets ``SOF_ERR`` alone, whatever its
``pix_eol`` and ``pix_eof``. After the stripe's last counted cell, ``pix_ready``
stays low until every result of the stripe has entered the output FIFO. A
stripe's first cell waits about 25 ``clk`` cycles for the configuration copy.

Depth protocol
--------------

A point moves on a rising edge of ``clk`` at which ``dep_valid`` and
``dep_ready`` are both 1. ``dep_valid`` and ``dep_data`` are registered.
``dep_ready`` may change in any cycle, and the point on the port is held until it
is taken. Points leave in raster order, one per grid point of the stripe.

Register protocol
-----------------

A request is taken on a rising edge of ``cfg_clk`` at which ``reg_req`` is 1,
``reg_ack`` is 0 and the ``cfg_clk`` domain is not in reset. ``reg_ack`` is 1 in
the cycle after that edge, with ``reg_rdata`` valid for a read (0 for a write), and
the request is complete at the edge that ends the ``reg_ack`` cycle. The requester
holds ``reg_we``, ``reg_addr`` and ``reg_wdata`` stable until then. It may keep
``reg_req`` at 1 and change the fields at that edge to present the next request,
which is taken at the following edge, so the port takes at most one request every
two cycles. A request held through a reset is taken after the reset ends.
``reg_rdata`` is 0 in every cycle other than the ``reg_ack`` cycle of a read.

A write to a RW register lands in the edge that ends its ``reg_ack`` cycle, so
the next request already sees it. A write to ``COMMIT`` or ``ERROR`` acts in the
edge that takes it, and so does a write to ``STATUS`` with bit 1 at 1, which
clears ``DONE``. A write to ``ID`` or an unmapped address does nothing, and a
read of ``COMMIT`` or of an unmapped address returns 0. All of them are
acknowledged. Bits of ``reg_wdata`` outside a register's fields are ignored.

Registers
---------

======= ========= ===== =========== ==================================================
Address Name      Kind  Default     Fields
======= ========= ===== =========== ==================================================
0x00    ID        RO    0x51504405  [31:8] identifier 0x515044, [7:0] revision
0x04    WIDTH     RW    256         [8:0] quad cells per row, a multiple of 4, 16 to 256
0x08    HEIGHT    RW    3072        [12:0] quad rows, even, 12 to 8190
0x0C    PASSES    RW    8           [3:0] diffusion passes; 9 to 15 act as 8
0x10    SHIFTS    RW    0x00000A02  [2:0] RANGE_SHIFT, [11:8] CONF_SHIFT
0x14    RANGE0    RW    0xC9D7E5F3  entries 0 to 3, entry ``i`` in bits [8i+7:8i]
0x18    RANGE1    RW    0x919FADBB  entries 4 to 7
0x1C    RANGE2    RW    0x59677583  entries 8 to 11
0x20    RANGE3    RW    0x212F3D4B  entries 12 to 15
0x24    COMMIT    WO    0           any write copies WIDTH to RANGE3 to the committed set
0x28    STATUS    RO,   0           [0] BUSY, a stripe is in progress (RO); [1] DONE, a
                  W1C               stripe has ended since the last clear (W1C)
0x2C    ERROR     W1C   0           [0] SOF_ERR, [1] EOL_ERR, [2] EOF_ERR; write 1 to clear
======= ========= ===== =========== ==================================================

``ID`` reads the revision of the die in its low byte, 0x05 for release 1.6
(see Revisions for the other releases).

Reads of the RW registers return the values written, not the committed set. The
default range table is ``243 - 14 i`` for entry ``i``.

The copy to a stripe brings each size into its range, so a stripe runs with
legal sizes whatever was committed:

============ =====================================================================
Register     Size that the stripe receives
============ =====================================================================
``WIDTH``    256 for 256 to 511, 16 below 16, otherwise rounded down to a multiple of 4
``HEIGHT``   12 below 12, otherwise rounded down to an even value
``PASSES``   8 for 8 to 15
============ =====================================================================

Legal values pass unchanged, and reads still return the value written.

The committed set is what the next stripe receives. It is reset to the defaults
by ``cfg_rst_n`` and is loaded only by a write to ``COMMIT``, in the edge that
takes the request. A stripe copies the committed set as it stands in the
``cfg_clk`` edge that answers the stripe's request for it, so an update written
and committed before that edge is used whole, and one committed after it waits for
the next stripe. The copy is answered after the take of the ``pix_sof`` cell and
before the take of the stripe's second cell.

Requests that meet
------------------

=========================================== =================================================
Case                                        Outcome
=========================================== =================================================
Write to a RW register during a stripe      changes the working value only
Read of a RW register after a write         returns the new value
COMMIT during a stripe                      used from the next stripe on
COMMIT in the edge that answers a copy      the stripe gets the set from before the COMMIT
COMMIT with nothing written since the last  changes nothing, because the committed set
                                            already equals the working values
Read of STATUS                              the synchronized ``BUSY``, at most four
                                            ``cfg_clk`` cycles old
Error event in the edge of a read of ERROR  the read returns the bits from before the event
Error event in the edge of a W1C write      the bit stays set
W1C write while an event is on its way      the bit is set again when the event arrives
Request in the first cycle after cfg_rst_n  taken at the edge that ends the cycle, with every
                                            register at its default, and STATUS reads 0 for
                                            requests taken at the first two edges
Write whose ``reg_ack`` cycle ends in reset acknowledged, and lost with every other register
                                            value
Cell in the first cycle after rst_n         not taken, because ``pix_ready`` rises at the
                                            edge that ends the cycle. From then on cells are
                                            taken and discarded until one has ``pix_sof``
``cfg_rst_n`` during the copy               the stripe gets the old set or the defaults,
                                            never a mixture (see below)
=========================================== =================================================

An error event reaches ``ERROR`` through a toggle crossing. Its bit is set at
most 16 ``clk`` cycles and four ``cfg_clk`` cycles after the edge that takes the
offending cell. An event that follows another by less than 16 ``clk`` cycles
waits for the end of that time, and is sent with any others that came in it.
The 16-cycle hold is shared by the three bits of ``ERROR``. Each toggle level
is held for 16 ``clk`` cycles and must be seen by two ``cfg_clk`` edges.

The ``cfg_clk`` period must be at least one ``clk`` period and shorter than
eight (the specified clocks give 5.5). The upper bound lets two ``cfg_clk``
edges see every toggle level. The lower bound holds because a reset of
``cfg_clk`` must reach the ``clk`` side of the crossings before the register
port leaves it.

End of a stripe
---------------

``BUSY`` in the ``clk`` domain rises at the edge that takes the ``pix_sof`` cell
and falls at the edge at which ``pix_ready`` rises after the stripe's last cell.

``DONE``, bit 1 of ``STATUS``, lets software tell that a stripe has ended even
when the stripe starts and ends between two reads of ``BUSY``. On a
minimum-size stripe of 16 x 12 cells with two passes, ``BUSY`` reads 1 for
about 100 ``cfg_clk`` cycles, and software may poll less often.

The end of every stripe crosses into ``cfg_clk`` as an event of its own,
sent at the ``clk`` edge at which ``BUSY`` falls in the ``clk`` domain, and
sets ``DONE`` at the third ``cfg_clk`` edge after that ``clk`` edge (the fourth
if a synchronizer takes an extra edge). That is the edge at which ``BUSY``, as
a read of ``STATUS`` would return it, first reads 0. When the next stripe's
``pix_sof`` cell waits at the port, ``BUSY`` in the ``clk`` domain is low for
one to three ``clk`` cycles and a read may never return it as 0, but the end
still sets ``DONE``. An end that comes less than 16 ``clk`` cycles after
another, which only a reset of ``clk`` can cause, waits for the end of that
time and then crosses as an event of its own. From then on ``DONE``
reads 1, through any number of later stripes, until it is cleared. A write to
``STATUS`` with bit 1 at 1 clears it in the edge that takes the write. A write
with bit 1 at 0 does nothing, and every other bit of a write to ``STATUS`` is
ignored. A clear taken while a stripe runs leaves ``DONE`` at 0 until that
stripe ends, and the stripe's end then sets it.

A read of ``STATUS`` therefore returns ``DONE`` 1 from the edge after the one
that sets it.

Requests that meet on ``DONE``:

=========================================== =================================================
Case                                        Outcome
=========================================== =================================================
Read of STATUS taken in the edge that sets  returns ``DONE`` 0, the bit from before the edge.
``DONE``                                    The next read returns ``DONE`` 1
Clear taken in the edge that sets ``DONE``  ``DONE`` stays 1
Clear while ``DONE`` is 0 and no stripe     changes nothing, and the next stripe sets ``DONE``
runs                                        when it ends
Clear while a stripe runs                   ``DONE`` reads 0 until the stripe ends, and is set
                                            at the end
``BUSY`` rises in the cycle after a clear   ``DONE`` stays 0 and is set when that stripe ends
Stripe ends while ``DONE`` is 1             ``DONE`` stays 1
Clear while an end is on its way to         ``DONE`` is set again when the end arrives, as
``cfg_clk``                                 for an ``ERROR`` bit
Clear in the first cycle after              taken at the edge that ends the cycle. ``DONE``
``cfg_rst_n``                               is already 0 and stays 0, because an end can set
                                            it at the third edge at the earliest
Clear in the first ``cfg_clk`` cycle after  clears ``DONE`` if the aborted stripe's
``rst_n``                                   end has already set it. If that end has not yet
                                            reached ``cfg_clk``, or sets ``DONE`` in the
                                            clear's edge, ``DONE`` is 1 after it
=========================================== =================================================

Resets
------

A reset is asserted by its pin going low and counts from the first clock edge of
its domain at which the internal reset is seen. The internal reset follows the pin
by two to three edges, through the ``reset_sync`` and two more flops, and ends
four edges after the pin rises (five if the synchronizer takes an extra edge).
The first cycle after a reset is the cycle that follows that edge. The minimum
reset length is 4 cycles of the domain's clock. During reset ``pix_ready``,
``dep_valid`` and ``reg_ack`` are 0.

No transfer moves from the first edge at which the domain's logic takes its
reset. Count the ``clk`` edges after ``rst_n`` falls as E1, E2 and E3. The last
cell or point can move at E2, and ``pix_ready`` and ``dep_valid`` are 0 in the
cycle that ends at E3, the first edge at which the logic takes its reset (each
one edge later if the synchronizer takes an extra edge). A point offered on a
stalled depth port at E2 is withdrawn there without being taken, and is lost
with the stripe. The register port refuses a request at the first ``cfg_clk``
edge at which its logic takes its reset in the same way.

A reset of ``cfg_clk`` also clears the ``clk`` side of the error and stripe-end
crossings, so ``clk`` must run from the fall of ``cfg_rst_n`` until four
``cfg_clk`` cycles after its rise. If it does not, an event sent before the reset can set its
``ERROR`` bit after it. Events in that window, and in the three ``clk`` cycles
after it, are lost.

A reset of ``clk`` alone aborts the stripe. Results not yet taken are lost, the
configuration in the ``clk`` domain is dropped, and after the reset the pixel port
takes and discards cells until the next ``pix_sof``. The register port, the
committed set and ``ERROR`` are not touched, and ``BUSY`` reads 0 within four
``cfg_clk`` cycles.

A reset of ``cfg_clk`` alone returns every register and the committed set to the
defaults and clears ``ERROR``. The running stripe finishes with the copy it holds.
If the reset meets the copy for a starting stripe, the outcome depends on the
first ``cfg_clk`` rising edge X after ``cfg_rst_n`` falls, counted from the edge A
that answers the copy (the edge that loads the transfer register):

======================= =================================================
X                       The stripe receives
======================= =================================================
A - 1 or later          the set committed before the reset
A - 2                   as for A - 3, or as for A - 1 if the reset
                        synchronizer takes an extra edge
A - 3 or earlier        the set committed when the copy is answered after
                        the reset, which is the defaults unless software
                        commits again
======================= =================================================

A reset of ``rst_n`` alone during the copy drops it, and the next stripe receives
the set committed at the edge that answers its own copy.

``cfg_rst_n`` clears ``DONE``. ``BUSY`` reads 0 for requests taken at the first
two edges after a reset of ``cfg_clk``, so a stripe that runs through that reset
reads ``BUSY`` 1 afterwards and sets ``DONE`` when it ends. A reset of ``clk``
alone aborts the stripe and ends ``BUSY``, and the aborted stripe sets ``DONE``
by the same rule as a finished one, counted from the first ``clk`` edge at which
the logic takes its reset. ``DONE`` does not tell a finished stripe from an
aborted one. The first ``cfg_clk`` cycle after a reset of ``clk`` is the one
that follows the first ``cfg_clk`` edge after the ``clk`` domain's internal
reset ends. The reset of ``cfg_clk`` also holds the ``clk`` side of the
stripe-end crossing, from two to three ``clk`` edges after ``cfg_rst_n`` falls
until two to three ``clk`` edges after the ``cfg_clk`` domain's internal reset
ends. A stripe that ends in that window leaves ``DONE`` at 0, and a later end
sets it.

Revisions
---------

Each release of the block has one value of ``ID``:

======= ======== =========== ==========================================
Release Revision ``ID``      Layers
======= ======== =========== ==========================================
1.0     0x01     0x51504401  all
1.1     0x01     0x51504401  all
1.2     0x01     0x51504401  all
1.3     0x03     0x51504403  metal only, a metal version of release 1.2
1.4     0x04     0x51504404  all
1.6     0x05     0x51504405  all
======= ======== =========== ==========================================

Release 1.3 is release 1.2 changed in metal alone, and it added ``DONE`` with
the same function that release 1.4 has. A read of ``STATUS`` therefore gives
the same result on both. On a die that reads revision 0x01, bit 1 of
``STATUS`` reads 0 and a write to ``STATUS`` does nothing.

Every metal version of a release moves at least one revision bit to its high
tie, and each later version moves one more, so that ``ID`` tells every metal
version of the die apart. The metal versions of revision 0x04 set bits 3 to 7
in turn, so the first reads 0x0C and the second 0x1C. The metal versions of
revision 0x01 set bits 1 to 7 in the same way (0x03 is the first), so every one
of them has bit 0 set, and no revision of release 1.4 or of its metal versions
can repeat one of their values.

There is no release 1.5. Release 1.6 changes the function of release 1.4 in
three rules (see Registers, Resets and End of a stripe), so it takes revision
0x05 on all layers. Its metal versions set bits 3 to 7 in turn, so the first
reads 0x0D and the second 0x1D. Each of them has bit 0 set and bit 1 clear,
so none can repeat a value of revision 0x01, 0x04 or their metal versions.
