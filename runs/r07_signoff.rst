R07 Sign-off run with the shift-mode exception
==============================================

The same layout as R05 (commit 55224b0), with the shift-mode constraints of
commit 1ae3104 that cut hold on the functional D paths between clk and cfg_clk,
and the pending list of R05. ``signoff run signoff/qpd.toml --record -j 12``
took about 17 minutes and ended::

    SIGNOFF OPEN qpd (not signed off): 24 passed; open: drc, slack, clocks,
    electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every failing item is on the pending list. The change moved one figure:

================== ========== ==========
Figure             R05        R07
================== ========== ==========
Hold WNS, shift    -241.6 ps  -5.8 ps
Hold WNS, func     -5.8 ps    -5.8 ps
Setup WNS, SS      +25.3 ps   +25.3 ps
================== ========== ==========

The hold misses left in both modes are the same three endpoints at FF, worst
``scan_in[7]`` to ``u_dep_out.g_entry[8].entry[22]$_DFFE_PP_/SI``. The other
misses are those of R05. ``runs/signoff.csv`` holds this run's figures.
