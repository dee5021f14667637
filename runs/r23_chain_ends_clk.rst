R23 Chains that start and end in the clk domain
===============================================

``make signoff SIGNOFF_ARGS=--record`` in a clean clone of commit f24f88b,
8 threads, from 09:30. The build folder held R22's stages up to scan
stitching, whose inputs are unchanged in content, so the stamps took them and
the run began at the clock-tree stage. It is therefore not a release run,
which needs an empty build folder.

The clock-tree stage gave R21's figures (register mean 391.9 ps, 4,289 hold
buffers, +8.0 ps of setup and +14.3 ps of hold after repair), and the chain
order put 266 lockup latches in, two of them at the domain changes of chains
2 and 3, which now start and end on ``clk`` flops. Global routing gave +8.3 ps
of setup and +15.0 ps of hold, with no overflow. Detailed routing took
2,449 s and ended with no marker. The ECO stage began at +24.1 ps of setup
and +3.6 ps of hold, split one net of 64 sinks, added 19 cells and routed 110
nets with no marker. Its fresh rule check then found 25 markers on those nets
(993 over the die, the rest the false tile-edge markers), and its second pass
routed 34 nets again and ended at +24.0 ps of setup and +7.4 ps of hold at
FF, with 4 markers on one net left for the third pass.

The third pass routed 43 nets again, and its own check found 7 markers on 5
of them (``net2695``, ``net3140``, ``net3450``, ``net3655``, ``net3870``), which
no further pass takes up: the stage ends after three passes. It ended at
+24.2 ps of setup and +7.5 ps of hold at FF, and the final stage began at
11:11. As in R21, the sign-off command's routing and deck checks are likely
to find corner-spacing faults at those nets. The sign-off command then
ended::

    SIGNOFF FAIL qpd (not signed off): 26 passed; failed: routing, drc;
    not applicable: frozen, antenna, rebuilt, levels, faults, record

``crossings`` passed, so the chain fix holds, and ``slack``, ``clocks``,
``electrical``, ``power`` and ``ir`` passed too. ``routing`` and ``drc``
failed on corner spacing after the ECO, as in R21. The own checks were still
running when this record was written.
