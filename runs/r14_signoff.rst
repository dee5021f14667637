R14 Clean rebuild and sign-off run
==================================

``make route`` and then ``make signoff SIGNOFF_ARGS=--record`` in a clean
clone, 8 threads, in a build folder that started empty. The stages up to
detailed routing ran at 930a5af, whose flow equals R13's, and the rest at
5f4f80c, which adds the deck-fault mending of the ECO stage and the gate rules
bench. Every stage up to the ECO reported R13's figures to the digit
(83,779 cells and +44.1 ps at placement, arrivals of 370.6, 472.7 and
498.3 ps at the clock-tree stage, 4,446 hold buffers, +2.4 and +15.0 ps at
global route, no marker after 8,574 s of detailed routing), so the run
repeats at a fixed thread count.

ECO stage
---------

The ECO stage read R13's M3.S.6 place from ``flow/eco_sites.txt`` and routed
again every net with an M3 wire within 100 nm of it::

    eco: deck fault M3 at 174.380 56.050 um, nets _002505_ net3449 net4042
    eco: 87044 nets held as 1624406 special shapes in 59 s
    eco: detailed route took 222 s
    eco: pass 1, 0 routing markers after detailed route
    eco: pass 1, rule check found 0 markers, 0 on the 46 nets routed in this pass, in 210 s
    eco: after, setup WNS 14.8 ps at ss
    eco: after, hold WNS 8.0 ps at ff

The corner pair was a 75 nm stub of ``net4042`` 18 nm beside a wire of
``_002505_`` on the next M3 track. Both moved off the place, and the deck
found no judged fault on the new layout.

Sign-off
--------

::

    FAIL  routing      5 of 7 items passed, 1393 s
            fail rules/Corner_Spacing/M2: 2 in routing/violations.txt: _053457_ and net3449 at 169.560 63.081 um, _053793_ and net3449 at 170.899 59.499 um
            fail rules/Corner_Spacing/M3: 3 in routing/violations.txt: _053765_ and net3449 at 169.947 58.224 um, ...
    SIGNOFF FAIL qpd (not signed off): 27 passed; failed: routing; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passed, among them ``drc``, ``slack``, ``electrical``,
``clocks``, ``ir`` and ``mutants`` (30 of 30 and 20 of 20 with the gate
rules bench). The five faults all lie on ``net3449``, a long net 50 nm from
the place, which the 100 nm reach took in as well. Its new route passed held
wires with corners closer than the technology LEF allows. The ECO's own check
ran in the routing session, whose view held those wires as special wiring, and
found nothing, the same blind spot as R12's eight faults.

The fix (1cc8f71 to 00ce123): the reach is 30 nm, which takes both wires of
a corner pair and leaves the next tracks held, and before each further ECO
pass a session of its own checks the rules afresh, where the held wires are
ordinary nets again, and the pass routes the nets that it names. On R14's ECO
database that check found 957 markers, of which only the five lie on a net
that the ECO routed. The others are the bare check's false markers at its
tiles' edges, which sign-off leaves out, so the check counts only markers on
rerouted nets. R15 runs it.

=================================== ===================== =====================
Figure (sign-off)                   R12                   R14
=================================== ===================== =====================
Setup WNS at SS, func               +1.4 ps               +14.8 ps
Hold WNS at FF                      +8.0 ps               +8.1 ps
Judged DRC faults                   0                     0 (82 of 408 windows)
Routing faults                      8 (Corner_Spacing M3) 5 (Corner_Spacing M2, M3)
Cell slew, port skew, clock slew    misses                met
Worst port register from the mean   75.0 ps               44.5 ps (limit 45.5)
Worst clock-pin slew                67.6 ps at TT         40.2 ps
Mean ``clk`` arrival at SS          404 ps                394 ps
Static IR drop                      6.36% (VSS)           1.44% (10.1 mV)
Power, cells and macros             88.28 mW              88.14 mW
Clock-tree power                    10.61 mW              10.58 mW
Hold buffers                        8,730                 4,661
=================================== ===================== =====================

Cells of the final netlist by class (``scripts/cell_count.py``): logic
63,011, flops and latches 14,772, clock gates 490, clock buffers 2,643, hold
buffers 4,661, port buffers 148, macros 10, and 430,854 taps and fillers.

The own checks of this run were cut short: the four-state, SLVT, gating and
power checks passed (autofocus 47.8% and idle 9.2% of the workload), and the
scan shift, floorplan and clock-tree scripts were stopped when R15 began on
the same build folder. R15 runs them all.
