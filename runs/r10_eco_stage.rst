R10 ECO stage on the routed database
====================================

``flow/eco.tcl`` was run on a copy of the routed database of R04
(``5_2_route.odb`` with its ``5_2_route.spef``), 4 threads, in a build folder
of its own. The edits are those of a small ECO. ``buffer_ports -inputs`` gives
each of the 43 inputs that reach logic a BUFx2, and ``repair_timing -hold``
with 8 ps of margin adds 44 buffers in run 6 below (43 in run 7), the path
from ``scan_in[7]`` to ``u_dep_out.g_entry[8].entry[22]$_DFFE_PP_/SI`` among
them. Detailed placement moves only these 87 cells, because every old cell is
LOCKED around it. The 66 nets on them are ripped up before the incremental
global route.

Two faults stopped R06, and three more came up on the way to a clean route.

Extraction before routing
-------------------------

R06 extracted the routed wires in the same session, before its edits. R06
wrote no marker report (its ``reports`` folder is empty), so the rule of its
markers is not known. Its last progress line was::

    Completing 30% with 940041 violations.
    elapsed time = 00:07:21, memory = 33077.70 (MB).

``extract_parasitics`` rewrites the wire of every net in the database. A wire
census on ``5_2_route.odb`` before and after it gave::

    census loaded: nets 90882 wired 90737 guided 90737 segments 2304018 vias 858939 patches 145372
    census extracted: nets 90882 wired 90737 guided 90737 segments 889112 vias 858939 patches 0

Every patch that the router had added (145,372) was gone, on every net,
before the router saw the database. The stage now reads the SPEF for
both corners and extracts only after ``5_3_eco.odb`` is written. None of the
runs below reached 940,041 markers, but the link between the lost patches and
that count rests on this census alone.

The router routes every net again
---------------------------------

Without the extraction (run 1 below), the stock recipe still failed. In a new
session the detailed router routes every net that has guides again. Track
assignment took the whole design, as in R04's first route
(``Done with 380385 vertical wires`` there)::

    [INFO DRT-0184] Done with 380659 vertical wires in 9 frboxes and 279634 horizontal wires in 6 frboxes.
        Completing 10% with 0 violations.
        elapsed time = 00:01:58, memory = 13336.21 (MB).

It reached 23.4 GB twelve minutes into the first pass and was stopped. R04's
route of the whole block took 1 h 29 min on 8 threads with a peak of 29.9 GB.

The stage now holds every routed net that the ECO does not touch as fixed
special wiring during ``detailed_route``. Each held net gets its segments,
vias and patches copied to a special wire. Its own wire and guides are set
aside and put back after the route. Track assignment then had only the
changed nets::

    [INFO DRT-0184] Done with 795 vertical wires in 9 frboxes and 578 horizontal wires in 6 frboxes.

Three faults of the held route
------------------------------

- Run 2 ended its first pass with 171 markers, but 4 shorts on M2 stayed from
  the third pass to the nineteenth, each between a held net and a net of a new
  cell (``net7396`` and ``net13587`` at 29.94, 77.44 um, for example). They
  sat at the new cells, where the held wires could not move. The stage now
  also rips up every net with a shape on M1 or M2 over a new or moved cell
  (134 nets), and no short stayed after that.
- Run 3 routed clean (387, 23, 12, then 0 markers) and then crashed as the
  router wrote back the pin access points::

      Signal 11 received
       2# odb::dbITerm::setAccessPoint(odb::dbMPin*, odb::dbAccessPoint*)
       3# drt::io::Writer::updateDbAccessPoints(odb::dbBlock*, odb::dbTech*)

  Running ``pin_access`` on the whole design first and then ``detailed_route
  -no_pin_access`` (run 4) used 15.8 GB at 10% of the first pass and was
  stopped at 24 GB. The stage now disconnects the pins of the held nets for
  the route and connects them again afterwards.
- Run 5 routed clean in 906 s, but the router had changed or removed the
  wires of all 90,537 held nets (``eco: the router changed the wires of 90537 held
  nets``). Each held wire is now detached from its net during the route and
  attached again after it.

Runs
----

===== ========================================= ============== ============== =========
Run   Stage as run                              First pass     End            Peak RSS
===== ========================================= ============== ============== =========
R06   extraction, stock recipe (8 threads)      940,041 at 30% stopped        33.1 GB
1     no extraction, stock recipe               0 at 10%       stopped        23.4 GB
2     nets held                                 171            4 shorts       14.0 GB
3     and nets over new cells ripped up         387            0, crashed     16.1 GB
4     and ``pin_access`` first                  0 at 10%       stopped        24.7 GB
5     pins disconnected instead                 562            0, wires lost  17.9 GB
6     and wires detached                        562            0              18.2 GB
7     and no ``-allow_setup_violations``        568            stopped        17.8 GB
===== ========================================= ============== ============== =========

Run 4 was stopped by its memory watch one sample after it passed 24 GB. Run 7
was stopped in its second pass because the machine had less than 3 GB left
while the main flow's detailed route ran beside it (27 GB).

Result
------

Run 6 routed clean and wrote ``5_3_eco.odb``. The router's passes went 562,
54, 23, then 0 markers. The whole stage took 21 minutes on 4 threads, of
which 987 s in ``detailed_route`` (6 min 46 s of it pin access), against
1 h 29 min on 8 threads for R04's route. A comparison of every net's wire
between ``5_2_route.odb`` and ``5_3_eco.odb`` found 90,715 nets unchanged
(145 of them without a wire in both), 167 rerouted and 87 new, all routed.

================================ ============== ================
Figure                           Before (R04)   After (run 6)
================================ ============== ================
Routing markers                  0              0
Cells added                                     87
Nets routed by the ECO                          287
Setup WNS at SS, flow's timing   +25.3 ps       -55.4 ps
Hold WNS at FF, flow's timing    -1.6 ps        +8.1 ps
================================ ============== ================

The setup miss is a fault of the edits, not of the route. Hold repair with
``-allow_setup_violations`` put two buffers on ``pix_valid``, ahead of and
behind its new port buffer::

     18.9  855.7 ^ hold13587/Y (BUFx2_ASAP7_75t_L)
     44.3  900.0 ^ input13504/Y (BUFx2_ASAP7_75t_L)
     64.4  964.4 ^ hold13588/Y (BUFx2_ASAP7_75t_L)
           -55.4   slack (VIOLATED)   u_pix_in.row[12]$_SDFFE_PP0P_/D

Eight ``u_pix_in.row`` endpoints miss, by 276.6 ps in all. The stage now runs
hold repair without that option. The edits alone, without routing, were run
both ways: with it 44 hold buffers, two of them on ``pix_valid``; without it
43, none on ``pix_valid``, and a setup WNS of +12.3 ps by the flow's estimate
with the new nets unrouted. Run 7 is this version, and it did not finish, so
its routed slack is not known.

What was not checked
--------------------

The stage as it stands (run 7) was not routed to the end. Run 6 differs from
it only in the hold-repair option. ``signoff`` was not run on either, so the
port-buffer, slew and hold items of R05 stay open until a sign-off run on a
layout with the ECO. The stage does no slew repair (``repair_design`` sees
only wire-load estimates for the new nets, as in R06), and the output ports
get no buffer. The router checked the new wires against the held ones, but
the held nets were not checked among themselves, since they are fixed for the
route and were clean in R04. The markers of R06 were never written, so their
rule is inferred, not read. The stage needs about 18 GB, so it cannot run
beside a detailed route of the whole block on this machine.

In the chain
------------

The stage now runs in ``make`` between detailed routing and fill. A session
of its own extracts ``5_2_route.spef`` from the routed database first
(``flow/extract.tcl``), so that the ECO never extracts before it routes. Before
hold repair the stage also delays the early captures of failing setup paths:
the failing clock pins of each leaf net move behind one BUFx4 at their centre,
for up to three rounds. On the global-route database of R11 that took the
flow's setup WNS from -31.5 to -7.1 ps and its hold WNS from +13.5 to +3.6 ps
in one round, with six buffers and the new nets unrouted. Runs 1 to 7 had no
such step, and the stage with it is first routed in R12.
