R06 First ECO attempt on the routed database
============================================

``flow/eco.tcl`` was run by hand on the routed database of R04
(``5_2_route.odb``), 8 threads, to mend three of the R05 misses at once: the
41 ports without a buffer, the cell slew and the func-mode hold endpoints.

It extracted the routed wires, and its own timing agreed with sign-off's (setup
+25.3 ps at SS). Then ``buffer_ports`` inserted 43 input and 68 output buffers,
``repair_design`` found 2 slew faults, and hold repair added 11 buffers.
Detailed placement moved cells by up to 3.9 um (350 um in all), and the wires
of 142 nets on new, moved or resized cells were ripped up before the
incremental global route. The detailed router's first pass then went wrong::

    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 10% with 0 violations.
        Completing 20% with 0 violations.
        Completing 30% with 940041 violations.

The run was stopped there. A second run without the earlier global route's
guides, the only difference, went the same way, 940,041 markers at 30% of the
first pass, and was stopped too. The cause was not found; the guides are not
it. ``repair_design`` also saw far fewer slew
faults (2) than sign-off (33 at SS), so the slew repair would not have been
enough in any case.

The stage stays out of the chain to the GDS (``make eco`` runs it alone), and
the R05 misses that it was meant to mend stay open.
