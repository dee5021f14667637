R45 Rooms beside the taps, BUFx6f stand-ins
===========================================

R45 is a new placement and clock-tree stage in ``build/r45`` (main checkout,
CPUs 8 to 14), with R44's three faults addressed:

- The trunk stage holds 16 rows by 12 um around each tap with 687 fixed
  filler cells, which the clock-tree stage takes out before it places the
  unit gate copies, the free branch and the macro feeds there. A hard
  placement blockage was tried first, and the legalizer's check failed
  (DPL-0033), because it took the tap and the tap cells inside the blockage
  as off their rows.
- Stand-ins and free branches are BUFx6f.
- Every macro feed ends in a BUFx12f beside its load, gate copies included.

Every repair stage now holds hold to 8 ps, and the chain order's latch bound
follows that margin.

The tree, on placement estimates::

    cts: 27 unit gate copies at the taps, 68 copies merged away
    cts: tree built, tap match 1.1 ps at SS, 0.7 ps at FF
    cts: round 10, worst clock-pin slew 133.8 ps at SS, 87 drivers to mend
    balance: 387 buffers added ahead of early leaf nets, 172 gates upsized above late ones
    cts: mean clock arrival 369.9 ps at 14232 clk registers at SS
    cts: macros hung, tap match 2.0 ps at SS, 0.8 ps at FF
    restitch: 14766 scan flops in 8 chains of 1845 to 1846, 105 lockup latches

Every macro clock pin came to lie in the 70 to 110 ps window (80.4 ps at
``u_band2`` to 101.7 ps at ``u_band0``), and the chain order needed 105 lockup
latches against R44's 241. The slew mending did not converge. The tool left
some unit gate copies' nets unbuffered, so a copy drove its group gates across
the quarter, and the mending moved the copy to its sinks. That put the long
wire between the tap and the gate::

    78.1 u_shift_est.u_unit_gate.u_icg_s61/CLK <- clktrunk_tap3/Y (BUFx16f) dist 86.1 um
    78.0 u_conf_unit.u_unit_gate.u_icg_r1/CLK <- clktrunk_tap2/Y (BUFx16f) dist 59.9 um

A tap cannot be mended, so ten rounds ended with 14 clock pins above 60 ps,
and the balance then padded 387 leaf nets. The run was stopped during timing
repair. In R46 a unit gate copy or free branch with slow sinks keeps its place
and drives them through a BUFx12f at their centre.
