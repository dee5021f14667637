R15 ECO stage with fresh rule checks, and sign-off
==================================================

``make signoff SIGNOFF_ARGS=--record`` in R14's clean clone, pulled to
00ce123, 8 threads. The stamps took R14's databases up to extraction, whose
inputs were unchanged in content, and the run redid the ECO stage and all that
follows it. The ECO stage now routes again only the corner pair at R13's
M3.S.6 place (30 nm reach), and before each further pass a session of its own
checks the rules afresh and names the rerouted nets with markers.

Two earlier tries, at commits before 00ce123, were stopped. At 1cc8f71 the
first fresh check found the bare check's 957 markers, most of them false, and
would have routed every net they named, so it was stopped before routing. At
fae9b61, which counts only markers on rerouted nets, the fresh check ran in
the same session as the following route, and that route of six nets reached
312,943 markers at 30% of its first pass with 40 GB of memory::

    Completing 30% with 312943 violations.
    elapsed time = 00:08:31, memory = 40335.46 (MB).

The router took its view of the design from the check, in which no net was
held. The check now runs in a session of its own (00ce123).

ECO stage
---------

The stage's lines, from its logs::

    eco: before, setup WNS 14.8 ps at ss
    eco: before, hold WNS 0.3 ps at ff
    eco: 0 nets above 290.0 ps at SS, 0 split buffers
    eco: 10 cells added, 0 nets ripped up
    eco: deck fault M3 at 174.380 56.050 um, nets _002505_ net4042
    eco: 1 deck faults, 2 nets ripped up there: _002505_ net4042
    eco: 87044 nets held as 1624406 special shapes in 52 s
    eco: detailed route took 183 s
    eco: pass 1, 0 routing markers after detailed route
    eco: pass 1, rule check found 0 markers, 0 on the 46 nets routed in this pass, in 205 s
    eco: after, setup WNS 14.8 ps at ss
    eco: after, hold WNS 8.0 ps at ff
    eco: pass 2, fresh rule check found 957 markers, 5 on the 46 nets that the ECO routed, in 185 s
    eco: pass 2, 6 nets to route again
    eco: 87084 nets held as 1625698 special shapes in 46 s
    eco: detailed route took 59 s
    eco: pass 2, 0 routing markers after detailed route
    eco: pass 2, rule check found 0 markers, 0 on the 6 nets routed in this pass, in 209 s
    eco: after pass 2, setup WNS 14.8 ps at ss
    eco: after pass 2, hold WNS 8.0 ps at ff
    eco: pass 3, fresh rule check found 952 markers, 0 on the 51 nets that the ECO routed, in 199 s
    eco: pass 3, no net to route again

The first pass routed the corner pair and the 24 nets that cross new cells,
among them ``net3449`` again, which took R14's route with its five corner
faults. The fresh check before pass 2 found them, pass 2 routed the six nets
again, and the fresh check before pass 3 found no marker on any of the 51
rerouted nets. The 952 markers left on the die are the bare check's false
markers at its tiles' edges, all of them on nets that the ECO did not touch
and that sign-off's own routing check passes.

Sign-off
--------

The sign-off command ended::

    PASS  routing      6 of 6 items passed, 1158 s
    PASS  drc          3 of 3 items passed, 1232 s
            note: the deck ran on 82 of the die's 408 windows; --seed draws others
            note: 32728 markers lie in 18 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 1306 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS qpd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check passed or had nothing to judge. ``record`` wrote the run's
figures to ``runs/signoff.csv`` and compared nothing, so later runs compare
with R15. Note that ``drc`` judges 82 of the 408 windows of 10 um that the
command draws, and that the macros are black boxes taken as their LEF pins.

=================================== ===================== =====================
Figure (sign-off)                   R14                   R15
=================================== ===================== =====================
Verdict                             FAIL (routing)        PASS
Routing faults                      5 (Corner_Spacing)    0
Judged DRC faults                   0                     0
Setup WNS at SS, func / shift       +14.8 / +439.2 ps     +14.8 / +439.2 ps
Hold WNS at FF / TT / SS            +8.1 / +14.6 / +20.7  +8.1 / +14.6 / +20.7
Worst port register from the mean   44.5 ps               44.5 ps (limit 45.5)
Worst clock-pin slew                40.2 ps               40.2 ps
Mean ``clk`` arrival, SS / TT / FF  393.6 / 288.2 /       393.6 / 288.2 /
                                    229.4 ps              229.4 ps
Static IR drop                      1.44% (10.1 mV)       1.44% (10.1 mV)
Power, cells and macros             88.14 mW              88.14 mW
Mutants, all / control              100% / 100%           100% / 100%
Coverage, lines / branches          99.7% / 96.0%         99.7% / 96.0%
=================================== ===================== =====================

The own checks of ``make signoff`` ran beside the command: four-state on both
netlists, SLVT (0%), gating (97.68% of flops) and power (autofocus 47.8% and
idle 9.2% of the workload's standard-cell power) passed. The scan shift simulation
(8 chains, 257 bits compared in each, none wrong or unknown), the floorplan
and scan check (0 failures) and the clock-tree report followed, and ``make
signoff`` ended without error. ``make handoff RUN=R15`` then wrote the
hand-off folder from this database without a tool error.

Release run
-----------

``signoff run signoff/qpd.toml --release -j 8`` on the same build folder,
with its own output folder, ended::

    PASS  mutants      2 of 2 items passed, 1145 s
            note: survivor 25 (all): rtl/pass_buffer.sv:155: u_pass_sched.g_pass[4].u_pass.north_read stuck at 1 in 'north_read | centre_read', in the logic of u_pass_sched.g_pass[4].u_pass.req_ce
            note: survivor 98 (control): rtl/pass_sched.sv:110: u_cfg_sync.cfg_loaded stuck at 1 in 'cfg_loaded | init', in the logic of u_pass_sched.unit_en
            note: survivor 110 (control): rtl/pass_sched.sv:495: 'busy & (passes >= 4'(k))' stuck at 1 in 'cfg_loaded | init | (busy & (passes >= 4'(k)))', in the logic of u_pass_sched.pass_open
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS qpd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

At a release the mutants count the design's own bench alone (96.7% and
90.0%), so the three faults that only the gate rules bench catches survive
there, within the bars. ``record`` compared the run's figures with the ones
that R15 wrote.

Clock tree
----------

The clock-tree report (``make clock-tree``) gives ``clk`` arrivals of 318.5,
426.3 and 456.4 ps at SS (minimum, mean, maximum) and 187.7, 246.7 and
267.0 ps at FF, 3,173 clock cells, and hold buffers ending on 63 macro input
pins, 1,818 scan inputs, 543 functional D pins and 2,237 other inputs.

.. image:: images/r15_clock_tree.png

.. image:: images/r15_6_final.png

The worst port register lies 1.0 ps inside its limit, so a later change to
the tree or to the port registers' placement can break ``clocks`` again.
