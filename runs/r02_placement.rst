R02 First placement of the full design
======================================

The first run of ``make place`` at two lanes, commit aa48258, 8 threads. The
flow places the macros by query, builds the grid, swaps every flop for its scan
twin in place and runs timing-driven global placement at a target density of
0.60, ``repair_design`` and detailed placement.

.. image:: images/3_place.png
   :width: 600

========================= ===================================
Figure                    Value
========================= ===================================
Cells (taps included)     84,066
Cell area                 11,973.1 um²
Utilization               59.8% (56.0% at the floorplan)
Setup WNS, SS, ideal      +42.4 ps (TNS 0)
Hold WNS, FF, ideal       -14.5 ps (TNS -11,399 ps)
Global placement          683 s
========================= ===================================

The worst setup paths run from ``pix_valid`` to the row counter of
``pix_in``, and from the estimator's and the confidence unit's enables to the
estimator's candidate registers::

    pix_valid (input)   u_pix_in.row[12]$_SDFFE_PP0P_/D                     42.4
    pix_valid (input)   u_pix_in.row[11]$_SDFFE_PP0P_/D                     70.1
    u_conf_unit.emit_seen[4]$_SDFF_PP0_/QN
                        u_shift_est.candidate[245]$_DFF_P_/D                81.0
    u_shift_est.u_vy_gate.en$_SDFF_PP0_/QN
                        u_shift_est.diff[308]$_DFF_P_/D                     89.5

The placed timing is within the target of the trial netlist (no worse than
-45 ps at SS), so no RTL change followed. Hold is left to the clock-tree stage,
where the clocks are propagated. The timing here uses ideal clocks and
estimated wires, and the macros' typical-only views derated by 10%, so every
figure that involves a macro is an estimate.

``signoff run --early`` on this database passed lock, placement, constrained and
exceptions. It failed ``sdc`` on drivers, loads and the shift-mode port budgets,
which the sign-off configuration did not yet give. They were added in the same
commit as this record.
