R05 First full sign-off run
===========================

``signoff run signoff/qpd.toml --record -j 12`` on the routed layout of R04,
built from commit 55224b0, both modes at SS, TT and FF with extracted
parasitics. The run took 16 min 51 s and ended::

    SIGNOFF FAIL qpd (not signed off): 24 passed; failed: drc, slack, clocks,
    electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passed: lock, design, bench, coverage, mutants, gatesim,
size, equiv, rtl, structure, crossings, placement, macros, grid, routing, lvs,
power, ir, parasitics, corners, sdc, constrained, exceptions and goals. The
figures went to ``runs/signoff.csv``.

========================== =========================================
Figure                     Value
========================== =========================================
Setup WNS, func            +25.3 ps at SS, +174.2 at TT, +235.7 at FF
Hold WNS, func             +10.1 ps at SS, -1.0 at TT, -5.8 at FF
Hold WNS, shift            -241.6 ps at SS, -181.6 at TT, -149.6 at FF
Static IR drop             1.44% (10.1 mV)
Power, workload            84.36 mW, of which 59.75 mW in the macros
Cell area                  12,887.7 um²
Routed wire                507,882 um
========================== =========================================

The macro figures rest on the kit's typical-only views, derated by 10%, and
the macros' power on Liberty and the specification's figures, so they are
estimates.

Worst paths
-----------

The setup paths that bind at SS start at the vertical-difference gate's enable
flop in the estimator::

    0.0253  u_shift_est.u_vy_gate.en$_SDFF_PP0_  u_shift_est.diff[55]$_DFF_P_
    0.0258  u_shift_est.u_vy_gate.en$_SDFF_PP0_  u_shift_est.diff[56]$_DFF_P_

In func mode three hold endpoints miss at FF, the worst from the scan input
port to an SI pin, and one flop-to-enable path misses by 1.6 ps::

    -0.0058  scan_in[7]  u_dep_out.g_entry[8].entry[22]$_DFFE_PP_
    -0.0016  u_conf_unit.g_part[2].high[1]$_DFF_P_  u_conf_unit.u_unit_gate.en$_SDFF_PP1_

Shift mode times clk and cfg_clk as one clock, so the functional D paths
between them, the configuration transfer's 160 bits among them, meet as
synchronous paths and miss hold by up to 242 ps::

    hold/shift/SS: -0.2416 ns, u_cfg_sync.u_ack_sync.d$_SDFFE_PP0P_/QN to
    u_cfg_sync.u_ack_sync.meta$_DFF_P_/D; 163 of 31058 endpoints miss

Misses
------

- ``drc``: 2,440 V8 spacing and 983 V8 width faults, all in the M8 to M9 via
  arrays of the power grid. The grid's ``-cut_pitch`` there is too tight.
- ``clocks``: 51 of 168 port registers lie more than 5% of the period from the
  mean arrival at SS (worst ``dep_valid``, 64 ps), 15 at TT, and 30 clock pins
  at the leaves of ``g_lane[1]``'s divider exceed the 60 ps slew limit at TT
  (78.3 ps).
- ``electrical``: 24 to 41 pins over the 320 ps slew limit of the cells, and 41
  ports that reach logic without a buffer.
- ``slack``: the hold misses above.

The project's own checks on the same layout: the four-state simulation passed
on the synthesized and the final netlist, SLVT is 0%, 96.2% of flops are
behind a clock gate, and the standard-cell power at TT with the extracted
parasitics was::

    power: run          cells mW  macros mW           annotated pins
    power: workload       25.240     33.888   303897 of   303897 100.0%
    power: idle            2.474     22.004   303897 of   303897 100.0%
    power: autofocus      13.401     22.059   303897 of   303897 100.0%
    power: PASS idle/workload 9.8% (at most 15%)
    power: FAIL autofocus/workload 53.1% (at most 50%)

The autofocus ratio was 48.6% on the placed netlist without a clock tree; the
tree's ungated trunk raised it past the limit. Each miss stands in
``signoff/pending``.
