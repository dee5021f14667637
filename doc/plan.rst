Belinda-QPD specification
=========================

Belinda-QPD turns the raw data of a quad-pixel sensor into a field of defocus
shifts with a confidence for every grid point. One quad cell enters per clock at
1.1 GHz. The engine bins the quad cells into five images on a grid of one point
per 2x2 quad cells, measures the horizontal and vertical phase shift at each grid
point by block matching, scores how far each measurement can be trusted, and
refines the shift field with up to eight passes of an edge-aware five-point
average. One 22-bit result leaves per grid point.

The design is one flat level, ``qpd``, with the top module ``qpd_top``. This
document is the specification that the reference model (``model/qpd_model.py``)
and the RTL both follow. Where the two disagree, this document decides.

Stripes and the grid
--------------------

A stripe is a frame of ``W`` quad cells by ``H`` quad rows, sent in raster order.
``W`` is a multiple of 4 from 16 to 256 and ``H`` is even, from 12 to 8190.
Both are taken from the registers ``WIDTH`` and ``HEIGHT``, and the markers on
the pixel port are checked against them.

The grid has ``Wg = W/2`` columns and ``Hg = H/2`` rows. Grid point ``(x, y)``
is binned from quad cells ``2x`` and ``2x+1`` of quad rows ``2y`` and ``2y+1``.
A pair is two neighbouring grid columns ``2q`` and ``2q+1``, and a grid row holds
``P = W/4`` pairs. Points leave in raster order.

Wherever a window reaches outside the stripe, the sample or field point is taken
from the nearest point inside it (edge replication), first along x, then along y.

Numeric formats
---------------

Every narrowing rounds half up and saturates. Round half up of a signed value
``v / 2^k`` is ``floor((v + 2^(k-1)) / 2^k)``. Saturation clamps to the range of
the narrower format.

===================== ================================ ==============================
Quantity              Format                           Rule
===================== ================================ ==============================
Sub-pixel             unsigned 10 bits                 TL, TR, BL, BR of ``pix_data``
Phase sample L R T B  unsigned 10 bits                 sum of 8 sub-pixels, ``(s+4)>>3``
Luma sample Y         unsigned 10 bits                 sum of 16 sub-pixels, ``(s+8)>>4``
SAD cost              unsigned 14 bits                 sum of 16 absolute differences
Shift sx, sy          signed 8 bits, 1/16 grid pixel   -128 to 127
Confidence            unsigned 6 bits                  0 to 63
Guide                 luma sample, 10 bits
Range table entry     unsigned 8 bits, 16 entries
Weight                unsigned 14 bits                 entry times confidence
===================== ================================ ==============================

Phase splitter
--------------

For each quad cell with sub-pixels ``TL = pix_data[9:0]``, ``TR = [19:10]``,
``BL = [29:20]`` and ``BR = [39:30]``:

* ``L = TL + BL``, ``R = TR + BR``, ``T = TL + TR``, ``B = BL + BR`` (11 bits).

Cells ``2x`` and ``2x+1`` of a quad row are added into pair sums ``Lh``, ``Rh``,
``Th``, ``Bh`` (12 bits each). On an even quad row the four pair sums of grid
column ``x`` are written to the pair memory ``u_pair`` at address ``x``. On the
following odd quad row they are read back and added to that row's pair sums, which
gives 13-bit sums of 8 sub-pixels. The luma sum is ``L8 + R8`` (14 bits, 16
sub-pixels). The five grid samples are then

* ``L = min(1023, (L8 + 4) >> 3)`` and likewise ``R``, ``T``, ``B``,
* ``Y = min(1023, (L8 + R8 + 8) >> 4)``.

Row store
---------

The four row macros ``u_row0`` to ``u_row3`` act as one memory of 64 words of
1024 bits, addressed by pair ``q``. A word holds two 512-bit column records,
column ``2q`` in the low half. A column record holds the recent history of each
image in that column:

======= ======== ================ ============ ======================
Image   Samples  Rows after        Bits         Used by
        kept     append of row n
======= ======== ================ ============ ======================
T       12       n-11 to n        [119:0]      vertical SAD
L       8        n-7 to n         [199:120]    horizontal SAD
R       8        n-7 to n         [279:200]    horizontal SAD
B       8        n-7 to n         [359:280]    vertical SAD
Y       9        n-8 to n         [449:360]    confidence, guide
======= ======== ================ ============ ======================

Within each field the oldest row sits in the lowest 10 bits. Bits 511:450 are
written as zero. The record occupies 128 bits of the column in each macro
(``u_row0`` holds record bits 127:0, ``u_row1`` 255:128 and so on), so the four
macros are always accessed together at one address.

Appending grid row ``n`` shifts each field down by one sample and puts the new
sample on top. Grid row 0 fills every row of the history with its own sample,
which gives the replication above the stripe. After the last grid row
``Hg - 1``, five more appends repeat the newest sample, which gives the
replication below the stripe. An append is a read of the word followed by a write
two clocks later.

The estimator works on centre row ``y = n - 5`` once row ``n`` is appended, and
reads every pair of that state in order. An interlock keeps the two in step. The
append of row ``n + 1`` to pair ``q`` waits until the estimator has read pair
``q`` of row state ``n``. The estimator's read of pair ``q`` for state ``n``
waits until the append of row ``n`` to pair ``q`` has been written. The macros
run in a fixed four-clock frame: append read, estimator read, append write,
estimator read. Each frame therefore has room for one append and two estimator
reads. During an odd quad row at full rate the appends need every frame, and the
estimator needs one read per frame for half of the grid row, so the interlock does
not stall the input.

Shift estimator
---------------

The estimator takes one column step every two clocks. For the centre point
``(x, y)`` the window is ``i, j`` in ``-2 .. 1``. For each candidate ``d`` in
``-4 .. 4``

* ``Cx(d) = sum |L(x+i+d, y+j) - R(x+i, y+j)|``
* ``Cy(d) = sum |T(x+i, y+j+d) - B(x+i, y+j)|``

with samples outside the stripe replicated. The best candidate ``d*`` of each axis
is the lowest cost. A tie goes to the candidate nearest zero, and then to the
negative one (the order of preference is 0, -1, +1, -2, +2, and so on).

The sub-pixel offset comes from the parabola through ``C(d*-1)``, ``C(d*)`` and
``C(d*+1)``. With ``num = C(d*-1) - C(d*+1)`` and
``den = C(d*-1) - 2 C(d*) + C(d*+1)``, the offset in sixteenths is

* ``o = floor((16 num + den) / (2 den))``, clamped to ``-8 .. 8``,
* ``o = 0`` when ``d*`` is -4 or +4, or when ``den = 0``.

The shift is ``s = 16 d* + o``, at most 64 in magnitude, saturated to 8 bits.
Because ``C(d*)`` is the least cost, ``|num| <= den`` and the clamp never acts on
legal inputs. The RTL computes ``o + 8`` as an unsigned five-bit quotient of
``16 num + 17 den`` by ``2 den`` in a five-step restoring divider.

Confidence unit
---------------

Luma gradients are ``gx(x, y) = Y(x+1, y) - Y(x-1, y)`` and
``gy(x, y) = Y(x, y+1) - Y(x, y-1)``. At window positions outside the stripe
the gradients are computed from replicated samples, so ``gx`` is 0 left and
right of the stripe and ``gy`` is 0 above and below it. Over the same 4x4
window the structure tensor's diagonal terms are ``Sxx = sum gx^2`` and
``Syy = sum gy^2`` (25 bits each). The score of an axis is
``min(63, (S + 2^(k-1)) >> k)`` with ``k = CONF_SHIFT`` (for ``k = 0`` the score
is ``min(63, S)``). The point's confidence is the lower of the two scores. The
guide of the point is ``Y(x, y)``.

Diffusion
---------

A pass computes a new shift field from the previous one (pass 0 is the
estimator's result). For each point and each axis ``a`` in ``{sx, sy}``:

* neighbours ``k`` are the centre ``C`` and ``N, S, W, E`` at ``(x, y-1)``,
  ``(x, y+1)``, ``(x-1, y)``, ``(x+1, y)``, replicated at the stripe's edges
  (a neighbour outside the stripe is the centre itself),
* ``idx_k = min(15, |g_k - g_C| >> RANGE_SHIFT)``,
* ``w_k = RANGE[idx_k] * c_k`` (14 bits), where ``c_k`` is the neighbour's
  confidence,
* ``num = sum w_k a_k`` (25 bits, signed) and ``den = sum w_k`` (17 bits),
* the new value is ``floor((2 num + den) / (2 den))``, saturated to -128 .. 127,
  and the old centre value is kept when ``den = 0``.

Confidence and guide pass through every pass unchanged. The result of pass
``PASSES`` leaves the engine, and with ``PASSES = 0`` the estimator's result
leaves directly (autofocus mode). Values of ``PASSES`` above 8 act as 8.

The RTL computes the quotient plus 128 as an unsigned eight-bit value of
``2 num + den + 256 den`` by ``2 den`` in an eight-step restoring divider, then
subtracts 128.

Field band and pass schedule
----------------------------

Every pass ``k`` (1 to 8) keeps two lines of its input field in a line buffer, and
reads its south neighbour from the stream of the pass before it. Line ``y`` of a
pass's input lives in slot ``y mod 2``. Macro ``u_band(m)`` (``m`` = 0 to 3) holds
the buffers of passes ``2m+1`` and ``2m+2`` at word addresses ``128 (k-1 mod 2) +
64 slot + q``. A word holds the two points of pair ``q``, column ``2q`` in bits
31:0. A point is ``{guide[9:0], conf[5:0], sy[7:0], sx[7:0]}`` from bit 31 down.
Macro ``u_band4`` is a ring buffer of 512 points between the estimator and pass 1.
The five macros hold 16 buffer lines and a four-line ring, 20 lines of 128 points.

The passes move in lock-step frames of ``F`` clocks, ``F = 4`` for two or three
lanes and ``F = 8`` for one. In each frame that is issued, every active pass
updates one point, and the lanes do one update per clock. Pass ``k`` is handled
by lane ``(k-1) mod LANES``. In issued frame ``f``, pass ``k`` works on raster
index ``p = f - k (Wg + D)`` if ``-Wg <= p < Wg Hg``. Indices below zero are the
pass's warm-up row, in which it only stores line 0 of its input. ``D`` is the
pass lag beyond one line, the smallest even number of frames with
``D F >= LANE_LAT + F``, where ``LANE_LAT`` is the lane latency in clocks. The
extra frame covers a pass that issues late in its frame, which matters with one
lane.
The result of pass ``k`` for index ``p`` is consumed as the south neighbour by
pass ``k+1`` exactly ``D`` issued frames later, through a FIFO of ``D`` entries.

Each pass makes three accesses per pair of points: a read of the centre word one
pair ahead (for the east neighbour), a read of the north word, and a write of the
south word into the slot of the north line. Macro ``m`` gives phases 0 and 1 of
every frame to pass ``2m+1`` and phases 2 and 3 to pass ``2m+2``, so no macro is
accessed twice in a clock. An RTL assertion checks this and that no FIFO
overflows.

A frame is issued when the ring holds point ``f`` (or ``f`` is past the last
point) and the output FIFO has room for every result in flight.

The ring is the only buffer between the estimator and the passes, and its
back-pressure reaches the input through the row store. The row store starts an
estimator row only when the ring has room for the whole row beyond the rows
already started. A row that cannot start holds the estimator's reads, the
interlock then holds the appends, the splitter's append queue fills, and
``pix_ready`` falls. This path carries every slow-down of the passes to the input:
a stalled output, one lane (a point every eight clocks), and a narrow stripe. The
estimator writes the ring through a one-word buffer and yields to the pass
scheduler's read, which has fixed phases. The scheduler
never inserts an idle frame at a line end, so at full width with eight passes and
two lanes a point leaves every four clocks, which is the input rate. With
``PASSES = 0`` the engine takes one quad cell every clock at every lane count.
A stripe's wavefront runs ``Wg Hg + 8 (Wg + D)`` frames.

Depth output
------------

Results enter a FIFO of 16 entries. The output register holds the point on
``dep_data`` with ``dep_valid``. A point is taken in a cycle in which both
``dep_valid`` and ``dep_ready`` are 1, and the next point is loaded in that cycle.
``dep_ready`` selects load or hold on the output register and pops the FIFO, and
reaches nothing else. Back-pressure reaches the engine only through the FIFO's
registered almost-full flag. ``dep_sof`` marks the stripe's first point,
``dep_eol`` the last point of each grid row and ``dep_eof`` the last point.

Pixel input and stripe sequence
-------------------------------

``pix_in`` is a skid buffer with a registered ``pix_ready``. While no stripe is in
progress, it accepts and discards every quad cell until one arrives with
``pix_sof``. That cell starts a stripe. It is held while the configuration is
copied into the ``clk`` domain, and then passed on. The cells of a stripe are
counted by position, and the markers are checked against the count: a mismatch
sets a sticky bit in ``ERROR`` and the count is kept. A stripe ends with its
counted last cell. The next stripe is accepted only once the whole engine has
drained, so the configuration of a stripe never mixes with that of the next.

Clocks, resets and modes
------------------------

======== ======== ========= ====== ===========================================
Clock    Port     Period    Mode   Notes
======== ======== ========= ====== ===========================================
clk      clk      909 ps    func   main clock, from the sensor
cfg_clk  cfg_clk  5.0 ns    func   register port, asynchronous to clk
both     same     10 ns     shift  driven by the tester, timed together
======== ======== ========= ====== ===========================================

``rst_n`` resets the ``clk`` domain and ``cfg_rst_n`` the ``cfg_clk`` domain.
Each is captured by a ``reset_sync`` (two flops with asynchronous clear and a
synchronous release) followed by two ordinary flops, so that every other flop of
the domain enters and leaves reset on the same clock edge. Flops otherwise use a
synchronous reset. While a domain is in reset its handshake outputs
(``pix_ready``, ``dep_valid``, ``reg_ack``) are held low by flops on the port's
own clock. ``pix_ready`` and ``dep_valid`` are cleared from the first of the two
ordinary flops (``rst_early``), one edge ahead of the rest of the domain, so no
cell or point moves at the edge at which the logic behind them enters reset.
``reg_ack`` needs no such flop, because the register port's take is gated by its
internal reset. Every flop leaves reset at the same edge.

A reset of ``clk`` alone aborts the stripe, empties the engine and keeps the
committed configuration, which is copied again at the next ``pix_sof``. A reset of
``cfg_clk`` alone returns the registers to their defaults and lets the running
stripe finish with the copy it holds. The copy is taken in one ``cfg_clk`` edge
into a transfer register that no reset clears, so a stripe always receives one
complete committed set. The same edge brings ``WIDTH``, ``HEIGHT`` and ``PASSES``
into their ranges (Belinda-QPD interface, Registers), so every unit derives the
stripe's geometry from legal sizes and the units cannot disagree about it.

Modes are ``func`` and ``shift``. In ``shift``, ``scan_en`` is 1, every clock gate
passes the clock, and eight chains of equal length (within one flop) shift at
100 MHz. A chain that passes from one clock domain to the other does so through a
lockup latch, except at a spare flop that a metal-only change puts to use: the
spare clusters hold no latch, so that step runs through a line of spare cells
whose hold is timed (see Metal-only changes). The reset synchronizers' asynchronous flops and the unused spare
flops (see Spare cells and metal-only changes) are the only flops outside the
chains.

Clock gating
------------

Gating is in two levels, all through ``clock_gate``, which wraps the kit's ICG.
A unit gate at the root of each unit is off while the unit is idle. Register-group
gates inside a unit follow the pipeline valids. Every gate's enable comes straight
from a flop that is computed a cycle ahead from registered state, and no port
reaches a gate's enable through logic. The enable flop of a gate whose registers
need a reset resets to 1, so that the gate is open during reset. Group enable
flops run on the unit's parent clock, except behind the pass gate described
below.

The pass scheduler has two unit gates on the root clock. Its unit gate drives
the frame sequencer, the stripe and point registers, ``busy``, the ring
registers at ``u_band4`` and the result registers, which also run in autofocus
mode. The pass gate drives the eight pass buffers, the lag FIFOs, the lane
result holds and the line buffer registers. Its enable flop resets to 1, so the
gate is open from the second clock of a reset to the first clock after it. It
is open in the init clock of a stripe and the clock after it, and while a
stripe with passes is busy, up to the clock after ``busy`` falls. The capture
strobes and operand selects of the pass buffers, the FIFO write selects and the
line buffer enable flops run on the pass clock, because they are idle whenever
it stops. The pass state gates keep their enable flops on the root clock,
because their enable must already be set in the init clock and the pass clock
gives its first edge at the end of that clock. The lane result hold gates are
enabled by the lanes' output valids.

With ``PASSES = 0`` (autofocus mode) the lanes, the line buffer macros
``u_band0`` to ``u_band3`` and everything behind the pass gate are gated off.
The pixel input, the splitter, the row store, the estimator, the confidence
unit, the ring and the depth output run as they do in a stripe with passes.

Power by workload
~~~~~~~~~~~~~~~~~

The power of the testbench's three workloads at TT, on the final netlist of
R15 with its extracted parasitics and the bench's activity (every pin
annotated), is given below in mW. ``make power`` writes it. The macro figures
are estimates, because the macros have typical-only views. The ratios count
standard cells only.

===================================== ========= ============= ==============
Group                                 Workload  Idle          Autofocus
===================================== ========= ============= ==============
Clock tree (gates and clock buffers)  10.76     2.04          5.31
Hold buffers                          0.36      0.01          0.20
Diffusion lanes (two)                 10.38     0.08          0.08
Shift estimator                       2.51      0.05          3.96
Pass scheduler and pass buffers       2.41      0.04          0.65
Confidence unit                       0.85      0.08          1.30
Row store                             0.66      0.13          0.98
Phase splitter                        0.59      0.10          0.92
Other units                           0.59      0.14          0.52
Standard cells                        29.10     2.68 (9.2%)   13.92 (47.8%)
Macros (estimate)                     33.89     22.00         22.06
===================================== ========= ============= ==============

The autofocus window is shorter than the workload's for the same stripe, so
the front-end units show more power in autofocus than with passes.

On the release 1.1 tree (R25, the release run, with the same workloads and
method) the standard cells draw 23.51 mW in the workload, 2.12 mW in idle
(9.0%) and 11.71 mW in autofocus (49.8%). Of that, every clock cell together
(gates, trunk, leaf buffers and pads, by ``scripts/clock_breakdown.tcl``)
draws 5.18, 1.50 and 3.14 mW. The clock power that runs in every workload, the trunk and the unit
gates' clock pins, weighs on the autofocus ratio, which passes by 0.2 points.

Floorplan
---------

The block is a 1.4:1 rectangle, sized once at RTL freeze from the synthesis of
the frozen RTL, so that the standard cells and the macros fill 56% of the core.
With two lanes the synthesized cells took 10,594 um² and the ten macros
10,017 um². Solving (1.4 H - 4.32)(H - 4.32) = 20,611 / 0.56 um² for the die
height H, and rounding to whole rows (0.27 um) and sites (0.054 um), gives a die
of 232.092 x 165.78 um (38,476 um²) and a core 2.16 um inside it. This outline
is frozen. The floorplan script sets it, reports the starting utilization and
stops above 56.5%. The RTL with the pass gate synthesizes to 10,579 um², which
is 56.0% of the core. The macros stand in columns flush with the north and
south core edges, in data-flow order from west to east:

========== ================ ====== ======= ==================================
Macro      Type             Edge   Orient  Neighbour across its pin channel
========== ================ ====== ======= ==================================
u_pair     128x64 two-port  south  R180    pixel input, west strip
u_row0     64x256           north  MY      u_row1, 18 um channel
u_row1     64x256           north  R0      u_row0
u_row2     64x256           south  R180    u_row3, 18 um channel
u_row3     64x256           south  MX      u_row2
u_band0    256x64           north  MY      u_band1, 10 um channel
u_band1    256x64           north  R0      u_band0
u_band2    256x64           north  MY      12 um strip at the east edge
u_band4    256x64           south  R180    u_band3, 10 um channel
u_band3    256x64           south  MX      u_band4
========== ================ ====== ======= ==================================

The macro pins lie on one side edge on M4. Each row-macro pair faces a shared
channel, which holds the registers at both pin edges, and the south macros are
mirrored about the x axis so that their read data, in the lower quarter of the
macro, sits next to the corridor between the north and south columns. The
estimator and the confidence unit take the centre column between the row and band
macros, and the lanes and the pass buffers sit in the corridor beside the band
macros. The pixel pins are on the west edge at mid height, the depth pins on the
east edge, the register port, the clocks and the resets on the north edge above
the centre column, and the scan pins on the south edge below it.

The power grid has M1 and M2 rails, M8 straps on the rails every 5.4 um and
M9 straps, 1.6 um wide, every 10.8 um, which are the block's supply pins. Via
stacks from M2 to M9 stand at the M9 straps, with their cuts 114 nm apart,
because V8 needs 57 nm between 40 nm cuts. Each M8 strap reaches M9 through
the stack of the rail beneath it. Each macro is reached by a pair of
M5 straps just inside its side edges, joined to M8. Signals use M2 to M7, and the
clock tree M4 to M7.

Spare cells and metal-only changes
----------------------------------

A logic fault that is found after the base layers are made can be mended in
metal alone only if the cells that the change needs are already on the die.
The block therefore carries clusters of spare cells spread over the core, and
it takes its revision from tie cells that a change of metal can swap.

Spare clusters
~~~~~~~~~~~~~~

Each cluster holds 19 LVT cells, 17 for logic and two ties, all of types that
the design already uses:

========= ===== ========== ==============================================================
Cell      Count Width (um) Use in a change
========= ===== ========== ==============================================================
INVx1     4     0.162      inversion, or an AND with a NAND
NAND2x1   2     0.324      NAND, or an AND with an inverter
NOR2x1    2     0.324      NOR, an OR with an inverter, or an inverter with one input low
AOI21x1   2     0.432      and-or term, a NAND with ``B`` low, or a NOR with ``A2`` high
OAI21x1   2     0.432      or-and term, a NAND with ``A2`` low, or a NOR with ``B`` high
XOR2x2    1     0.594      XOR, or an inverter with ``B`` on the TIEHI
BUFx2     2     0.270      drive, or delay for hold
SDFHx1    1     1.350      an added register
ICGx3     1     1.080      an added clock gate
TIEHIx1   1     0.162      a constant 1 for a change
TIELOx1   1     0.162      holds every input of the cluster
========= ===== ========== ==============================================================

A cluster takes 7.560 um of row (2.041 um²), laid in three abutting rows of at
most 2.7 um, and its cells step over any tap cell in their way. Three short
rows let a cluster stand in the 10 um channels between band macros. The
cluster's TIELOx1 drives all 35 spare inputs of the cluster, the clock, data,
scan and enable pins of the flop and the gate included. The kit's Liberty gives
TIELOx1 no capacitance or fanout limit and the constraints set no maximum
fanout, so these nets break no electrical limit. The TIEHIx1 output is left
free for a change to use, and no spare output is connected. The spare flop and
the gate thus have no clock and no timing path.

The instances are named ``spare_<column>_<row>_<cell>_<n>``, after the column
and row of the grid point that the cluster belongs to, both counted from 0.
``<n>`` counts each cell type within the cluster from 1, so
``spare_03_05_NAND2x1_2`` is the second NAND2x1 of the cluster at column 3,
row 5. The tie-low net is ``spare_<column>_<row>_low``.

The placement stage creates the clusters after the tie splitting and the port
buffers, so the tie splitting never sees them, and fixes them (FIRM) before
global placement. Every spare except the flop and the gate is dont_touch, and
so is each tie-low net. The flop and the gate are left free, because a
dont_touch flop stops the tree builder. The stitcher and the clock-tree
scripts skip every instance whose name begins with ``spare_``. The project's
gating, four-state, power, scan shift, scan timing, clock-tree and floorplan
checks take the spares from the spare list, not from the name, and leave them
out of their counts. A spare that a change uses is off the change's list, so
these checks count it as a design cell. The gating ratio thus counts the
design's own flops only. No
stage removes, resizes, moves or stitches a spare. From placement on, each
stage checks every spare against the list that placement writes
(``3_place_spares.csv``): the same cell, place, orientation and fixed status,
every input on a tie-low net and no load. A stage stops on any difference.
The power figures include the spares, which are cells of the netlist. The
final stage writes the list of spares (``6_final_spares.csv``), which the
hand-off carries.

Cluster placement
~~~~~~~~~~~~~~~~~

The 227.772 x 161.460 um core is divided evenly into 12 columns by 9 rows
(18.98 x 17.94 um), and a cluster stands at the centre of each. A cluster is
kept out of the following areas, measured from the macro's edge:

* every macro with a 2.5 um halo, which takes in the strip in front of the pin
  edge where the macro pins' escapes and the router's access to them lie (the
  flow also keeps out that strip, 2.5 um deep and 2 um past each end, which
  lies inside the halo),
* the corridor of the clock trunk, within 8 um in x of the mean of the
  ``clk`` and ``cfg_clk`` pins (x = 135.900 and 135.516 um on the die) and
  north of the core's middle, to keep fixed cells off the trunk's path from
  the clock pins to the core's centre. In R27 it moved only the five clusters
  of column 7 from the middle row northwards.

A cluster that falls in one of them is tried at offsets of up to 10 um along
each axis, in steps of 1 um in x and four rows in y, nearest first. Its grid
point is dropped when none fits.

The channels between the macros are closed by the core's edge and run 42 to
47 um deep, so a cluster kept out of the whole channel would leave its far end
more than 25 um from any spare. Clusters therefore stand inside the 18 um and
10 um channels and the 12 um strip east of ``u_band2``, beside the halos.

The spares must take 1% to 2% of the standard-cell area. R25's final netlist
has 12,415 um² of standard cells, which allows 124 to 248 um², or 61 to 121
clusters of 2.041 um². In the placement stage of R27, 94 clusters were placed
and 14 of the 108 grid points dropped, and the 1,794 spare cells, the
``spare_rev`` ties included, took 192.2 um², 1.61% of the other cells' area.
The starting utilization of the section Floorplan and the floorplan script's
stop above 56.5% are judged on the synthesized cells and the macros, before
the spares exist. The spares add about 0.5 points of the core, and no limit of
the specification judges the placed utilization.

Every row position must lie within 25 um of a cluster's centre, so that a
change finds its cells next to the logic that it mends. The placement stage
measures the straight distance from every row position, sampled each um along
every row, to the nearest cluster centre, and it stops above 25 um. The
largest distance in R27 was 14.3 um, at x = 2.2 um, y = 36.5 um. This check
guarantees one cluster, while the added wire runs in x and y, out and back,
and a larger change needs several clusters. On the full grid every row
position has two clusters within 25 um of wire in x and y, and four within
28 um. Moved and dropped points lower these counts near the macros, where the
wide buses run. A change therefore finds its own clusters in the Map step and
is judged by timing before it is routed.

Revision
~~~~~~~~

``ID[7:0]`` is the revision, and ``ID[31:8]`` the block identifier 0x515044
(Belinda-QPD interface, Registers). The register port builds the revision from
eight tie cells of the kit, ``u_rev_tie_0`` to ``u_rev_tie_7``. In revision
0x05 ``u_rev_tie_0`` and ``u_rev_tie_2`` are TIEHIx1_ASAP7_75t_L and the other six are
TIELOx1_ASAP7_75t_L, so ``ID`` reads 0x51504405. Synthesis keeps each tie as a cell, which
gives each bit a net of its own into the read multiplexer, and the placement
stage stops unless it finds all eight, each with its own loads. The placement
stage sets them and their nets dont_touch before the tie splitting, so that
they keep their loads. After global placement it puts each of them at the
centre of its bit's loads, abuts a tie of the other value
(``spare_rev_<bit>``, output free, dont_touch) and fixes both. The
``spare_rev`` ties are spares like the clusters' cells: the spare list and
every stage's spare check include them, and they count in the spare area.

A revision change moves a bit's net from its tie to the neighbour, which is a
change of metal alone. Both ties and the bit's net are dont_touch, so the
change clears and sets it again as the Reconnect step below does for a
cluster. The pair then stands the other way round. The free tie of that bit
is ``u_rev_tie_<bit>``, which the change's spare list carries in place of
``spare_rev_<bit>``, and a later change can move the bit back. The RTL patch
of such a change swaps the cell of ``u_rev_tie_<bit>``, while the layout
drives the bit from ``spare_rev_<bit>``. Equivalence then compares the tie
cells by their Liberty function (constant outputs), not by instance name, and
the change's gate-level simulation reads ``ID``.

Every metal-only change moves at least one revision bit, so that ``ID`` tells
each metal version of the die apart. Bits only move from the low tie to the
high tie, and each later version moves one more, because a change that undid
another would read a revision that has already been used. The metal versions
of base revision 0x04 set bits 3 to 7 in turn, so the first reads 0x0C and the
second 0x1C. Those of base revision 0x01 set bits 1 to 7 (release 1.3 reads
0x03), so each of them has bit 0 set and none can equal a revision of release
1.4 or of its metal versions. The metal versions of base revision 0x05 set
bits 3 to 7 in the same way (0x0D first, then 0x1D), so each keeps bit 0 set
and bit 1 clear. A change's patch changes the value that the
testbench expects, and Belinda-QPD interface (Revisions) gives the revision of
each release.

Release 1.3
~~~~~~~~~~~

Release 1.3 (revision 0x03, commit 536b0f9, R39) added ``DONE`` to release
1.2 in metal alone, on two spare flops, and moved ``ID[1]`` to
``spare_rev_1`` (see Worked case: a sticky status bit). Its patches, moves
file and sign-off configuration build from that commit and are not at the
head of main.

Revision 0x05
~~~~~~~~~~~~~

Revision 0x05, release 1.6, is built on all layers. Revision 0x04 (release
1.4) carried ``DONE`` in the RTL with the function of revision 0x03, set by the
fall of the synchronized ``BUSY``. Revision 0x05 sets ``DONE`` from an event of
its own for the end of each stripe (Belinda-QPD interface, End of a stripe),
brings the committed sizes into range at the copy and closes the pixel and
depth ports one edge ahead of the reset.

The stripe-end event crosses as the error events do. ``pix_in`` flags the
``clk`` edge at which ``stripe_busy`` falls (the end of the drain, or the first
edge of a reset of ``clk`` during a stripe). ``cfg_sync`` turns that flag into a
toggle (``end_toggle``) with the 16-cycle hold of the error events
(``end_pending``, ``end_hold``), cleared only by the synchronized ``cfg_rst``.
On the ``cfg_clk`` side a two-flop synchronizer (``u_end_sync``) and
``end_prev`` give a one-cycle pulse, which sets ``done`` in ``reg_port``. These
registers are ordinary scan flops. The stitcher treats them like every other
register of their clock, and every change of clock domain in a chain passes a
lockup latch as before. The floorplan and scan check's exception for a
latch-free domain change at a used spare flop therefore applies only to a
metal-only change.

``make signoff`` builds revision 0x05 alone and runs ``signoff/qpd.toml``
beside every own check. It runs no metal-only change. The hand mutants of
``tests/done_mutants.txt`` cover the ``DONE`` logic and the stripe-end
crossing on the testbench (``make done-mutants``).

Metal-only changes
~~~~~~~~~~~~~~~~~~

Only a release built with the spares can take a metal-only change. Release 1.1
has none. Release 1.2 (R28, R30, R31) is the first built with them, and release
1.4 carries them with the same recipe. In ASAP7 the
base layers are the cells' own layers up to M1 (active, gate, contacts and the
M1 inside each cell), and a metal-only change keeps every cell where it is. It
rewires signals on V1 and M2 to M7, with clocks on M4 to M7 as before. The
power grid stays as it is: the M1 and M2 rails, the via stacks, the macro
straps on M5 and the straps on M8 and M9. M1 carries no routed wire. In R25's
DEF all 249,364 M1 shapes of signal nets are the lower pads of V1 vias, drawn
on the cell pins that the vias land on.

The M1 mask is made with the base layers. Every V1 pad of the release must
therefore stay, and a pad that a change adds must lie inside the M1 of the pin
that it lands on or be exactly a pad of the release. The merged M1 mask then
stays the same. Sign-off's ``base_layers`` compares cells and their places and
cannot see a pad that reaches past a pin, and M1 cannot be listed in
``layers``, because every new pad is an M1 shape. A change is therefore judged
by an XOR of its GDS against the release GDS on every layer up to and including
M1 and on V7 to M9, which must show no difference.

Left to itself, ``detailed_route`` on the release database routes every net
again in its first pass, which needs about 30 GB on this block, and it moves
wires of nets that the change does not touch, the clock nets among them. The
change is therefore routed in a scratch session of its own, read from the DEF
of the edited design, because the router is known to crash on such wiring in a
session read from the database (not tried in R34). In that session every net
that the change does not touch, the clock, tie-low and supply nets included, is
made a special net whose segments, vias and patches are copied as special
wires. The router then routes the touched nets alone and keeps clear of the
held shapes, and the wiring of every other net stays exactly as the release has
it. The touched nets' wiring is written out and spliced into the edited
database with odb, so no coordinate of a wire is typed by hand. The scratch
session has no timing data, so the global router knows no clock net there, and
a touched clock net is routed on the signal layers (M2 to M7). The release's
own wiring of the leaf net that R34 touched lies on M2 and M3.

About half of the release's V1 pads reach past the M1 of their pin (118,270 of
R30's 256,361). The kit's VIA12 has an M1 pad of 18 x 22 nm and M1 is 18 nm
wide. A pad on one of the 18 nm tall bars of a pin reaches 2 nm past it on both
sides, a pad whose cut lies within 11 nm of the end of an upright strip reaches
past that end, and a cut off the centre of a strip puts the pad past its side.
In a scratch count on every fifth net of R31's DEF (not a project script), 46%
of the pads reached past their pin: 34% of all pads on a bar, 10% off the
centre of a strip and 2% at the end of a strip. Left free, the router does not
keep the release's points. In R34 it placed 31 of the 53 vias on the touched
nets' cell pins elsewhere than the release, on pins that kept their net as well
as on pins that changed net. In the scratch session each cell with a touched
pin therefore gets a copy of its master, read from a LEF in the change's build
folder, which limits each touched pin to the following access points:

====================================== ===========================================================
Touched pin                            Access points in the scratch session
====================================== ===========================================================
M1 alone, release pad past the pin     the release's via, or any point where the whole pad lies on
                                       the pin, and the release pad stays as an M1 patch of the
                                       pin's net
M1 alone, release pad inside the pin   the release's via, or any point where the whole pad lies on
                                       the pin: the centre of an upright M1 strip on an M2 track
M1 alone, reached for the first time   any point where the whole pad lies on the pin
(a spare output)
An M2 shape of its own (``D``, ``SI``, its M2 shape alone, since the cell holds its own V1. A
``SE`` and ``CLK`` of the flop,        release V1 pad on the pin stays as an M1 patch
``CLK`` of the clock gate)
====================================== ===========================================================

The copy keeps every shape of the cell and blocks V1 over the pin except for a
hole at each access point, as large as the cut and its V1 spacing. The router
chooses among the points, clear of the held wiring. It keeps no V1 spacing to
a cell's own blockage, so it can place a cut inside a hole but off its point.
After routing, each via on a touched pin must stand at one of its points or
have its whole pad on one M1 shape of the pin. A via whose pad lies past the
pin is barred by a V1 blockage of the cut's size in the next round, and the
Route step runs at most three rounds. Holes the size of the cut, or with half
the spacing, left the flops' clock pins with no access point (DRT-0073, R36).
A single point for a pin reached for the first time left the router with a
short that it could not clear (R34). Holding a pin whose release pad reaches
past it to that via alone gave the spare ICGx3 cells no access pattern,
because their ENA and SE vias stand 54 nm apart on one tie-low net (DRT-0087,
R36), so such a pad is kept as an M1 patch instead. A kept pad is the
release's M1 shape, so the merged M1 mask stays as it was. A pin that the
change frees keeps the release's V1 vias and their M2 patches on a net of its
own (``<instance>_<pin>_held``), which the change builds from the release's
wiring.

The router judges no corner spacing against the held special wiring. In R36
sign-off's ``routing`` and ``drc`` checks found twelve corner-spacing faults
between touched and held nets, which the router had not marked. A change
therefore lists such spots in its moves file (``route_keepouts``: layer, x and
y in um), and the route session blocks a square of 80 nm on M3 and above and
40 nm on M2 there for the touched nets. The spots come from a sign-off run of
the change, so a change whose wiring moves needs its routing check again.
The spots of revision 0x03 fit its one wiring on release 1.2's layout, so a
change on release 1.4's layout finds its own.

A change runs in these steps:

=========== ===================================================================
Step        Action
=========== ===================================================================
Start       The release commit, rebuilt by make in a build folder of the
            change's own, so that the release database stays as it is. Its
            ``6_final.v`` must match the SHA-256 in the hand-off manifest, and
            its GDS must match the hand-off GDS on every layer, by an XOR or
            by the committed digest of the release's merged shapes. The GDS
            is not compared by hash, because its header carries the time at
            which it was written.
Patch       The RTL change, and any test change, is a patch in ``eco/`` that
            make applies to a copy. The synthesized copy is the netlist that
            equivalence compares with.
Map         No tool computes the patch. You map the changed logic onto
            spares from the spare list by the rules below, and write the
            edits as odb commands in the change's script, which lists every
            load that it moves.
Reconnect   Dont_touch is cleared on each used spare and on the tie-low
            net of each cluster used, because odb refuses to connect or
            disconnect a pin of a dont_touch instance or net (ODB-0369,
            ODB-0370, ODB-0372). Each
            used spare input moves from its tie-low net to its new net, and
            the functional loads move from their old driver to the spare.
            Scan inputs (``SI``) stay on their driver. The change then sets
            dont_touch again on the tie-low nets and the unused spares. No
            cell is created, removed, resized or moved, and the fillers stay.
Time        The changed paths are timed at SS and FF in each mode, one
            session per mode, on the release's extracted parasitics. The
            constraints are read again after the reconnect, so that an added
            flop is clocked. A new net carries its pin loads only, which
            leaves its wire delay out of setup and errs on the safe side for
            hold. A negative setup or hold slack, a joined clock leaf over
            its slew, a port register on it out of its skew limit, or chains
            more than one flop apart stop the change before routing.
Route       Every net that gains or loses a pin is touched, the tie-low nets
            included. Its wire is destroyed, and the edited database, its DEF
            and the list of touched nets with their access points are
            written. The scratch session above runs ``global_route`` and
            ``detailed_route`` on the touched nets with the flow's layers and
            settings, 8 threads and seed 42. It stops on any routing
            marker, on a touched net that misses one of its pins and on a
            touched pin whose via lies off its access points, and writes the
            touched nets' wiring.
Write       A third session splices the wiring into the edited database and
            checks that each touched net reaches every pin. It writes the
            database, DEF, netlists, SDC, SPEF and abstract and the spare list
            without the used spares, and times the changed paths again. Each
            mode is then timed at SS and FF in a session of its own. Make
            then writes the scan chain list traced from the change's netlist,
            with each chain's length and output polarity. The project's own
            checks run on the change, and the hand-off names the base release
            and the revision.
Compare     The XOR of the change's GDS against the release GDS, on every
            layer up to and including M1 and on V7 to M9.
Sign-off    A configuration of its own, with the same limits, its own targets
            and the ``[frozen]`` table below.
=========== ===================================================================

Sign-off's ``[frozen]`` table holds unchanged whatever it names. Its ``keep``
lists the kinds, and its ``layers`` the metal, that a metal-only change must
not touch:

=========== ========================================= ==========================================
Key         Value                                     Reason
=========== ========================================= ==========================================
start       the rebuilt release's ``6_final.odb``     the layout whose base layers are made
keep        ``placement``, ``base_layers``            no cell moved, added or removed, fill too
keep        ``clock_tree``                            the tree's cells, places and sinks
keep        ``ports``, ``pins``, ``outline``          the abstract and the pins stay valid
layers      ``V7``, ``M8``, ``V8``, ``M9``            the supply straps and their vias
except      each spare flop or gate put on a clock    ``clock_tree`` counts each as a new or
            net, and each register moved behind an    moved sink
            added gate, by name
=========== ========================================= ==========================================

``logic`` is kept only for a change that leaves the function alone, such as a
spare buffer that splits a net. It admits sizes, buffers, inverter pairs,
cloned gates and swaps of like pins and nothing else, so every change of
function fails it. The function is judged by equivalence with the synthesized
patch instead. Sign-off's equivalence matches registers whose names differ,
so the added register keeps its spare name in the layout and needs no pairing
entry. The grid's shapes on M2 to M7 lie on layers that may change, and the
grid and drop checks judge them there.

The four usual kinds of change work out as follows:

======================== ================================================== ==========
Change                   Spares and nets                                    ``except``
======================== ================================================== ==========
Inverted control bit     an INVx1 of the cluster nearest the bit's driver,  none
                         ahead of the root of the bit's buffer tree
AND term on a 16-bit bus 16 NAND functions and 16 inverters from three      none
                         clusters, six terms per cluster, the term's enable
                         buffered through a BUFx2 in each cluster
Flop on a leaf clock net an SDFHx1 within 30 um of the leaf's BUFx4, its    the flop
                         ``CLK`` on the leaf net, ``SE`` on ``scan_en``,
                         ``D`` behind a reset gate of the same cluster,
                         ``SI`` and ``QN`` joined to a chain
Revision change          ``spare_rev_<bit>`` for each bit that changes      none
======================== ================================================== ==========

An inverter goes beside the bit's driver, because an INVx1 cannot drive a bit
that fans out over a unit. A gate enable must still come straight from a flop
(see Clock gating), so its inverter goes ahead of the enable flop's ``D``, in
the part of the cone where the reset does not yet act, and the flop must still
reset to the value that the section Clock gating requires. A configuration
bit is inverted after its ``clk``-side copy (``cfg_*`` in ``cfg_sync``),
never between the transfer register and that copy, to keep logic off the
crossing.

A cluster gives six AND terms from its two NAND2x1, two AOI21x1 and two
OAI21x1, with the four INVx1, the XOR2x2 and a NOR2x1 as inverters. Where each
bit's complement already exists, a NOR function of the complement and one
shared inverted enable forms the term in one stage.

The added flop resets synchronously, so its leaf must be clocked during reset.
The leaf is either ungated or behind gates whose enable flops all reset to 1,
the unit gate included. Its clock pin lies within 30 um of the leaf's BUFx4,
the radius of the leaf's own registers. The leaf then drives 17 registers
against the 16 of the tree plan, so its slew at SS is timed before routing
against the 60 ps of the section Clock tree. A leaf that carries port
registers is avoided, or its skew is timed before routing against the limits
of that section. An SDFHx1 has no reset pin and only an inverted output, and
the gate ahead of ``D`` takes up both. ``D = NAND2(d, rst_n)`` gives
``QN = d`` with a reset to 0, and ``D = NOR2(d, rst)`` gives ``QN = d`` with a
reset to 1. Where only the other polarity of the reset runs near the leaf, a spare
INVx1 inverts it, which adds no stage to the path of ``d``.

The flop joins the chain of its own strip, beside a flop of the same leaf net,
when that chain is one of the shorter ones, so that the chains stay within one
flop. Otherwise it joins the nearest shorter chain, and that shift's hold at
SS and FF is timed before routing and mended with spare cells, because the
clusters hold no lockup latch. Joining a chain inverts that chain's output.
An added clock gate takes its enable straight from a flop, and the registers
that move behind it are named in ``except``.

Since no cell can be added in metal, a hold miss on a changed path is mended
with spare BUFx2 in series, and a setup miss only by a nearer choice of
spares. The mix also limits what a change can be. Each cluster has one SDFHx1,
so a register change of n bits needs n clusters, and a 16-bit stage needs more
clusters than lie near any bus. An AND or an OR takes two cells and two stages
unless the complement form applies, and no spare is faster than LVT, so a
change on a setup-critical path may have no metal-only form.

Worked case: a sticky status bit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Revision 0x03 added ``STATUS[1]`` (``DONE``) to release 1.2, set by the fall
of the synchronized ``BUSY`` and cleared by a write of 1 (R35). Its two
registers, ``busy_last`` and ``done``, took the flops of clusters 06_04 and
06_05. The
``cfg_clk`` registers that are clocked in every cycle sit on the tool's own
leaf nets (``clknet_3_*__leaf_cfg_clk_regs``, each a BUFx12f with 4 to 10
sinks), so the 30 um rule is taken from that BUFx12f, and one more clock pin
moves the leaf's slew by less than 1 ps. The gated ``cfg_clk`` leaves do not
suit a register that must see every edge.

The scan join of such a flop crosses clocks. Every ``cfg_clk`` flop lies in
the strips of chains 2 and 3, and in release 1.2 these are among the longer
chains, so each added flop joined chain 4 or 5, which hold ``clk`` flops only.
A ``cfg_clk`` flop launches about 90 ps (FF) to 150 ps (SS) ahead of the
``clk`` flop that follows it, while a BUFx2 gives about 9 ps at FF and 18 ps
at SS. Each such step therefore runs through a line of about twelve spare
cells from two or three clusters: the BUFx2, XOR2x2 with ``B`` left on the
tie-low (a buffer), and pairs of INVx1, NOR2x1 or AOI21x1 whose other inputs
stay on the tie-low (inverters). The step before the flop, from a ``clk`` flop
into a ``cfg_clk`` flop, needs nothing. A register change in the ``cfg_clk``
domain thus costs about twelve spares per bit for the scan join alone, and
the nearest clusters to the east lose their delay cells to it. Revision 0x03
used 24 spares in such lines for its two flops (R36, R38). Revision 0x04
carries the two registers in its logic, so the same function costs no spare
there (Design review, F-1).

Running a change
~~~~~~~~~~~~~~~~

A change is named after its revision, as ``rev03`` was for revision 0x03, and
``ECO=<name>`` selects it. Make stops on a change target without it. Its files
lie in ``eco/``. The RTL patch and the test patch (``eco/<name>_*.patch``)
apply with ``patch -p1`` to copies of the repository's files. The moves file
(``eco/<name>.tcl``) holds four lists, which the Reconnect step applies in
this order:

=========== =====================================================================
List        Entry
=========== =====================================================================
``moves``   an old driver pin, its new driver pin and every load of the net
``nets``    a new net, the spare output that drives it and every spare input on it
``joins``   an existing net and the spare inputs that join it
``loads``   a design load pin, the net that it leaves and the net that it joins
=========== =====================================================================

Each spare input must still be on its cluster's tie-low net, and each listed
load on the net that the entry names. After the edits, every net that an entry
reaches must hold exactly the loads that the lists give it.

The release's final products must stand in the build folder (``build/qpd``),
and the change writes its own into ``build/qpd_<name>``. Make never remakes the
release's products for a change.

================================ ================================================================
Command                          Result
================================ ================================================================
``make metal-eco-start``         the rebuilt release in ``build/qpd`` held to the base release:
                                 the SHA-256 of ``6_final.v`` and the digest of every GDS layer
``make metal-eco-sources``       patched copies of the RTL, the testbench, the cases and the
                                 four-state bench, and a design file that names them
``make metal-eco-synth``         the patched RTL synthesized, for equivalence
``make metal-eco-time``          the Reconnect and Time steps alone, once in each mode, with
                                 nothing written
``make metal-eco``               every step from Reconnect to the GDS, which the flow's own merge
                                 streams, the timing of both modes, then the traced chain list
                                 and the change's stamp
``make metal-eco-timing``        the whole change timed at SS and FF, one session a mode
``make metal-eco-compare``       the XOR of the change's GDS against the release GDS
``make metal-eco-checks``        every own check of the release, run on the change's products,
                                 and the change's hand mutants
``make metal-eco-mutants``       the hand mutants of ``eco/<name>_mutants.txt`` on the patched
                                 RTL, each to be caught by the change's bench
``make metal-eco-floorplan``     the floorplan and scan check alone, on the change's layout
``make metal-eco-handoff RUN=``  the change's hand-off in ``build/qpd_<name>/handoff``
================================ ================================================================

``ECO`` selects the change, and ``ECO_CPUS`` and ``ECO_THREADS`` (0-7 and 8)
hold its sessions to eight CPUs. The sessions run in turn, each with its own
log in the change's build folder, which ends with the session's time and peak
memory:

============================= =============================== =========================================
Script                        Log                             Writes
============================= =============================== =========================================
``flow/metal_eco.tcl``        ``metal_eco.log``               ``6_eco_edit.odb``, its DEF, and
                                                              ``6_eco_edit.tcl`` with the touched nets
``flow/metal_eco_route.tcl``  ``metal_eco_route.log``         ``6_eco_access.lef``, ``6_eco_wires.tcl``
``flow/metal_eco_write.tcl``  ``metal_eco_write.log``         the change's ``6_final`` products
``flow/metal_eco_timing.tcl`` ``metal_eco_timing_<mode>.log`` ``reports/metal_eco_timing_<mode>.txt``
============================= =============================== =========================================

The sessions stop on a cell or spare that is created, removed, resized or
moved, on a net whose loads differ from the lists, on a failed check of the
Time step, on any routing marker, on a touched pin whose via lies off its
access points and on a touched net whose wire misses one of its pins. The
change is then signed off with its own configuration,
``signoff/qpd_<name>.toml``, which names the change's products and patched
copies and holds the ``[frozen]`` table above.

R32 ran revision 0x03 with its wiring drawn from coordinates listed in its
moves file, because ``detailed_route`` on the release database was killed by a
16 GB memory limit 10% into its first pass. The router checked none of that
wiring. R34 routed the same change with the other nets held: the router took
29 s on the one touched net and left no marker, the XOR of the base layers
matched on all 23 layers, and sign-off's ``frozen``, ``routing`` and ``drc``
checks passed. A throw-away change of seven touched nets on cluster
``spare_06_05``, with an SDFHx1 on a ``cfg_clk`` leaf, routed clean in 64 s
and matched the XOR as well, but sign-off's ``routing`` check found one M3
corner spacing fault between a patch that the router added and a held via.
The router does not seem to judge corner spacing against held special wiring,
so a change's wiring counts as clean only once that check has passed.

The start check needs no copy of the release GDS. A committed digest holds,
for each layer of the release's GDS, the count of merged polygons and texts
and a SHA-256 over them, written by ``scripts/gds_xor.py --write-digest``.
``make metal-eco-start`` computes the same digest of ``build/qpd/6_final.gds``
and fails unless every layer matches and the netlist has the hash of the
release's hand-off manifest. The digest ignores how the shapes are split and
ordered, so it judges the drawn area as the XOR does. A rebuild from the
release commit reproduces its netlist and layout at the flow's 8 threads.
R31, release 1.2 from an empty build folder, has R30's netlist and matches
R30's GDS on all 41 layers.

At the head of main the start check holds the build to release 1.6: the
SHA-256 of R49's final netlist (``a2378038...``) and the digest of every
layer of R49's GDS (``runs/r49_gds_digest.txt``). Release 1.4's are R42's
(``4c22db36...`` and ``runs/r42_gds_digest.txt``). Release 1.3's change
started from release 1.2 (``runs/r31_gds_digest.txt``) and builds from
536b0f9.

``make metal-eco`` ends with the chain list of the change,
``build/qpd_<name>/reports/scan_chains_cts.txt``, which ``scripts/scan_chains.py``
traces from each ``scan_out`` back to its ``scan_in`` through the change's
netlist. A spare flop joined into a chain lengthens it by one and inverts its
output, and the list gives both. Its out lines carry the output's polarity
(``true`` or ``inverted``) in place of the stitcher's ``-``, and the scan shift
simulation expects that polarity. The script prints each chain's length
against the release's list and names every flop that the change added.

``make metal-eco-checks`` runs the project's own checks on the change's
products as they stand, with the patched bench copies:

================================ ================================================================
Check                            Input from ``build/qpd_<name>``
================================ ================================================================
four-state                       ``1_synth.v`` and ``6_final.v`` with ``scripts/four_state_tb.v``
SLVT share, gating               ``6_final.v`` and ``6_final_spares.csv``
power of the three workloads     ``6_final.v``, ``6_final.spef`` and ``tb/qpd_tb.sv``
scan shift                       ``6_final.v`` and the traced chain list
floorplan and scan check         ``6_final.def``, ``1_synth.v`` and the traced chain list
scan timing, clock-tree report   ``6_final.odb``, ``6_final.spef`` and ``6_final_spares.csv``
================================ ================================================================

Every check runs, and the target fails if any of them fails or if one of
these inputs is missing. The four-state check runs whatever the change's
copy of its bench reads after reset, so the test patch decides which
registers it checks.

``make metal-eco-handoff ECO=<name> RUN=`` writes the hand-off of the change
with the files of a release (see Belinda-QPD integration notes, Hand-off
views). It first holds the checkout to the release's stage stamps in
``build/qpd`` and to the change's stamp, ``build/qpd_<name>/metal_eco.hash``,
which ``make metal-eco`` writes once the GDS exists. The manifest names the
revision, the base release and its commit, and the hand-off lists the spares
that the change used and freed. ``make handoff-check BUILD=build/qpd_<name>``
times it as it times a release.

``make signoff`` runs no change. A change is built, compared, checked and
signed off with the targets above and ``signoff run
signoff/qpd_<name>.toml``. Release 1.3's own ``make signoff`` at 536b0f9
rebuilt release 1.2 and then ran its change in this way.

The flow still does not name the leaves near each cluster that are clocked
during reset. On R27's placed database, OpenROAD's ``check_setup`` lists the
clock pins of the 94 spare flops as unclocked, and no check has been seen to
fail with a spare input left floating.

Clock tree
----------

The ``clk`` pin sits on the north edge above the centre column, at x = 135.9 um
on the 232 um die, so the farthest register corner is about 300 um of wire
away. The tool builds a trunk from the pin to the unit gates, and the
clock-tree stage builds everything below them, with no buffer between a unit
gate and its group gates:

========== ============================================== ==============================================
Level      Cells                                          Sinks
========== ============================================== ==============================================
Trunk      BUFx12f root, an H-tree of BUFx8 and BUFx12f   the unit gate copies and the gates on the root
           built by the tool, three buffers deep          clock, in clusters of up to four, and the
                                                          ungated registers on a tree of their own
Unit gate  ICGx5 copies, each driving at most eight loads the clock pins of its group gate copies and
           within 30 um                                   the leaf buffers of its own registers
Group gate ICGx3 copies (ICGx4 or ICGx5 where the balance the leaf buffers of the copy's registers
           asks), at most eight leaf buffers each
Leaf       one BUFx4 per cluster of at most 16 registers  the registers, or a line-buffer macro's gate
           within 30 um, at the cluster's centre          copy
========== ============================================== ==============================================

Placement first copies each gate into every tile of 22.8 x 20.2 um (the core
in 10 columns and 8 rows) that holds at least eight of its sinks, at the
centre of its sinks, group gates first and then the unit gates over the group
gate copies (``flow/split_gates.tcl``). The clock-tree stage then puts the
registers of each gate copy into clusters of at most 16 within 30 um behind
one BUFx4 each (``flow/leaf_level.tcl``), and copies again any gate that
drives more than eight clock loads, over clusters of at most eight within
30 um. Each of the four line-buffer macros gets a copy of its gate beside its
clock pin. Every ICG size has the same 2.27 fF clock pin, so a larger gate
costs area and leakage but does not load the net above it. Eight gate pins
(18 fF) and their wire are within an ICGx5's drive at 60 ps of slew at SS, and
a BUFx4 drives 16 register clock pins in a 30 um cluster.

The tool builds only the nets of the two clock ports (``clock_tree_synthesis
-clk_nets``) and leaves the gated nets as the stage made them. A grouped
register then sees the port, about four trunk cells, the unit gate, the group
gate and the leaf buffer, and a register of the unit itself one gate fewer.
The unit gates stop the clock at their group gates' clock pins whenever the
unit is idle, which is what keeps idle and autofocus power low. A one-level
form, with every group gate on the root clock, was built and measured in
R17 to R19 and given up for that reason.

Wires are routed on M4 to M7 and estimated as M5 while the tree is built,
whose resistance is less than half of the platform's clock estimate. A driver
whose register or gate clock pins see more than 60 ps of slew at SS is
upsized, and the largest size is split in two over its sinks.

The tool balances the trunk to the gates' clock pins and does not see the
gates and the leaf buffer below each, whose delays follow their loads. The
registers of a unit itself sit one gate higher than its grouped registers,
and the ungated registers two gates and a leaf buffer higher. The clock-tree
stage therefore balances the leaf nets on the timer's arrivals
(``flow/leaf_balance.tcl``). A leaf net whose registers' mean arrival lies
more than 25 ps ahead of the mean of all ``clk`` registers gets one more
BUFx4 between its driver and its registers, and the gate above a late one is
upsized, for up to four rounds. The registers on the pixel and depth ports
must arrive within 5% of the period (45.5 ps) of the mean of the ``clk``
registers at SS and TT, and those on the register port within 5% of its
period of the ``cfg_clk`` mean, because their budgets count from that mean.
After the balance, a
port register more than 20 ps from the mean gets a leaf buffer of its own,
fed higher up its branch when late and from its own leaf net when early
(``flow/port_skew.tcl``). A pad moves a register by about 25 ps at SS, so a
tighter aim swings between early and late: at 10 ps the step left a register
35 ps late after five rounds (R20).

The macros are taken off the tree while it is built. Each macro on the root
clock then gets a BUFx8 feed buffer beside the trunk buffer that it taps,
which drives the wire to a BUFx12f beside the macro's clock pin, and each
line-buffer macro's gate copy gets a feed ahead of its clock pin. A tap high
in the trunk thus adds one pin and no wire there, and the macro's pin sees a
sharp edge. The tap is chosen so that the macro's clock arrives 70 to 110 ps
ahead of the flops' mean at SS, aimed at 90 ps, with distance to the macro
weighted at 0.3 ps per um and no feed longer than 80 um. Where no tap within
80 um is early enough, the macro leads by less (18 to 53 ps for six of the
eleven macro clock pins in R20), and its inputs take hold buffers. This early clock gives the macro inputs
most of their 50 ps of hold without a delay cell on every bit, and the read
data the same time back. The lead is larger than the hold time because the
macros' long clock feed scales less than the flops' branches at FF.

The aims of release 1.1 at SS are a mean insertion of at most 330 ps by the
sign-off command's measure (the point midway between early and late
arrival), a spread of at most 70 ps over the register arrivals at the
clock-tree stage, macros apart, and port registers within 35.5 ps of the
mean at sign-off, 10 ps inside the specification's limit.
R15's tree measured 472.7 ps late on the placement estimates and 393.6 ps by
the sign-off command, so 330 ps corresponds to about 395 ps late on the
estimates. Release 1.0's tree, with two gates in series and the delay chains
that matched them, is described in R09 to R13 and diagnosed in R16.

Scan
----

Every flop of the logic is a scan flop (SDFHx1) except the four asynchronous
flops of the reset synchronizers. The spare flops are SDFHx1 too, but stay out
of the chains until a change uses one. The chains are stitched after placement, eight of them,
balanced within one flop. Each chain takes one of eight strips of the die with
equal flop counts. SDFHx1 has only an inverted output, so each chain inverts
at every flop. A chain never ends on the first flop of a synchronizer.

Once the tree is built, the clock-tree stage orders each chain again within
its strip (``flow/restitch.tcl``). It walks the tree and finishes each leaf
net before it leaves it, so that most shifts pass between flops of one leaf
net. Each step is judged on the timer's FF arrivals, the capture's late
arrival less the launch's early one, with the common part of their clock
paths credited as the timer credits it. A shift whose capture clock comes
later than the launch clock by more than the FF hold slack of a shift within
one leaf net (about 18 ps), less the 15 ps margin of the hold repair, plus
5 ps, gets a lockup latch (DLLx1), clocked like the launching flop and placed
beside it, in place of hold buffers. The 5 ps keeps the hold buffers on scan
inputs under 600: at 12 ps, R20 had 77 latches and 880 such buffers. The bound
goes no lower, because each latch is a clock pin that toggles with its leaf
net, while a hold buffer on SI toggles only with the data. The final chain order is
in ``reports/scan_chains_cts.txt``, which the scan shift simulation reads.

RTL freeze
----------

The RTL was frozen at commit a951992. The bench reaches the coverage target
on it, and the placed and globally routed timing of the full design called for
no RTL change. From then on, an RTL change needs a reason from a report, a
review or a failing test, given in its commit message and its run record.

Three changes have followed the freeze. The first is the pass gate in the pass
scheduler (see Clock gating). Its reason is the autofocus power of R05 to R07, 53.1% of
the workload's against the specification's 50%, and the breakdown of that power
by unit in R08, which found the scheduler's unit clock and its pass-only
registers running through every autofocus stripe. The second is the
revision of ``ID`` in tie cells (see Spare cells and metal-only changes), for
release 1.2. Synthesis folds a constant ``ID`` into the read multiplexer, so no
step of the flow can find a net for each bit afterwards, and the bits must
reach synthesis as cells. The third is ``DONE`` for release 1.4 (see
Revision 0x05). Release 1.3 added it in metal, where its two flops took 24
spares for their scan hold (Design review, F-1), and revision 0x04 carries
it in the RTL. The outline stays frozen.
