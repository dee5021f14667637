Belinda-QPD integration notes
=============================

You place Belinda-QPD as one hard block, ``qpd_top``, in the camera ISP. This
document gives what the chip needs from the block's views. The ports and their
protocols are given in the interface document, and the design in the
specification.

Views
-----

``make gds views`` writes these files into ``build/qpd/``:

==================== ========================================================
File                 Content
==================== ========================================================
6_final.gds          layout, with the kit's cell layouts merged in
6_final.lef          abstract, pins on M4 and M5, obstructions up to M9
6_final.v            netlist without supply pins
6_final_pg.v         netlist with supply pins, for LVS
6_final.spef         parasitics extracted from the routed layout
6_final.sdc          constraints as the flow last read them
qpd_ss.lib           timing view at SS, from the routed layout
qpd_ff.lib           timing view at FF, from the routed layout
==================== ========================================================

The fakeram macros have no layout in the kit, so their cells are empty in the
GDS, and every figure that depends on their timing rests on their typical-only
views. The timing views are written one corner a session, and without a driving
cell on the inputs, so that the parent's own driver is not counted twice.

Supplies
--------

The supply pins are the M9 straps of ``VDD`` and ``VSS``, 1.6 um wide, running
north to south every 10.8 um in pairs. The parent connects its own M9 mesh or
bumps to them directly. The static drop limit of the specification, 3% of the
supply, is shared with the parent's grid, because the drops of the two levels
add.

Clocks and resets
-----------------

``clk`` and ``cfg_clk`` enter on the north edge and are asynchronous to each
other. The port budgets of the specification count from the mean arrival of each
clock at the block's registers, which the timing views carry as the clock pin's
latency. ``rst_n`` and ``cfg_rst_n`` are asynchronous inputs, each captured by its
own synchronizer. The minimum reset length and what each reset does are given in
the interface document.

Test
----

In shift mode the tester drives ``scan_en`` and ``scan_mode`` to 1 and both clocks
at 100 MHz with one waveform. The eight chains run from ``scan_in[i]`` to
``scan_out[i]``. Every scan flop has only an inverted output, so a bit that
enters a chain of n flops leaves it inverted when n is odd. The chain lengths are
in ``build/qpd/reports/scan_chains.txt``. In functional mode both test inputs
must be 0.
