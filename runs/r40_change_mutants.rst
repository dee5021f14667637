R40 Hand mutants of the change's DONE logic
===========================================

None of the 50 mutants that the command drew for revision 0x03 lies in its
``DONE`` logic (record R39), so that logic had been tested by the change's
bench trials alone. R40 adds ``make metal-eco-mutants``: the mutants listed
in ``eco/rev03_mutants.txt`` are written into copies of the patched
``rtl/reg_port.sv``, and ``scripts/change_mutants.py`` builds the change's
bench with Verilator on the patched RTL and on each mutant (the project's
macro models and its own behavioral models of the tie cells and the clock
gate), runs all twelve plusargs of the change's design file, and fails unless
the unmutated RTL passes every test and each mutant fails at least one. A
build that fails, a run without a verdict and a time-out fail the script.
``make metal-eco-checks`` now runs it too.

R40 ran it in a clean clone of 1ef5bae with its build folder linked to R39's
(``-o`` on the change's design file, so that nothing of R39 was remade), on
CPUs 0 to 11::

    change_mutants: reference: 12 of 12 tests pass
    change_mutants: m01: caught by 5 of 12 tests, first +test=idle (clear on bit 0 instead of bit 1)
    change_mutants: m02: caught by 2 of 12 tests, first +test=idle (a write of 0 clears too)
    change_mutants: m03: caught by 4 of 12 tests, first +test=markers +seed=5 (set on the rise of BUSY, not its fall)
    change_mutants: m04: caught by 10 of 12 tests, first +test=workload (not sticky)
    change_mutants: m05: caught by 5 of 12 tests, first +test=idle (a clear does nothing)
    change_mutants: m06: caught by 2 of 12 tests, first +test=rst_clk +seed=6 (a clear wins in the setting edge)
    change_mutants: m07: caught by 3 of 12 tests, first +test=idle (DONE resets to 1)
    change_mutants: m08: caught by 4 of 12 tests, first +test=idle (the clear is decoded at the ERROR address)
    change_mutants: m09: caught by 12 of 12 tests, first +test=workload (BUSY and DONE swapped in the read)
    change_mutants: m10: caught by 5 of 12 tests, first +test=idle (busy_last stuck at 1)
    change_mutants: m11: caught by 2 of 12 tests, first +test=idle (busy_last resets to 1)
    change_mutants: m12: caught by 1 of 12 tests, first +test=rst_cfg +seed=7 (a write of bit 1 to any register clears)
    change_mutants: caught 12 of 12
    change_mutants: PASS every mutant caught, the unmutated RTL passing every test

The first run of the script read each test's verdict as exactly one ``BENCH``
line and so reported four mutants as not judged: the bench prints ``BENCH
FAIL`` again after it stops at 20 errors. The script now takes any ``BENCH
FAIL`` line as a failure (commit 11c24f0), and the run above is the second.

Seen to fail
------------

=================================================== ==============================================================
Bad input                                           Result (exit 1)
=================================================== ==============================================================
A mutant list with an equivalent change             FAIL b01 survived; FAIL b02: 'no such text here' occurs 0
(``busy_last <= sts_busy | 1'b0;``) and a text      times in build/qpd_rev03/rtl/reg_port.sv
that the RTL does not hold
The design file pointed at the base                 reference: 1 of 12 tests pass, and FAIL reference for each
``rtl/reg_port.sv`` (no ``DONE``, ``ID`` 0x01)      of the other eleven
=================================================== ==============================================================

m12 is caught by one test alone (``rst_cfg``); which of that test's writes
catches it was not traced, and it is the weakest of the twelve. The mutants
are hand-written, so they cover the forms listed and no others. The release
run of 1.3 (R39) did not run them.
