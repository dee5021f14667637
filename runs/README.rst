Runs
====

Each row is one run of the flow at full size, two lanes, 8 threads. Setup is
at SS in ``func`` mode, hold at FF, both from the flow's own timing with 5% OCV
and the specification's uncertainty. Figures from a ``signoff`` run say so.
Overflow is the global router's, and DRC the detailed router's marker count.

.. csv-table::
   :file: runs.csv
   :header-rows: 1

Records
-------

- ``releases.rst``: what each release changed, and how to rebuild it
- ``r01_lane_count.rst``: cell counts at one, two and three lanes
- ``r02_placement.rst``: the first placement of the full design
- ``r03_clock_tree.rst``: the clock tree, the macro lead and the scan order
- ``r04_route.rst``: routing to GDS, hold buffers at the macros, channel use
- ``r05_signoff.rst``: the first full sign-off run and its misses
- ``r06_eco_attempt.rst``: an ECO on the routed database, stopped in routing
- ``r07_signoff.rst``: the sign-off run with the shift-mode exception
- ``r08_power_breakdown.rst``: the power of R07 by unit, and the pass gate
- ``r09_clock_tree.rst``: the clock tree with split gates and slew mending
- ``r10_eco_stage.rst``: the ECO stage made to route clean on a routed database
- ``r11_clean_rebuild.rst``: the rebuild from a clean clone through routing
- ``r12_signoff.rst``: the sign-off run with the ECO stage
- ``r13_tree_balance.rst``: the clock tree balanced on the timer's arrivals, the
  slew split, and a sign-off run cut off by a machine replacement
- ``r14_signoff.rst``: the clean rebuild with the deck-fault ECO, and its
  sign-off run
- ``r15_signoff.rst``: the ECO stage with fresh rule checks, and its sign-off
  run
- ``r16_tree_diagnosis.rst``: release 1.0's clock tree broken down by part,
  power, cells and insertion
- ``r17_one_gate_level.rst``: one gate level with the tool's own tree
- ``r18_leaf_level.rst``: a leaf level below the gates, the trunk by the tool
- ``r19_leaf_balance.rst``: the leaf balance, the scan order on the tree, and
  the trial power that ended one gate level
- ``r20_two_level_leaf_tree.rst``: the leaf level below two gate levels
- ``r21_signoff.rst``: the first release 1.1 run, which failed on the scan chain
  ends and the ECO's corner spacing
- ``r22_chain_start.rst``: the second release 1.1 run, stopped once its chains
  were seen to start on ``cfg_clk`` flops
- ``r23_chain_ends_clk.rst``: the run with every chain starting and ending in
  the ``clk`` domain
- ``r24_eco_full_route.rst``: the ECO stage with one full detailed route,
  tried on R23's layout
- ``r25_signoff.rst``: release 1.1, signed off from a clean clone with an
  empty build folder
- ``r26_shift_timing.rst``: shift-mode timing of every scan flop, measured
  on release 1.1's database with the old and the new shift constraints
- ``r27_spares_trial.rst``: the spare clusters and revision ties, judged at
  placement and the clock tree against R25 and without the clusters
- ``r28_signoff.rst``: the release 1.2 run, which failed on the spares'
  supply pins, the shift-mode reset crossings and 3.6 ps of setup
- ``r29_sparse_spares.rst``: fewer, larger spare clusters, judged at the
  clock tree against R25 and R28
- ``r30_signoff.rst``: release 1.2 with R28's fixes, signed off on R28's
  routed layout, with its hand-off
- ``r31_signoff.rst``: release 1.2 from an empty build folder, with its
  hand-off, the same layout as R30
- ``r32_metal_eco.rst``: revision 0x03, the first metal-only change, on
  R30's layout
- ``r33_spare_pitch.rst``: spare grids of 26 to 30 um, stopped at placement
  by the reach rule
- ``r34_held_route.rst``: metal-only changes routed by the router with every
  other net held, revision 0x03 and a throw-away seven-net change
- ``r35_done_mapping.rst``: revision 0x03 with ``STATUS.DONE`` mapped on 38
  spares and timed in both modes before routing
- ``r36_done_change.rst``: revision 0x03 routed by the router on release 1.2,
  its route attempts, base-layer XOR and sign-off runs
- ``r37_change_checks.rst``: the own checks, the traced chain list and the
  hand-off of revision 0x03, and the start check against R31's digest
- ``r38_check_fixes.rst``: scan timing and the floorplan and scan check made
  to follow the change's tied-gate hold lines
- ``r39_release13.rst``: release 1.3 from an empty build folder, release 1.2
  rebuilt and revision 0x03 on it, with both hand-offs
- ``r40_change_mutants.rst``: hand mutants of revision 0x03's ``DONE`` logic
- ``r41_rev04_development.rst``: revision 0x04 judged at placement, the tree
  and global route, and its ``DONE`` hand mutants on the base bench
- ``r42_release14.rst``: release 1.4 from an empty build folder, with its
  hand-off, compared with release 1.2
- ``r43_trunk_tool_taps.rst``: the designed trunk, with the tool's trees
  below the taps
- ``r44_unit_gates_at_taps.rst``: unit gate copies on the taps and stand-ins
  for the ungated side, judged at the tree and global route
- ``r45_tap_rooms.rst``: rooms beside the taps and BUFx6f stand-ins, with the
  slew mending that moved unit gates off their taps
- ``r46_fixed_tap_loads.rst``: the tap loads fixed in their rooms and the
  slew mending bounded, the tree of release 1.5
- ``r47_release15_attempt.rst``: the release run of 1.5 from an empty build
  folder, SIGNOFF FAIL on ``drc`` and ``clocks``, with its figures against
  release 1.4
- ``r49_release16.rst``: release 1.6, revision 0x05, laid out from an empty
  build folder and signed off from clean clones

``signoff.csv`` holds the main figures of the last recorded sign-off run,
R49, which the ``record`` check of later runs compares with.
