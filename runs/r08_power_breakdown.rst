R08 Power breakdown and the pass gate
=====================================

The autofocus ratio missed its limit in R05 and R07 (53.1% against the
specification's 50%), and a clock tree cannot bring it below the placed figure
of 48.6%, because it adds power to both workloads. This run broke the R07
power down by unit to find what autofocus leaves running that it does not
need. ``make power`` now writes this breakdown (``breakdown.txt`` in its work
folder). The figures are from the R07 netlist and SPEF at TT with the kept
activity of the three workloads, every one of 303,897 pins annotated.

================== ========== ========== ========== ======= =======
Group (mW)         Workload   Idle       Autofocus  af/wl   idle/wl
================== ========== ========== ========== ======= =======
Clock tree         6.780      1.524      4.228      62.4%   22.5%
Hold buffers       0.602      0.013      0.527      87.6%   2.2%
Lanes (two)        10.370     0.082      0.080      0.8%    0.8%
u_shift_est        2.518      0.049      3.975      157.8%  1.9%
u_pass_sched       2.368      0.349      1.016      42.9%   14.7%
u_conf_unit        0.844      0.084      1.292      153.1%  9.9%
u_row_store        0.615      0.134      0.901      146.5%  21.8%
u_phase_split      0.593      0.101      0.915      154.4%  17.0%
Other units        0.550      0.219      0.468
Standard cells     25.240     2.475      13.402     53.1%   9.8%
Macros (estimate)  33.888     22.004     22.059
================== ========== ========== ========== ======= =======

The autofocus window is 8.73 us against 13.93 us for the same stripe with
passes, so the front end does the same work in less time and shows 1.5 to 1.6
times its workload power. That part is needed. The pass scheduler's unit
clock was not gated in autofocus: it stays open through the stripe for the
frame sequencer and the ring, and it also fed 78 pass-only clock gates and 85
pass-only flops (0.49 mW of its subtree in autofocus). Another 220 pass-only
flops ran on the root clock (0.31 mW, in idle too). The root tree's delay
buffers drew 1.15 mW in autofocus.

Fix: a second unit gate in the pass scheduler, ``u_pass_gate``, on the root
clock, drives the pass buffers, the lag FIFOs, the lane result holds and the
line buffer registers with their strobe and enable flops (commit 1524ad1, an
RTL change after freeze with this breakdown as its reason). Its enable flop
resets to 1 and is set in reset, in the init clock and while a stripe with
passes is busy. The estimate on the R07 tree was 48.3% for autofocus and
7.6% for idle. The rest must come from the new clock tree (R09), which has
fewer delay buffers. The measured ratios on the new layout are in R10.

Bench, coverage and mutants pass on the changed RTL with the same three
surviving mutants, which change power only. The change was reviewed from the
specification and the diff alone (PG-1 to PG-4 in the review table).
