R41 Revision 0x04 judged at placement, the tree and global route
=================================================================

R41 is the first build of revision 0x04, the RTL of commit 1b9070d with the
``DONE`` logic and the revision ties of 0x04, on the flow of release 1.2.
``make gds views`` ran in the main checkout (8 threads, CPUs 0 to 7) from
18:18 to 19:16, beside the release run R42 on CPUs 7 to 14. The bench,
mutants and coverage ran first on the RTL, and the netlist was judged at
placement, at the tree stage and at global route before R42 was started.
R41's detailed route was then ended by the kernel's OOM killer, and no R41
figure after global route exists.

The RTL
-------

``signoff run signoff/qpd.toml --only lock,design,bench,mutants,coverage``
on the RTL of 1b9070d::

    PASS  bench        16 of 16 items passed, 72 s
    PASS  coverage     3 of 3 items passed, 72 s
    PASS  mutants      2 of 2 items passed, 198 s
            note: all: 96.7% by the design's own bench alone, which is what binds at a release
            note: control: 90.0% by the design's own bench alone, which is what binds at a release

None of the 50 drawn mutants lies in the ``DONE`` logic (``rtl/reg_port.sv``
lines 81, 112 and 237 to 245); two lie elsewhere in the register port and are
caught. ``make done-mutants`` ran the 12 hand mutants of
``tests/done_mutants.txt`` on the base bench: the unmutated RTL passed 12 of
12 runs and every mutant was caught, as in R40 on revision 0x03's bench, with
m12 again caught by the rst_cfg run alone::

    change_mutants: reference: 12 of 12 tests pass
    change_mutants: m12: caught by 1 of 12 tests, first +test=rst_cfg +seed=7 (a write of bit 1 to any register clears)
    change_mutants: caught 12 of 12

The netlist
-----------

Synthesis gave 79,391 cells, 275 fewer than release 1.2's 79,666, and
10,584.5 um² of standard cells against 10,602.2 um². The two ``DONE``
registers and their few gates cannot account for the difference, so it is
ABC's mapping of the whole netlist, which moves with any change of its
input. Scan replaced 14,766 flops (release 1.2: 14,764).

``reg_wdata[1]`` now feeds the ``DONE`` clear as well as the RW registers,
and synthesis put a BUFx2 on it for its 11 loads. ``buffer_ports`` skips a
port that already drives a buffer, so placement reports 87 input buffers
where release 1.2 has 88. The port still meets exactly one BUFx2, which is
what the port budgets rest on.

Placement, stitching and the tree
---------------------------------

========================================= ============== ==============
Figure (flow timing)                      R31 (1.2)      R41 (0x04)
========================================= ============== ==============
Setup and hold at placement               +22.2, -14.5   +36.8, -14.4
Cells and utilization at placement        85,722, 60.3%  85,582, 60.3%
Spares at placement                       1,794          1,794
Flops on cfg_clk in the chains            540            542
Chain lengths                             1,845 to 1,846 1,845 to 1,846
Clock domain changes, lockup latches      4, 4           4, 4
Port-register clock buffers               19             40
Mean clock arrival at clk registers, SS   407.4 ps       391.5 ps
Setup and hold after the tree's repair    -10.0, +12.5   +5.2, +14.2
Setup and hold at global route            -6.3, +14.8    +10.7, +15.0
Global route overflow                     0              0
========================================= ============== ==============

The stitcher put the two ``DONE`` registers into the ``cfg_clk`` sections
like every other ``cfg_clk`` register. ``make check`` on the stitched
database passed with 0 failures::

    check: ok    chains balanced within one flop (1845 to 1846)
    check: ok    4 clock domain changes, each through a lockup latch on the launching clock or at a spare flop that a change put to use (4 latches, 0 at used spare flops, 0 changes without)

So no chain changes domain without a lockup latch, and the exception for a
used spare flop is not taken (Design review, F-1).

The tree came out 15.9 ps lower at the registers than release 1.2's at the
same stage, and the margins after its repair are 15 ps better. The macro
feeds settled in two rounds, with ``u_row_store.u_row1.u_macro/clk`` 180.3 ps
ahead of the flops' mean, where the aim is 70 to 110 ps. Its first tap gave
-15.4 ps, the second 180.3 ps, and the feed loop never returns to a tap it
has left, so it stopped there. That macro's input paths lose the extra lead,
and the setup margin at global route (+10.7 ps) already includes it. The
recipe stays as release 1.2 has it (the job keeps the tree recipe), so this
was recorded and not changed.

Detailed route
--------------

R41's detailed route and R42's overlapped. At 28.5 GB R41 was killed::

    Out of memory: Killed process 27040 (openroad.bin) total-vm:29410144kB, anon-rss:28551952kB

R39's detailed route peaked at 28,566 MB, so two of them do not fit in the
machine's 47 GB. R42 kept running. The same inputs give the same result at 8
threads (R31 and R39), so R41 was not run again, and its later figures are
R42's.
