R04 Routing to GDS
==================

The first full pass of the routed design, from the clock tree of R03 run B,
with the scripts of commit a485a7a (detailed routing with the layer fix of
d494e19), 8 threads.

Global route
------------

Global routing with adjustments of 0.50 on M2, 0.35 on M3 and 0.20 on M4 to M7
finished with no overflow in 247 s. The router's final report::

    Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
    M2        465995   208762      44.80%   0 / 0 / 0
    M3        831829   297664      35.78%   0 / 0 / 0
    M4        765527   207154      27.06%   0 / 0 / 0
    M5        866233   106339      12.28%   0 / 0 / 0
    M6        803756    51776       6.44%   0 / 0 / 0
    M7        793375    16092       2.03%   0 / 0 / 0
    Total    4526715   887787      19.61%   0 / 0 / 0

Repair with global-route parasitics added 24 buffers and 8 hold buffers and
resized 32 cells. Timing at global route was +8.2 ps of setup at SS (TNS 0) and
+10.0 ps of hold at FF (TNS 0), with 94,785 cells at 62.7% utilization.

Detailed route
--------------

Detailed routing took 5,623 s on 8 threads with a peak of 30 GB. The marker
count fell over seven passes and ended at zero::

    pass      0       1      2     3    4    5    6
    markers   20307   2976   2164  70   5    5    0

The routed wire is 507,882 um with 858,939 vias, most of it on M3 (178 mm),
M4 (127 mm) and M2 (107 mm). The final stage placed 422,774 fillers, extracted
90,882 nets and wrote the GDS, the LEF, both netlists, the SPEF, the SDC and
the timing views at SS and FF. The kit states no antenna rules, so
``check_antennas`` found nothing to repair. The fakeram macros have no layout
in the kit and stand empty in the GDS.

.. image:: images/6_final.png
   :width: 600

Hold buffers at the macros (DR-7)
---------------------------------

After global route, 1,286 of the 8,885 hold buffers stand in front of the 1,581
macro inputs: 1,175 at the four row macros, 111 at the band macros and none at
the pair macro. The row macros lead the flops by 70 to 94 ps at SS, which is
not enough at FF, where their long clock feed from the tree scales less than
the flops' branches.

Row-macro channels (DR-9)
-------------------------

``scripts/channel_usage.py`` on the final DEF gives the routed share of each
layer's tracks in the pin channels between facing macros::

    u_row0-u_row1,  18.0 x 46.8 um: M2 13.3%, M3 47.4%, M4 40.0%, M5 51.1%, M6 12.1%, M7 32.2%
    u_row2-u_row3,  18.0 x 46.8 um: M2 10.6%, M3 30.9%, M4 21.6%, M5 21.6%, M6  4.4%, M7  1.4%
    u_band0-u_band1, 10.0 x 42.0 um: M2  7.8%, M3 31.4%, M4 11.6%, M5 20.3%, M6 11.7%, M7  3.7%
    u_band4-u_band3, 10.0 x 42.0 um: M2  7.2%, M3 29.3%, M4 12.7%, M5 17.7%, M6  1.5%, M7  0.2%

The north row channel is the busiest, at half of M5, and every channel routed
without a marker. The script was seen to stop on the stitched DEF, which has no
routed signal nets.

Provenance of the layout
------------------------

The layout of this run and of R05 to R07 stands on the placement of R02, made
with the functional constraints of commit aa48258. Commit d3439e0 changed the
scan ports' budgets in those constraints, and the flow's content stamps were
then carried over by hand on the grounds that placement did not depend on the
change. That was wrong: placement is timing driven and reads the constraints.
A rebuild from a later commit places afresh. The CI run of commit 1266899 on a
clean checkout gave a different placement from the same netlist and floorplan
(both identical bit for bit)::

    place: setup WNS 23.7 ps, TNS 0.0 ps at ss
    place: hold WNS -14.4 ps, TNS -11414.2 ps at ff
    place: 84046 cells, 11970.7 um2 of cells and taps, utilization 59.8%

against +42.4 ps and 84,066 cells in R02. The stages after placement have not
been run on that placement, so ``make gds`` from the current commit gives a
layout that no sign-off run has judged yet.
