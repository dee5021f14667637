R24 The ECO stage with one full detailed route, tried on R23's layout
=====================================================================

The ECO stage of commit 0d6cfd2 ends with one detailed route of every net
from the guides that global routing kept and made, in place of the passes
that routed only the changed nets against held wires. It ran on R23's routed
database and parasitics (the ``make eco`` target in R23's build folder, so
every stage before it is R23's), 7 threads on CPUs of their own, beside the
first stages of R25. Its final stage and GDS followed, then
``signoff run signoff/qpd.toml --only routing,drc,timing`` into an output
folder of its own.

The ECO stage began at +24.1 ps of setup at SS and +3.6 ps of hold at FF, as
in R23. It split one net of 64 sinks, and hold repair at a margin of 12 ps
(8 ps before) inserted 88 hold buffers at 84 endpoints: 92 cells added, 19 in
R23. Detailed routing of all 86,101 nets took 2,835 s at 7 threads, peaked at
30.1 GB and ended with no marker, after 19,583 and 2,641 markers in its first
two passes. The stage then read +23.2 ps of setup at SS and +11.2 ps of hold
at FF on the new wires (R23 after three passes: +24.2 and +7.5 ps).

The sign-off command ended::

    PASS  slack        42 of 42 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 82 of the die's 408 windows; --seed draws others
    figures: wire_length_um=4.8776e+05 setup_slack_ns=0.023157 hold_slack_ns=0.011171
    SIGNOFF PARTIAL qpd (not signed off): 10 passed

electrical, parasitics, corners, exceptions, clocks, constrained and sdc
passed as well. R23's sign-off had found 18 corner-spacing faults (routing)
and 5 corner-to-corner deck faults (drc) on the nets of its ECO passes; on
this layout neither check finds any. The deck judges a sample of 82 windows,
so drc is not judged over the whole die by this run. This is a partial run on
stages that are not a release run's; R25 makes the release run with this
stage from an empty build folder.
