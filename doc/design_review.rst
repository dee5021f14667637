Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and a second set of cases came from a later reading of
the plan. The table keeps each finding that held, what was done about it and what
covers it now. Findings DR-1 to DR-13 are those of the first review, R2-1 to R2-4
those of the second reading, AR-n those of the review of the redesigned field
band (see "Field band and pass schedule" in the specification), PG-n those of
the review of the pass gate, C-n the faults that the sign-off runs found
in the layout, T-n the findings on the release 1.0 layout, GL-n those of the
review of the one-level gating, TP-n those of the review of the tree
plan, S-n those of the reading of release 1.1, RV-n those of the review of
the revision change, EC-n those of the review of the spare plan, E-n
those of the reading of release 1.2, F-n those on release 1.3, G-n those of
the reading of release 1.4, CP-n those of the review of the clock plan of
release 1.5 and H-n the faults of release 1.4's function that release 1.6
mends.

A row whose cover names a run or check that has not passed yet is open, and the
README lists it.

First review
------------

======= ======== ====================================== ============================================ ==========================================
Finding Severity Failing case                           Fix or reason for none                       Covered by
======= ======== ====================================== ============================================ ==========================================
DR-1    high     W = 16 with eight passes: the          The shared ring was replaced by one two-line  Schedule check at every width, bench run
                 estimator refilled a ring slot that    buffer per pass and lock-step frames, so a    ``narrow`` (W = 16, eight passes), RTL
                 pass 8 still had to read               pass can never overwrite lines that another   assertion on the lag FIFOs
                                                        pass reads
DR-2    high     No conflict-free bank table at         Each band macro serves two fixed passes in    Schedule check at every width and lane
                 W = 256 under the first bank map       fixed phases of every frame, three accesses   count, RTL assertion (one access per
                                                        per pass per pair                             macro per clock), ``clocks_per_point``
DR-3    high     The stage budget assumed 840 ps and    Stages are cut at about 580 ps of logic at    Placed timing at SS (R02, +42.4 ps), and
                 30 levels                              synthesis                                     global route (+8.2 ps); sign-off timing
DR-4    high     A registered ``dep_ready`` sends a     ``dep_ready`` selects hold or load on the     Bench runs with random ``dep_ready``
                 point twice or loses it                output register and pops the FIFO in the
                                                        same cycle
DR-5    high     A gate closed during reset keeps the   Gate enable flops of registers that need a    Reset runs from random starts, four-state
                 FIFO pointers from being reset         reset reset to 1                              reset simulation
DR-6    high     Row-end columns make 131 steps of 4    The estimator takes a column step every two   ``clocks_per_point`` and the steady-state
                 clocks for a 512-clock row             clocks, 2 Wg + 10 clocks a row                ``pix_ready`` check in ``workload``
DR-7    medium   Typical-only macro views need a 10%    10% derate on the macros in the SDC, macros   Sign-off timing. Macros clocked 70 to
                 derate and 50 ps of hold on ~1,570     clocked ahead of their driving flops          112 ps ahead at SS; 1,286 hold buffers at
                 pins                                                                                 the 1,581 macro inputs after global route
                                                                                                      (R03, R04)
DR-8    medium   ``cfg_rst_n`` before the copy gives a  The copy goes through a transfer register    Bench run ``reset_cfg`` with the reset in
                 mixed configuration                    that no reset clears, loaded in one edge      each cycle of the transfer
DR-9    medium   South row macros in R0 put their read  South row macros are mirrored about the x     Floorplan check (passes), no overflow at
                 bus against the die edge               axis, pin channels of 12 um                   global route (R04)
DR-10   medium   The first column after wake-up is lost Group gate enable flops run on the unit's     Bench runs that start a stripe after idle
                 behind two gate levels                 parent clock                                  and after autofocus
DR-11   medium   An asynchronous reset drops            Handshake outputs come from flops, and the    Reset runs at random phases in mid-traffic
                 ``pix_ready`` inside the neighbour's   internal reset is aligned to the clock
                 setup window
DR-12   low      Autofocus results had no path with     With zero passes the ring feeds the output    Bench run ``autofocus``
                 the band gated                         directly and the pass buffers are gated
DR-13   low      The shift range was stated as 72       Corrected to 64 sixteenths                    The model's range assertion
                 sixteenths
======= ======== ====================================== ============================================ ==========================================

Second reading
--------------

======= ======== ====================================== ============================================ ==========================================
Case    Severity Failing case                           Fix or reason for none                       Covered by
======= ======== ====================================== ============================================ ==========================================
R2-1    high     An asynchronously asserted reset       Two ordinary flops follow the reset           Reset runs at random phases
                 reaches some flops one edge before     synchronizer, so every flop enters and
                 others                                 leaves reset on one edge
R2-2    high     A stripe starts between two of the     Writes go to working registers, and a write   Bench run ``mixed``
                 four range-table writes                to ``COMMIT`` copies them whole
R2-3    high     The ring's overwrite guard can hang a  Does not apply: the redesigned band has no    Schedule check at every width
                 narrow stripe                          shared ring slots between passes
R2-4    medium   After a ``clk`` reset the rest of the  ``pix_in`` discards cells until one with      Bench run ``reset_clk``
                 stripe hangs the source or starts a    ``pix_sof``
                 short stripe
======= ======== ====================================== ============================================ ==========================================

Review of the redesigned field band
-----------------------------------

The redesign (one line buffer per pass, lock-step frames, the ring between the
estimator and the passes) was reviewed from the requirements and the
specification alone.

======= ======== ====================================== ============================================ ==========================================
Finding Severity Failing case                           Fix or reason for none                       Covered by
======= ======== ====================================== ============================================ ==========================================
AR-1    high     The ring fills and overflows: one      The row store starts an estimator row only    Bench run with ``dep_ready`` low for long
                 lane overflows it 6,588 clocks into a  with room in the ring for the whole row, and  stalls mid-stripe; one lane is not run by
                 full stripe, and 580 clocks of         that stall reaches ``pix_ready`` through the  the bench (a parameter), see the README
                 ``dep_ready`` low do it at two lanes   interlock
AR-2    medium   A ``clk`` reset during the copy lets   After reset the ``clk`` side raises its       Bench run ``reset_clk`` with the reset in
                 the next stripe take the aborted       request only once the synchronized            the copy
                 copy's set through a stale ``ack``     acknowledge reads 0
AR-3    medium   The plan gave no floorplan, clock      The floorplan, its derivation and the grid    Floorplan check in CI
                 structure or grid                      are in the specification
AR-4    low      The register protocol let one edge     At most one request every two cycles, none    Bench register master, every run
                 take a request while ``reg_ack`` was 1 taken in reset
AR-5    low      The ring macro's estimator write and   The write waits in a one-word buffer and the  RTL assertion on ``u_band4``
                 pass 1's read can meet                 read keeps fixed phases
AR-6    low      The row-store access budget was        Corrected                                     Schedule of the row store in the
                 stated as one frame in four                                                          specification
======= ======== ====================================== ============================================ ==========================================

Review of the pass gate
-----------------------

The pass gate added after the RTL freeze (see the specification's RTL freeze
section) was reviewed from the specification and the change alone. The
review compared the changed pass scheduler and pass buffers with the frozen
ones, output by output, in 63 simulated mixes of lane count, lane latency,
pass count, stalls, mid-stripe configuration changes and ``clk`` resets,
about 24 stripes each, and found no mismatch. It broke the change on purpose
three ways (no init term in the enable, the state enables on the pass clock,
the gate closed in result clocks), and each was caught. Its findings were in
the specification's text.

======= ======== ====================================== ============================================ ==========================================
Finding Severity Failing case                           Fix or reason for none                       Covered by
======= ======== ====================================== ============================================ ==========================================
PG-1    low      The gate stays open one clock after    The specification gives the whole window:     Review simulation, edge count per stripe
                 ``busy`` falls, which the text left    reset, init and the clock after, busy and
                 out                                    the clock after it
PG-2    low      The lane result hold gates are enabled Stated in the specification                   Code reading
                 by the lanes' valids, not by a flop on
                 the root or pass clock
PG-3    low      The ring was named as the macro        Named as the ring registers at ``u_band4``,   Code reading
                 ``u_band4``, which is on the root      with the stripe and point registers
                 clock
PG-4    low      The RTL freeze section still named     The section names the change and its reason   Specification
                 a951992 as the last RTL change
======= ======== ====================================== ============================================ ==========================================

Closure findings
----------------

These findings came from the sign-off runs R05 and R07 and the records that
followed them. Each names the run that covers it.

======= ======== ====================================== ============================================ ==========================================
Finding Severity Failing case                           Fix or reason for none                       Covered by
======= ======== ====================================== ============================================ ==========================================
C-1     high     The judged layout stood on a placement ``make signoff`` from a clean checkout        R11, R12 and R14
                 made with older constraints, and a     rebuilds every stage, and the stamps hash
                 clean rebuild placed differently       the constraints
C-2     medium   The floorplan solved the outline from  The frozen die and core are set in the        Floorplan stage (56.0%); seen to stop
                 the netlist, so an RTL change after    script, which stops above 56.5%               with a 50% ceiling
                 freeze would move it
C-3     high     The tree balanced gated branches with  Gates copied by tile to their sinks' centre,  R09, R12, R13; insertion (about 470 ps
                 delay chains: 500 ps of insertion,     slow clock pins upsized or split (60 ps at    on the estimates) stays open, hold
                 8,877 hold buffers, 51 port registers  SS), the subtrees below the delay chains      buffers 8,730 (R12) down to
                 off the mean, 78 ps of clock slew      balanced on the timer's arrivals, stray port  4,661 (R14), against an aim of 3,000
                                                        registers on leaf buffers of their own, and
                                                        setup misses from skew mended in the ECO
C-4     high     A unit gate was clocked 350 ps before  Gate copies at their sinks, so a copy and     R09: 215 to 264 ps for unit gates, about
                 its enable flop                        its enable flop share a parent net            100 ps for group gates, gating slack
                                                                                                      +289 ps or more
C-5     medium   3,423 V8 faults in the grid's M8 to    Cuts 114 nm apart in the rail stacks, and no  R12 ``drc``
                 M9 via arrays                          overlapping strap arrays
C-6     medium   41 ports reached logic unbuffered, and Every port buffered before placement, repair R12, R13 ``electrical``
                 the flow's slew repair disagreed with  with 20% slew and capacitance margins, and
                 sign-off's                             the ECO stage splits nets whose far sinks
                                                        pass 290 ps at SS on the extracted wires
                                                        (the estimates count no via resistance)
C-7     high     The ECO stage stopped in routing with  SPEF extracted in its own session; from      R10, R12 to R15, R24, R25
                 940,041 markers; later its passes left R10 to R23 the changed nets were routed
                 corner-spacing faults against held     with the rest held as special wiring and
                 wires (R21: 14, R23: 18 and 5 deck     checked in further passes, which the
                 faults)                                router left with corner spacing against
                                                        held wires; from 0d6cfd2 the edits are
                                                        followed by one detailed route of every
                                                        net from the kept guides (R24, R25)
C-8     high     Autofocus power at 53.1% of the        Pass gate in the pass scheduler (RTL change   R08, R12 power check
                 workload's, above the 50% limit        after freeze, reviewed as PG-1 to PG-4)
======= ======== ====================================== ============================================ ==========================================

Release 1.0 layout
------------------

These findings came from the release 1.0 layout (R15) and its tree diagnosis
(R16). Each names the run that covers it.

======= ======== ====================================== ============================================ ==========================================
Finding Severity Failing case                           Fix or reason for none                       Covered by
======= ======== ====================================== ============================================ ==========================================
T-1     high     The clock tree drew 37% of the         A leaf level of one buffer below every gate, R16 (diagnosis), R17 to R20 (trees), R21,
                 workload's cell power (10.58 mW), with the group gates hung straight on their unit  R25 (release 1.1: 5.08 mW of clock power,
                 two gates in series, two buffer levels gate, the tool building only the trunk, and  323.5 ps mean insertion)
                 below each, and 333 delay buffers      no delay chain in front of a gate; one gate
                                                        level was tried and reverted (R17 to R19)
T-2     medium   The worst setup path was launched      As T-1; the ungated registers keep a tree of R21, R25: the worst path passes seven
                 through twelve BUFx12f delay buffers   their own, which the tool still pads         delay buffers, +23.2 ps; open
                 (about 210 ps)
T-3     medium   1,818 of the 4,661 hold buffers ended  The chains are ordered again once the tree   R21: 747 of 4,449; R25: 749 of 4,522 (aim
                 on scan inputs                         is built, leaf by leaf, with a lockup latch  600 of 3,000); open
                                                        where a shift would need two hold buffers
T-4     medium   The worst port register lay 44.5 ps    The port registers sit on the balanced leaf  R21 and R25 ``clocks``: 27.1 and 27.7 ps
                 from the mean against 45.5 ps          level; the port step keeps its 20 ps aim,    at SS
                                                        since a 10 ps aim swung between early and
                                                        late (R20)
T-5     medium   The hand-off constraints gave the port One constraint file per corner and mode in   ``make handoff-check``: R15 within 0.002
                 delays as SS figures, so an integrator the hand-off, each with the reference        ps; R21 failed on the two ``scan_out``
                 timing hold at FF read wrong budgets   arrivals of its own corner, and a check that ports behind its ``cfg_clk`` chain ends;
                                                        each gives the project's own slacks          R25 within 0.001 ps at SS, TT and FF in
                                                                                                     both modes
======= ======== ====================================== ============================================ ==========================================

Review of the one-level gating
------------------------------

The move of every group gate onto ``clk``, an RTL change after freeze that
R17 and R18 were built on, was reviewed from the specification and the change
alone. The review simulated one group in the old and the new form
against each other with random enables, all reset values and ``test_en`` low
and high (about 2,000 gated edges, no mismatch; a planted fault gave 1,221),
and the old and the new lag FIFO side by side for 3,000 cycles. It found no
fault in the RTL. Its findings were in the specification's text and in two
comments. The change was then reverted, because the trial power of R18's
tree showed that the group gates' clock pins on the always-running trunk
raised idle power and took the autofocus ratio over 50% (R19). The findings
below were fixed in the change and went with it.

======= ======== ====================================== ============================================ ==========================================
Finding Severity Failing case                           Fix or reason for none                       Covered by
======= ======== ====================================== ============================================ ==========================================
GL-1    medium   The clock tree section still described The clock tree section, the area and the RTL  Specification
                 two gate levels and the delay chains,  freeze section were written again for the
                 and the RTL freeze section named one   one-level form
                 change only
GL-2    low      The text gave every group gate the     The two exceptions, the confidence unit's     Specification, bench
                 unit enable, but two gates on ``clk``  capture gate and the pixel input's output
                 keep their own enable, and would lose  gate, are named with their reason
                 the first step or cell with it
GL-3    low      The pass gate paragraph left out the   Listed                                        Specification
                 pass buffers' four capture gates
GL-4    low      "No port reaches a gate's enable"      Written as no port of ``qpd_top``            Specification
                 read as any module port
GL-5    low      Comments in the estimator and the row  Reworded: the gate opens exactly with its     Code reading
                 store still called each enable the     own enable, which the unit enable only
                 valid flop alone                       qualifies
======= ======== ====================================== ============================================ ==========================================

Review of the tree plan
-----------------------

The tree plan in the specification's clock tree section was reviewed from the
requirements and the specification alone, in its one-level form of R19. The
review worked a gate's enable timing, a port register, a macro's lead and
hold, a scan shift and the idle power through it, with delays and pin loads
from the kit's Liberty and wire figures as estimates. It found no fault in the
enable budget (about 590 ps to spare at SS) or in the macro-input hold at SS.

======= ======== ====================================== ============================================ ==========================================
Finding Severity Failing case                           Fix or reason for none                       Covered by
======= ======== ====================================== ============================================ ==========================================
TP-1    high     A BUFx4 leaf with 16 registers and a   The slow-pin step upsizes any leaf above 60  R20 B10 (59.2 ps after mending), R21
                 30 um cluster reaches 71 ps of slew at ps at SS on the estimates; the leaves of     ``clocks`` (47.6 ps)
                 SS by the Liberty tables               this design load less than the worst case
TP-2    high     The ungated registers come out about   The leaf balance pads them; the plan now     R19, R20 (balance rounds)
                 90 ps early, since the tool balances   says so
                 them to the gates' clock pins
TP-3    medium   The 0.833 ratio from estimates to      R15's estimates used the same M5 clock       R21: 392.0 ps on the estimates, 323.4 ps
                 sign-off was taken from a tree whose   model, so the ratio carries; the release run at sign-off (0.825)
                 estimates may differ                   gives the new tree's own ratio
TP-4    medium   A port register 11 ps early gets a pad The aim went back to 20 ps, and the step     R20 B9 and B10, R21 ``clocks`` (27.1 ps)
                 of about 40 ps and lands late          converged
TP-5    medium   The macro lead is set against the      Macro inputs whose launching nets are early  R21 hold at FF (+7.8 ps), 560 hold buffers
                 flops' mean, not the launching         get hold buffers from the repair; the lead   at macro inputs
                 registers of each macro                keeps them few where it reaches 70 ps
TP-6    medium   A shift across far-apart branches has  The chain order judges each step on the      R19 to R21 (chain order reports), R21 scan
                 OCV on its non-common path that a      timer's arrivals with the common path        shift
                 fixed bound misses                     credited, as the timer does
TP-7    low      Upsizing an ICG above a late net can   Accepted: the late side holds within the aim R20 B10 (late nets after four rounds)
                 make it later at light loads           for all but a few dozen nets
TP-8    low      One gate level puts about 480 gate     Measured in R19 (idle 2.69 mW of clock,      R19, R21 power (idle 2.12 mW, autofocus
                 clock pins on the running trunk, and   autofocus 52.8%); the RTL went back to two   49.8%)
                 the power table was R15's              gate levels
TP-9    low      The port-register limit was given      Given once, against the mean of each clock   Specification
                 twice
TP-10   low      The line-buffer macros' gate had no    Each line-buffer macro gets a gate copy and  R20 B10
                 copy per macro, so one feed could not  a BUFx12f beside it, with a feed of its own
                 set four leads
======= ======== ====================================== ============================================ ==========================================


Release 1.1 reading
-------------------

These findings came from a reading of the release 1.1 records (R25): the
README, the R25 record with its worst paths and pictures, the constraints of
both modes, this table and the integration notes. R26 measured the first of
them on R25's final database before any layout change.

======= ======== ====================================== ============================================ ==========================================
Finding Severity Failing case                           Fix or reason for none                       Covered by
======= ======== ====================================== ============================================ ==========================================
S-1     high     Shift mode held scan_en at 1, and      The shift constraints leave scan_en free     R26 (R25's database: 14,429 registers
                 OpenSTA then drops the rising CLK to   with the scan port budget and hold only      unclocked and 14,677 of 15,038 chain steps
                 GCLK arc of the kit's ICG cells, so    scan_mode. The repairing sessions of the     untimed before, none after), R28 and R31
                 the gated flops, their lockups and the flow time scan_en for hold, and make scan-   (none unclocked, every step timed, shift
                 scan ports were unclocked in the       timing fails on an unclocked register or an  hold at FF +8.6 ps in the flow and at
                 flow's and the hand-off's sessions;    untimed chain step                           sign-off)
                 sign-off clocked them (R26), but
                 scan_en's own paths were untimed
S-2     medium   No spare cells, and the revision was a Spare clusters and one tie per revision bit  Specification (spare cells and metal-only
                 constant folded into the read          with its opposite beside it, and the plan    changes), RV-n and EC-n below, R27 to R31
                 multiplexer                            and metal-only procedure in the              (spares in the layout and the hand-off; no
                                                        specification                                metal-only change run)
S-3     medium   The release 1.1 manifest named         The release's hand-off is made from a fresh  R31 hand-off, made from a clean clone of
                 0d6cfd2-dirty, since --record rewrote  clean clone of the release commit on the     e5e813b: the manifest names e5e813b
                 runs/signoff.csv                       release run's build folder, so its files
                                                        equal the commit's
S-4     low      make handoff-check counted 672 slacks  The check prints the untimed slacks by class R31 hand-off check: 54 untimed slacks in
                 untimed in both sets without a         with a written reason, and fails on a class  three classes
                 breakdown                              without one
S-5     low      The autofocus ratio passed by 0.2      Judged at the clock-tree stage of R27 and on R27, R28 and R31 power: autofocus 49.2%
                 points, and any layout change could    the release run, and recovered at its cause
                 take it over                           if it moves
======= ======== ====================================== ============================================ ==========================================


Review of the revision change
-----------------------------

The change that takes ``ID[7:0]`` from eight tie cells was reviewed by one
reviewer who had only the specification and the change. The reviewer read no
other file and ran no tool.

======= ======== ====================================== ============================================ ==========================================
Finding Severity Failing case                           Fix or reason for none                       Covered by
======= ======== ====================================== ============================================ ==========================================
RV-1    medium   The RTL freeze section still named one The revision ties are entered as the second  Specification (RTL freeze)
                 change after the freeze, and gave no   change, with the reason that no flow step
                 reason in its form for this one        can find a net for a folded constant
RV-2    medium   Synthesis could merge the seven        Synthesis keeps the eight ties (no pass      R27 and R28 synthesis and placement logs;
                 TIELOx1 instances, which have no       shares unknown cells), and the placement     the stop was seen on a database without
                 inputs, so bits 1 to 7 would share one stage stops unless it finds eight ties, each the ties
                 net                                    with its own loaded net
RV-3    medium   Tie splitting replaces every tie of    The placement stage sets the ties and their  R27, R28 (ties kept through placement,
                 its cell, and the flat names carry the nets dont_touch before the tie splitting,    spare checks from placement to final)
                 register port's prefix                 found by their full names, and every stage's
                                                        spare check covers the spare_rev ties and
                                                        the ties' fixed places
RV-4    medium   Equivalence across a revision change   The specification states the RTL patch of a  Specification (spare cells and metal-only
                 was not defined, since the layout then revision change, that equivalence compares   changes); no change has been run
                 drives the bit from spare_rev while    the ties by their Liberty function, and that
                 the RTL patch swaps the cell of        the change's gate-level simulation reads ID
                 u_rev_tie
RV-5    medium   A four-state run could pass with       The project's four-state check now fails     Four-state check, seen to fail on a
                 ID[7:0] unknown if a tie model were    unless the ID read returns 0x51504401 with   netlist with bit 1's tie swapped (ID read
                 missing, since a != compare does not   every bit known. The locked testbench        51504403); R28
                 fire on X                              compares with != and stays as it is, a
                                                        listed weakness. Release 1.4's bench and
                                                        four-state check compare with !== and
                                                        expect 0x51504404 (F-4)
RV-6    low      The revision was held twice, in        BLOCK_ID holds only the upper 24 bits        RTL
                 BLOCK_ID[7:0] and in the ties
RV-7    low      The LVT tie cells were not named in    Named in full; LVT is the only flavour that  Specification
                 the specification                      the flow and the views read
RV-8    low      No generated mutant swaps a tie, and   Not changed: the bench runs on both netlists Gatesim and four-state check in R28; the
                 the revision bits never toggle         in gatesim and reads ID there, and the four- missing tie mutants are listed
                                                        state check reads it on both netlists. The
                                                        register port is judged on lines and
                                                        branches, so the constant bits need no
                                                        exclusion. No hand-written tie mutants were
                                                        added
RV-9    medium   The specification gave no register map The interface's register table gives ID's    Belinda-QPD interface (Registers),
                 entry for ID                           fields, and the specification cites it       specification
RV-10   low      It was unclear whether the spare_rev   Stated: they are on the spare list, in every Specification
                 ties are spares, and which tie of a    stage's check and in the spare area, and
                 pair is free after a change            after a change the free tie is
                                                        u_rev_tie_<bit>
RV-11   note     No fault in the metal-only change      None                                         Specification
                 itself, given RV-2 and RV-3
RV-12   note     No fault in function, other registers, None                                         Bench (R27 commit), gatesim in R28
                 reset or unknown values of the change
======= ======== ====================================== ============================================ ==========================================

Review of the spare plan
------------------------

The spare plan and the metal-only procedure in the specification were
reviewed by one reviewer who had only the requirements and the
specification. The review worked four changes through the plan (EC-C1 to
EC-C4) and found the faults below. The specification was then corrected; the
rows name what the flow still does not provide. Revision 0x03 (R32) is the
only metal-only change that has been run.

======= ======== ====================================== ============================================ ==========================================
Finding Severity Failing case                           Fix or reason for none                       Covered by
======= ======== ====================================== ============================================ ==========================================
EC-1    high     Reconnect is refused: odb will not     Reconnect clears dont_touch on each used     Specification (Spare cells and metal-only
                 connect or disconnect pins of          spare and its tie-low net (on both ties and  changes, Reconnect step; Revision); R32:
                 dont_touch spares or tie-low nets      the bit net for a revision), edits, then     flow/metal_eco.tcl clears dont_touch,
                 (ODB-0369, ODB-0370, ODB-0372), so     sets it again. Clearing was seen to allow    edits and sets it again
                 every case stops at its first edit     the edit
EC-2    high     Moving every load of a flop's QN also  Only functional loads move, SI pins stay on  Specification (Spare cells and metal-only
                 moves the next flop's SI, which puts a their driver, and the change script lists    changes, Map and Reconnect steps); open:
                 spare gate into the scan chain         every load it moves                          no change script
EC-3    high     The added flop resets synchronously,   The leaf must be ungated or behind gates     Specification (Spare cells and metal-only
                 so on a leaf gated off during reset it whose enable flops all reset to 1, unit gate changes); open: no report names such
                 leaves reset unknown                   included                                     leaves near each cluster, four-state run
                                                                                                     of a change
EC-4    high     A V1 pad reaching past its pin changes An added V1 pad lies inside its pin's M1 or  R32: R30's V1 pad on u_rev_tie_1/L reaches
                 the M1 mask, while base_layers         equals a release pad. The change's GDS is    4 nm past its pin, and removing it changed
                 compares only cells and places         XORed against the release GDS on layers up   M1. R34: the flow holds each freed pin's
                                                        to M1 and V7 to M9, with no difference       vias, and the router reaches a touched pin
                                                        allowed                                      only at the release's via or where the
                                                                                                     whole pad lies on the pin; revision 0x03
                                                                                                     and a throw-away change of seven nets
                                                                                                     matched the XOR on all 23 base layers
EC-5    medium   A rebuilt GDS cannot match the         Start from the release commit rebuilt by     R31: the rebuild of e5e813b has R30's
                 manifest's hash (its header holds the  make. The netlist is checked by SHA-256, the netlist SHA-256 and matches R30's GDS on
                 write time), and the release database  GDS by XOR. The release build folder is kept all 41 layers (make gds-xor); the manifest
                 is not in the hand-off                 until a rebuild is shown to reproduce        has no database hash
EC-6    medium   Six AND terms per cluster need a sixth NOR2x1 with one input low listed as          Specification (Spare cells and metal-only
                 inverter that the table lacked         inverter. NOR forms of AOI21 and OAI21       changes, Spare clusters and Metal-only
                                                        listed. One-stage NOR of the complement and  changes)
                                                        an inverted enable given
EC-7    medium   The 25 um straight-line check          Full-grid reach given as wire length (two    Specification (Spare cells and metal-only
                 guarantees one cluster, but a change   clusters within 25 um, four within 28 um).   changes, Cluster placement); open: no per-
                 needs several and its wire runs in x   Near macros the Map step finds clusters and  change reach count
                 and y                                  pre-route timing judges the detour
EC-8    medium   "One of the shorter chains" may lie in Own strip's chain beside a same-leaf flop if R37: chain list traced from the change's
                 another strip, with no lockup latch in that chain is shorter. Otherwise nearest     netlist, scan shift on it with a joined
                 the mix, and the chain report is not   shorter chain, its FF shift hold timed       spare flop; open: no pre-route timing
                 rewritten                              before routing, BUFx2 for hold. Chain report script
                                                        rewritten
EC-9    medium   The spare flop has only QN, and its    D = NAND2(d, rst_n) gives QN = d, reset to   Specification (Spare cells and metal-only
                 inversion and reset were not worked    0. D = NOR2(d, rst) gives QN = d, reset to   changes, Metal-only changes)
                 out                                    1. A spare INVx1 on the reset side covers
                                                        the other polarity
EC-10   medium   A flop 25 um beyond the farthest       Clock pin within 30 um of the leaf BUFx4.    Specification (Spare cells and metal-only
                 register can sit over 40 um from the   The 17-sink slew at SS is timed before       changes); open: no pre-route timing script
                 leaf BUFx4, which was sized for 16     routing, and port-register leaves are
                 sinks within 30 um                     avoided or skew-timed before routing
EC-11   medium   Spare flops contradict two sentences   Both sentences amended. Stitcher and tree    Specification (scan, clocks and resets);
                 on flops and chains, and may count as  scripts skip spare_*. Gating, scan and       R27: sign-off's early run on the stitched
                 ungated, unclocked or unconstrained    floorplan checks leave spares out.           layout with spares passed constrained, sdc
                                                        check_setup on R27's placed database lists   and exceptions, and the gating and scan
                                                        94 spare CLK pins as unclocked               checks leave spares out; R28
EC-12   medium   94 clusters take utilization to        None needed. The stop is judged on           Specification (Spare cells and metal-only
                 56.53%, over the 56.5% stop            synthesized cells and macros before the      changes, Cluster placement)
                                                        spares exist. Spares add about 0.5 points,
                                                        and no specification limit judges placed
                                                        utilization
EC-13   medium   R26's figures were placeholders        Filled from the placement stage of R27: 94   Specification (Spare cells and metal-only
                                                        clusters, 14 points dropped, 1,794 spare     changes, Cluster placement); R27 placement
                                                        cells, 192.2 um2, 1.61% of the other cells,  log
                                                        reach 14.3 um
EC-14   low      "17 LVT cells" against a table of 19   19 cells, 17 for logic and two ties, in the  Specification (Spare cells and metal-only
                 (the integration notes said 21)        specification and the integration notes      changes, Spare clusters); integration
                                                                                                     notes (Engineering changes)
EC-15   low      "A sixth of 108 grid points" does not  Estimate dropped. R27's count of 94 placed   Specification (Spare cells and metal-only
                 give 94 clusters                       and 14 dropped is given                      changes, Cluster placement)
EC-16   low      The pin-edge keep-out's reference and  Keep-outs measured from the macro edge. The  Specification (Spare cells and metal-only
                 the move distance were unclear         pin-edge strip lies wholly inside the 2.5 um changes, Cluster placement)
                                                        halo. Move up to 10 um along each axis, 1 um
                                                        in x, four rows in y
EC-17   medium   An INVx1 cannot drive a unit-wide bit, Inverter beside the driver, ahead of its     Specification (Spare cells and metal-only
                 an inverter after an enable flop       buffer tree. For an enable, ahead of the     changes, Metal-only changes)
                 breaks the gating rule, and one before flop's D with its reset value checked. A
                 the clk-side copy sits on a crossing   configuration bit after its clk-side copy
EC-18   low      Tie equivalence, the spare list after  Ties compared by Liberty function. The freed R32: the change's spare list carries
                 a swap, the delivered interface value, u_rev_tie joins the spare list. ID row       u_rev_tie_1, and equiv passed
                 and changes that leave ID unchanged    updated per release. Every metal-only change
                                                        moves a revision bit
EC-19   low      35-load tie-low nets against fanout    TIELOx1 has no Liberty capacitance or fanout Specification (Spare cells and metal-only
                 limits, and tie splitting of cluster   limit and the constraints set no maximum     changes, Spare clusters)
                 ties                                   fanout. Clusters are created after the tie
                                                        splitting
EC-20   medium   No timing before routing, and the      Time step after Reconnect, on release        R32: Time step of flow/metal_eco.tcl
                 fallback reroutes every net            parasitics and global-route estimates,
                                                        stopping on negative slack. Full reroute
                                                        only as a last resort, then full timing
                                                        before Write
EC-21   low      The trunk corridor gave no cfg_clk     Pin x given (135.900 and 135.516 um),        Specification (Spare cells and metal-only
                 position and no reason                 corridor centred on their mean, its purpose  changes, Cluster placement)
                                                        stated. In R27 it moved only five clusters
                                                        of column 7
EC-22   medium   The added register has a spare name    None needed. Sign-off's equivalence matches  Open: no change run through equivalence
                 and the patch's register an RTL name   renamed registers, so the spare keeps its
                                                        name and needs no pairing entry
EC-23   low      A spare clock gate moves existing      except names the registers moved behind an   Specification (Spare cells and metal-only
                 sinks that except did not name         added gate. The gate's enable comes straight changes, Metal-only changes, frozen table)
                                                        from a flop
EC-24   note     The mix limits multi-bit register      Limits stated beside the cases. No cells     Specification (Spare cells and metal-only
                 changes, two-stage AND and OR, and     added, to keep the area                      changes, Metal-only changes)
                 speed
EC-25   note     The name suffix's starting value was   n counts each cell type in a cluster from 1. Specification (Spare cells and metal-only
                 unclear                                The example is the second NAND2x1            changes, Spare clusters)
EC-C1   case     Inverted control bit: as reviewed,     Works as now written: dont_touch cleared, SI Open: no change script or pre-route timing
                 stops at the first reconnect and       left on its driver, inverter at the driver,
                 inverts the scan chain                 enable and crossing rules given. Not run
EC-C2   case     AND term on a 16-bit bus: as reviewed, Works as now written: six terms per cluster, Open: no change script, reach count or
                 five inverters per cluster and a       three clusters. Near macros a fourth cluster pre-route timing
                 blocked reconnect                      or a longer detour may be needed, judged by
                                                        pre-route timing. Not run
EC-C3   case     Flop on a leaf clock net: as reviewed, Works on paper with a leaf clocked in reset  R37: chain list rewrite (traced); open: leaf
                 does not work (reset, QN, reach,       within 30 um. Cannot sign off until the      report, pre-route timing
                 chain, pairing)                        chain report is rewritten. Not run
EC-C4   case     Revision change: reviewed as working,  Works as now written, with dont_touch        R32: run to GDS, XOR matched; its own
                 but its ties and bit net are           cleared and set again and the freed tie on   sign-off SIGNOFF PASS (29 passed) with
                 dont_touch, which the review missed    the spare list. Run as R32                   cells_added bounded by the used spare
======= ======== ====================================== ============================================ ==========================================

Reading of release 1.2
----------------------

Release 1.2's records were read before the metal-only change of revision 0x03
was mapped: the README, the records of R31 and R32, the runs table, both modes'
constraints, the specification's section on spare cells and metal-only changes,
and the change files of R32. No flow was run for the reading.

======= ======== ====================================== ============================================ ==========================================
Finding Severity Failing case                           Fix or reason for none                       Covered by
======= ======== ====================================== ============================================ ==========================================
E-1     high     R32's wiring is typed into the moves   The touched nets are routed by               R34, R36: 56 nets routed in 151 s at 7.0 GB,
                 file as coordinates and drawn by odb,  ``detailed_route`` in a scratch session in   XOR equal on 23 base layers; R39: repeated
                 unchecked by the router.               which every other net is held as special     from an empty build folder, 143 s, 7.0 GB,
                 ``detailed_route`` on the database     wiring, and their wiring is spliced back.    23 layers equal. Open: the router judges no
                 routes all 636,000 wires again and was Kept pads and barred cuts hold M1            corner spacing against held wiring (R36: 12
                 killed at 16.7 GB                                                                   faults at sign-off), so the change lists
                                                                                                     keep-out spots
E-2     medium   No chain report rewrite, no hand-off   The change flow traces the chain list from   R37 (on R32's products); R36; R38: scan
                 of a change, and no own check run on   its netlist, runs every own check on the     timing and the floorplan check follow the
                 R32's netlist                          change and writes its hand-off               tied-gate hold lines; R39: every own check
                                                                                                     passed on the change in the release run,
                                                                                                     and its hand-off check passed (every
                                                                                                     timed slack within 0.002 ps)
E-3     medium   ``cells_added`` was raised to 1 after  The bound is named from what the command's   R36: with ``netlist`` kept the command
                 a failing run, on an inferred reason   own output shows, cell by cell, and quoted   lists ``spare_rev_1 (added)`` alone; the
                                                        in the record                                bound of 1 cites it; R39: cells_added 1,
                                                                                                     0 moved, removed or resized
E-4     low      The README held the whole release      The README keeps the design, one picture,    README, ``runs/releases.rst``
                 history (15.4 kB)                      the targets, the release table, how to
                                                        rebuild each release and what is open. The
                                                        history moved to ``runs/releases.rst``. In
                                                        release 1.4 the rebuild recipes move there
                                                        too (F-5)
E-5     info     The clock tree keeps a hub near the    None: a metal-only change cannot move the    README (Open); R39 repeats R31's tree and
                 core's centre that drives level 9 to   tree. Mean insertion and spread stay listed  figures
                 11 spokes to the south-west quarter,   with their best figures (R31). Release 1.4
                 a second hub at ``u_band4``, and delay keeps the recipe (F-3)
                 buffers
======= ======== ====================================== ============================================ ==========================================

Release 1.3
-----------

Findings F-1 to F-5 concern release 1.3, and release 1.4 (revision 0x04)
deals with them.

======= ======== ====================================== ============================================ ==========================================
Finding Severity Failing case                           Fix or reason for none                       Covered by
======= ======== ====================================== ============================================ ==========================================
F-1     medium   Revision 0x03's two cfg_clk flops      Revision 0x04 carries DONE in the RTL, and   ``make check`` in R41 and R42: 4 domain
                 joined clk sections of chains 4 and 5  its two flops are stitched like every other  changes through 4 lockup latches, none at
                 through lines of twelve spare cells    cfg_clk flop. The floorplan and scan check   a used spare flop
                 each for hold, 24 spares for two flops must report no latch-free domain change, and
                 (R36, R38), and the floorplan and scan its exception applies only to a metal-only
                 check gained an exception for          change
                 latch-free domain changes at used
                 spare flops
F-2     low      The route session's keep-outs in       Revision 0x03's files apply only to release  R42's netlist SHA-256 and
                 ``eco/rev03.tcl`` fit one wiring on    1.2's layout, build from 536b0f9 and have    ``runs/r42_gds_digest.txt`` in
                 release 1.2's layout                   left the head of main. The metal-only change ``make metal-eco-start``
                                                        scripts stay, for a change on release 1.4's
                                                        layout, and their start check takes release
                                                        1.4's netlist hash and GDS digest once the
                                                        release run has made them
F-3     medium   The clock tree has no trunk from the   Left to the next job. Release 1.4 keeps the  R42: 326.4 ps mean insertion, 80.4 ps
                 north clock pin. Levels 0 to 13 cross  tree recipe, and its tree figures and        spread, 4,684 hold buffers, 5.24 mW
                 the core, a hub near the centre drives picture are recorded as that job's starting  (record R42 and its tree picture)
                 long level 9 to 11 spokes to the       point
                 south-west quarter, a second hub sits
                 at ``u_band4``, and delay buffers
                 remain. Mean insertion of 338.7 ps is
                 37% of the period, so 5% OCV costs
                 about 17 ps on each side of a path.
                 The tree draws 5.33 mW of 23.80 mW,
                 with 5,021 hold buffers (R31)
F-4     low      The base bench compared ID with        Revision 0x04's bench compares every         Bench (16 of 16) and gatesim (24 of 24)
                 ``!=``, which an unknown value passes  register read exactly (``!==``), as the      in R42
                                                        change's bench already did
F-5     low      The README was 12.3 kB, most of it     The README keeps what the design is, the     README of release 1.4,
                 recipes to rebuild each release        picture, the targets table, the release      ``runs/releases.rst``
                                                        table and what is open, within about 6 kB.
                                                        The rebuild recipes of earlier releases move
                                                        to ``runs/releases.rst``
======= ======== ====================================== ============================================ ==========================================

Release 1.4
-----------

Findings G-1 to G-4 concern release 1.4. The fixes in the rows below were
built for release 1.5, whose trunk flow builds from commit 75ca42c. Release 1.5
never signed off (R47), and release 1.6 is laid out with release 1.4's recipe,
so none of these fixes is in it and G-1 to G-4 are open.

======= ======== ====================================== ============================================ ==========================================
Finding Severity Failing case                           Fix or reason for none                       Covered by
======= ======== ====================================== ============================================ ==========================================
G-1     medium   The specification described the trunk  A trunk designed from the outline: root      ``make check`` (trunk sites, connections
                 as an H-tree three buffers deep, but   under the ``clk`` pin, hub, two arms and     and rule) and its bad-input test in CI;
                 R42's tree reached 12 levels, with     four taps, fixed before placement. The       tap match in the clock-tree report (R47:
                 level 9 to 11 spokes from a hub left   specification's Clock tree section describes 4.3 ps at SS, 2.9 ps at FF). Open: R47's
                 of the centre. Spread and skew grew    what is built                                final check finds 85.1% and 88.3% of two
                 from 72.9 to 80.4 ps and from 67.8 to                                               trunk nets on M6 and M7, against 90%
                 76.1 ps on the same recipe
G-2     medium   The autofocus ratio rose from 49.2%    Unit gate copies hang on the taps, so the    ``make power`` in R47: idle 8.0%,
                 (R31) to 49.7% (R42) with no change to tool's trees below them stop with the unit.  autofocus 48.9%, the clock tree 0.98 mW
                 the front end, because the             The distribution that always runs is the     idle against R42's 1.50 mW. Open until a
                 distribution ahead of the gates runs   trunk, the free branches and the macro feeds release run signs off
                 in every workload
G-3     medium   Macro clock pins were hung on a tap    Each macro clock pin and line-buffer gate    Macro lead table of the clock-tree report
                 chosen from what the tool built        copy is fed from a trunk cell through a      (R47: 64.6 to 94.4 ps, ``u_band2`` below
                 (``u_row1`` 180.3 ps ahead of the      BUFx8 feed and a BUFx12f beside its pin,     the window); hold buffers at macro inputs
                 mean, R41), with 403 hold buffers at   moved between trunk cells until the lead     (R47: 0, R42: 403)
                 macro inputs (R42)                     lies in the window
G-4     low      805 hold buffers end on scan inputs    Chains are ordered on the new tree's leaves, Hold buffers by end pin in the clock-tree
                 (R42)                                  and every repair stage holds to an 8 ps      report (R47: 151 on scan inputs, 761 in
                                                        margin in place of 12 to 15 ps, which R42's  all)
                                                        sign-off showed unused
======= ======== ====================================== ============================================ ==========================================

Clock plan review
-----------------

The Clock tree section of the specification was reviewed for release 1.5 by
a reviewer who had only the requirements and that section. The rows below
were entered before the tree was built in R44 and R45, and their covers name
what later measured them. That clock plan is not the one of release 1.6, which
keeps release 1.4's tree, so every CP row describes the trunk flow of commit
75ca42c and none of them is closed.

======= ======== ====================================== ============================================ ==========================================
Finding Severity Failing case                           Fix or reason for none                       Covered by
======= ======== ====================================== ============================================ ==========================================
CP-1    high     The section's own sum gave 345 ps at   Unit gate copies hang on the tap net itself  R47: 317.1 ps mean at the flops by the
                 SS against the 310 ps goal, and its    beside the tap, and the ungated side on a    clock-tree report, 292.1 ps by sign-off's
                 text counted five trunk cells where    free-branch buffer there, so no tool-built   ``clock_latency`` (R42: 352.2 and 326.4
                 the table has four                     level lies between a tap and a unit gate.    ps). The 310 ps goal is missed by 7.1 ps
                                                        The text counts four trunk cells
CP-2    high     At FF the feed wire scales less than   The lead is chosen at SS, and hold at FF is  Hold at FF in sign-off (R47: +6.3 ps);
                 the tree, so a macro lead of 70 ps at  repaired at each stage. The report gives     hold buffers at macro inputs (R47: 0)
                 SS leaves too little FF lead for the   every macro's arrival
                 50 ps input hold
CP-3    high     A scan hop between two quarters sees   The chains are ordered again on the built    ``make scan-timing`` (R47: 14,819 steps,
                 the quarters' skew and on-chip         tree, and a step whose capture clock comes   none untimed in shift mode) and the chain
                 variation at FF                        later than the bound gets a DLLx1 lockup     report (R46: 45 latches)
                                                        latch. Hold repair in shift mode covers the
                                                        rest
CP-4    high     ``cfg_clk`` has no insertion target,   Every chain step between the two clocks      ``make check`` (domain changes through
                 and shift mode times it with ``clk``   passes through a lockup latch, which the     lockup latches)
                                                        floorplan and scan check requires
CP-5    medium   One tree level below a unit gate       The tool builds each unit gate copy's tree   Clock-pin slew at sign-off. Open: R47
                 cannot cover a 57 x 161 um quarter     with as many levels as it needs (two or      fails the 60 ps limit at TT on 8
                 within 60 ps of slew                   three in R44), and the stage mends every     ``cfg_clk`` pins (60.9 ps)
                                                        clock pin above 60 ps at SS
CP-6    medium   A BUFx4 leaf over 16 pins in 30 um     Kept: R42's leaf clusters met the limit      Sign-off clock slew at TT, clock-tree
                 leaves little margin under 60 ps       after routing (42.3 ps at TT), and the stage report at SS
                                                        resizes any leaf driver above 60 ps at SS
CP-7    medium   A feed over 150 um from a BUFx8 can    Every feed ends in a BUFx12f beside its pin, Clock-tree report (worst clock-pin slew);
                 exceed 60 ps at its far end            gate copies included, so the long wire ends  sign-off clock slew
                                                        on a buffer input and not on a clock pin
CP-8    medium   The lead cannot be set before the      The feeds are hung after the leaf balance    Macro lead table (R44: 75.2 to 134.3 ps)
                 flops' mean is known                   and the port step, against the measured
                                                        mean, and moved between trunk cells on the
                                                        timer's arrivals for up to eight rounds
CP-9    medium   The window's upper bound limits the    Sign-off's setup check covers every macro    Setup at SS in sign-off
                 macro input setup paths, not the read  input path, so no bound of its own is
                 path                                   derived
CP-10   medium   The line-buffer gate copy was listed   The gate copy is fed from a trunk cell like  Macro lead table
                 both as a leaf sink and as a feed      a macro, and the leaf table no longer lists
                                                        it
CP-11   medium   A group gate whose enable flop runs    None: the specification's Clock gating       Bench on RTL and netlists
                 behind the unit gate opens a cycle     section puts the group enable flops on the
                 late when the unit wakes               unit's parent clock, except behind the pass
                                                        gate, whose timing that section gives
CP-12   medium   Port registers are balanced on         Kept: the port step runs on placement        Sign-off port check at SS and TT (R47:
                 placement estimates, and the mean      estimates with 20 ps as its aim, and R42's   21.8 and 16.1 ps)
                 moves after routing                    port registers ended 29.2 ps from the mean
                                                        at sign-off, inside the 45.5 ps limit and
                                                        the 35.5 ps goal
CP-13   medium   The idle estimate of 0.8 mW left out   The estimate gives way to the clock          ``make power`` in R47: the clock tree 0.98
                 the ungated flops' own clock power,    breakdown of the release run                 mW idle. The clock breakdown by part waits
                 their leaves and the feeds                                                          for a signed-off release run
CP-14   low      The tap match had no measuring point   The match is taken at the four taps' outputs Clock-tree stage and report
                                                        at SS and FF, loads included
CP-15   low      The two clock pins of the two-port     Both pins are fed from the same trunk cell   Macro lead table (R44: 86.0 and 86.1 ps)
                 macro could be 40 ps apart             side by side, and the report gives both
CP-16   low      The 60 ps spread was asserted, and no  The report gives insertion and spread at SS  Clock-tree report (R47: spread 73.7 ps at
                 FF figures were given                  and FF                                       SS and 41.8 ps at FF)
======= ======== ====================================== ============================================ ==========================================

Release 1.4 function
--------------------

Findings H-1 to H-5 were found in release 1.4's function and constraints, and
release 1.6 mends them.

======= ======== ====================================== ============================================ ==========================================
Finding Severity Failing case                           Fix or reason for none                       Covered by
======= ======== ====================================== ============================================ ==========================================
H-1     high     WIDTH 18 (or 2, 14, 22, 30, 250 to     Each unit derived the geometry from the      Bench test sizes (after markers): fails on
                 511, or HEIGHT 0 or 1) committed: the  committed sizes in its own truncated         revision 0x04 with pix_ready low for
                 stripe's cells are taken, no point     arithmetic. The copy now brings WIDTH,       16,385 clocks, passes on 0x05 with 3,938
                 leaves and pix_ready stays 0 until     HEIGHT and PASSES into range once, as the    clocks at most; release run R49
                 rst_n                                  transfer register loads them, and the model
                                                        follows
H-2     medium   Two stripes back to back, the second   BUSY in clk was low for one to three clk     Bench test back_to_back (after rst_both):
                 pix_sof waiting: DONE reads 0 after    cycles, which the synchronizer missed. Each  14 of 14 pairs on 0x05, 8 pairs fail on
                 the first stripe ends in 6 of 8 pairs  stripe's end now crosses as an event of its  0x04; hand mutants of the end crossing
                                                        own and sets DONE
H-3     medium   rst_n falls: a cell or a point still   pix_ready and dep_valid are cleared from     Bench test rst_entry (after rst_clk) and
                 moves at the edge at which the clk     rst_early, one edge ahead of the domain's    the reset-entry rule in every run; five
                 domain enters reset                    reset, which ends as before                  failures on 0x04
H-4     medium   The shift constraints cut hold between The cut stays. Integration notes (Scan) give Shift constraints' comment and the Scan
                 clk and cfg_clk with a reason that the the capture rule, one clock at a time or the section; the flops listed there checked
                 integration notes did not give         listed flops masked, and the README's hold   against the crossings of R49
                                                        row names the cut
H-5     low      The cfg_rst crossing's reason said     The reason now says that it clears the clk   crossings check of R49
                 that it clears the copy handshake      side of the error and stripe-end crossings,
                                                        which the RTL does
======= ======== ====================================== ============================================ ==========================================
