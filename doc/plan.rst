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
``gy(x, y) = Y(x, y+1) - Y(x, y-1)``, with replicated samples. Over the same
4x4 window the structure tensor's diagonal terms are ``Sxx = sum gx^2`` and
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
two lanes a point leaves every four clocks, which is the input rate. A stripe's
wavefront runs ``Wg Hg + 8 (Wg + D)`` frames.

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
own clock.

A reset of ``clk`` alone aborts the stripe, empties the engine and keeps the
committed configuration, which is copied again at the next ``pix_sof``. A reset of
``cfg_clk`` alone returns the registers to their defaults and lets the running
stripe finish with the copy it holds. The copy is taken in one ``cfg_clk`` edge
into a transfer register that no reset clears, so a stripe always receives one
complete committed set.

Modes are ``func`` and ``shift``. In ``shift``, ``scan_en`` is 1, every clock gate
passes the clock, and eight chains of equal length (within one flop) shift at
100 MHz. A chain that passes from one clock domain to the other does so through a
lockup latch. The reset synchronizers' asynchronous flops are the only flops
outside the chains.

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

Clock tree
----------

The ``clk`` pin sits on the north edge above the centre column, at x = 137 um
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

Every flop is a scan flop (SDFHx1) except the four asynchronous flops of the
reset synchronizers. The chains are stitched after placement, eight of them,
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

One change has followed the freeze: the pass gate in the pass scheduler
(see Clock gating). Its reason is the autofocus power of R05 to R07, 53.1% of
the workload's against the specification's 50%, and the breakdown of that power
by unit in R08, which found the scheduler's unit clock and its pass-only
registers running through every autofocus stripe. The outline stays frozen.
