R03 Clock tree and scan order
=============================

Two runs of the clock-tree stage on the stitched placement of R02, 8 threads,
differing in the scan order and the macro lead. Timing is the flow's own, at SS
for setup and FF for hold, with placement parasitics.

========================================= ============== ==============
Figure                                    Run A          Run B
========================================= ============== ==============
Scan order in a strip                     location only  by clock net
SI wiring                                 23.9 mm        47.9 mm
Macro lead aimed at                       60 ps          85 ps
Macro lead reached at SS                  41 to 62 ps    70 to 112 ps *
Mean flop clock arrival at SS             499 ps         not kept
Setup WNS before repair                   -63.3 ps       -64.3 ps
Hold endpoints failing the 15 ps margin   10,704         5,123
Hold TNS before repair                    -68,477 ps     -19,993 ps
Hold buffers inserted                     13,173         8,877
Setup WNS after repair                    -27.8 ps       -0.8 ps
Hold WNS after repair                     -59.3 ps       +14.5 ps
========================================= ============== ==============

Run A stitched each strip in location order alone. Neighbouring flops then often
sat behind different clock gates, and the tree builder balances the gated
branches at SS with chains of BUFx12f delay buffers, which scale less than the
gates and wires at FF. At FF the flops of the ungated root net arrived up to
100 ps after some gated neighbours, so most scan paths (QN straight to SI)
failed hold, as did the row macros' data pins with a lead of 41 to 45 ps. The
worst path left after repair ran from ``u_row_store...sample[9]`` to the SI pin
of ``u_conf_unit.emit_seen[9]``, whose clock passes fifteen delay buffers::

    273.2   data arrival time
    332.6   data required time
    -59.3   slack (VIOLATED)

Run B keeps the flops of one clock net together in each strip, in the order of
the walk, and aims the macros 85 ps ahead of the flops' mean. It halved the
failing endpoints and met hold after repair with a third fewer buffers. Run B's
scripts are the committed ones. Run B's log was overwritten by a later start
of the stage that was stopped at once, so its figures above are those printed
while it ran, and the lead of ``u_band0`` and ``u_band1`` (marked *) was not
among them. Its database and reports were kept.

Not solved by either run: the tree builder clocks a clock gate near the root
(``u_row_store.u_unit_gate`` at 176 ps at SS) and its enable flop at the leaves
(539 ps in run A, 525 ps in run B), so the gating check sees 350 to 360 ps of
skew. The sign-off run R07 finds every gating check met on the routed layout.
The flops on the port paths also arrive far from the mean, and the sign-off
runs fail them (R05, R07).
