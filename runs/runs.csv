Run,Commit,Stage reached,Setup WNS (ps),Setup TNS (ps),Hold WNS (ps),Overflow,DRC,Cell area (um²),Utilization
R01,1849e90,synthesis (LANES 1 to 3),,,,,,10594,56.0%
R02,aa48258,placement,+42.4,0,-14.5 (ideal clocks),,,11973,59.8%
R03 A,0ab15d2,clock tree,-27.8,-762,-59.3,,,,
R03 B,a485a7a,clock tree,-0.8,-0.8,+14.5,,,13042,62.7%
R04,55224b0,GDS (global route figures),+8.2,0,+10.0,0,0,13046,62.7%
R05,55224b0,sign-off run on R04,+25.3,0,-241.6 (shift) / -5.8 (func),0,0 router / 3423 deck,12888,
R06,37b08cd,ECO on R04 (stopped in detailed route),+25.3 (before),,-1.6 (before),,940041 at 30% of pass 0,,
R07,328119d,sign-off run on R04,+25.3,0,-5.8 (func and shift),0,0 router / 3423 deck,12888,
R08,1524ad1,power breakdown of the R07 layout,,,,,,,
R09 run 1,8dbf788 (before the slew split),clock tree,+10.7,0,+13.9,,,,
R09 run 2,8dbf788 (slew split on every clock pin),clock tree,-40.0,-58.9,+12.6,,,,
R09 run 3,8dbf788,clock tree,+10.7,0,+13.9,,,,
R10,e3629b7,ECO stage on the R04 layout (run 6),-55.4 (flow),,+8.1 (flow),,0 router,,
R11,8dbf788,GDS and sign-off run (clean clone),-2.7 (signoff),-2.7,+5.6 (signoff),0,0 router / 0 judged deck,13110,63.3%
R12,25d8ebb,GDS with the ECO stage and sign-off run,+1.4 (signoff),0,+8.0 (signoff),0,0 router / 8 routing check / 0 judged deck,13111,63.3%
R13,91b4e8b,sign-off run (cut off by a machine replacement),+14.8 (flow),,+8.0 (flow),0,0 router / 1 deck (M3.S.6),,
R14,5f4f80c (routing at 930a5af),GDS with the ECO stage and sign-off run (clean clone),+14.8 (signoff),0,+8.1 (signoff),0,0 router / 5 routing check / 0 judged deck,12812,62.5%
R15,00ce123,ECO stage with fresh checks and sign-off run (SIGNOFF PASS),+14.8 (signoff),0,+8.1 (signoff),0,0 router / 0 routing check / 0 judged deck,12812,62.5%
R15 release,00ce123,signoff --release on the R15 layout (SIGNOFF PASS),+14.8 (signoff),0,+8.1 (signoff),0,0 router / 0 routing check / 0 judged deck,12812,62.5%
R16,80110b7,diagnosis of the R15 clock tree (no build),,,,,,,
R17,f34a311,clock tree (one gate level; tool's tree),-5.3,-5.3,+14.9,,,,
R18 B2,f34a311 RTL (flow of c32fd2d in progress),clock tree (leaf level; tool builds the trunk),-6.1,-6.1,+13.4,,,,
R19 B5,f34a311 RTL (flow of c32fd2d in progress),clock tree (leaf balance; scan order on the tree),-9.4,-9.4,+13.8,,,,
R20 B9,release 1.0 RTL (flow of 518905a in progress),clock tree (two gate levels on the leaf level),-1.3,-1.3,+14.7,,,,
R21,a96466c,sign-off run from a clean clone (SIGNOFF FAIL: crossings; routing and drc corner spacing from the ECO),+18.8 (signoff),0,+7.8 (signoff),0,0 router / 14 routing check / 2 judged deck,12408,61.4%
R22,1174399,ECO stage (stopped; chains started on cfg_clk flops),-54.1 (global route),-70.1,+15.0 (global route),0,0 router,,
R23,f24f88b (stages to stitching from R22),sign-off run (SIGNOFF FAIL: routing and drc corner spacing from the ECO),+24.0 (flow),0,+7.4 (flow),0,0 router,,
R24,0d6cfd2 (ECO stage on R23's routed database),sign-off routing drc and timing only (SIGNOFF PARTIAL: 10 passed),+23.2 (signoff),0,+11.2 (signoff),0,0 router / 0 routing check / 0 judged deck,,
R25,0d6cfd2,release 1.1: sign-off run from a clean clone with an empty build folder (SIGNOFF PASS; --release SIGNOFF PASS),+23.2 (signoff),0,+11.2 (signoff),0,0 router / 0 routing check / 0 judged deck,12415,
R26,da53f86 (on R25's database),shift-mode timing only (scripts/scan_timing.tcl): SE hold -7.5 at FF with the new shift constraints,,,-7.5 (shift; func +11.2),,,,
R27,8ea599b (trial clone),clock tree with spares (mean clk insertion 408.5 ps on estimates),-10.0,-10.0,+12.5,,,12166,60.3%
R29,b9681ce with a 25 um grid and 21-cell clusters (scratch clone),clock tree (mean clk insertion 405.2 ps on estimates; spread 66.4 ps),-3.9,-9.7,+14.8,,,12135,60.2%
R28,b9681ce,release 1.2 run from a clean clone with an empty build folder (SIGNOFF FAIL: crossings grid ir slack),-3.6 (signoff),-3.6,+8.4 (signoff),0,0 router / 0 routing check / 0 judged deck,12685,
R30,a1620ab (stages through routing from R28),release 1.2 sign-off run (SIGNOFF PASS; --release SIGNOFF PASS),+6.9 (signoff),0,+8.6 (signoff),0,0 router / 0 routing check / 0 judged deck,12685,
R33,e5e813b with grids of 26 to 30 um and 29-cell clusters (scratch clone),placement stage reach check only (every grid stopped: farthest row position 32.8 to 39.9 um),,,,,,,
R31,e5e813b,release 1.2 from a clean clone with an empty build folder (SIGNOFF PASS; --release SIGNOFF PASS; same layout as R30),+6.9 (signoff),0,+8.6 (signoff),0,0 router / 0 routing check / 0 judged deck,12685,
R32,a01838d and 555584b (R30 final products),metal-only change revision 0x03 to GDS (base-layer XOR matched; SIGNOFF FAIL on goals with cells_added bounded by 0; SIGNOFF PASS 29 passed with the bound at the one used spare),+6.9 (signoff),0,+8.6 (signoff),,0 routing check / 0 judged deck (2 drawn nets),12685,
R34,5bdc1a1 (R31 final products),metal-only change revision 0x03 and a throw-away seven-net change to GDS with the touched nets routed by the router and every other net held (base-layer XOR matched on 23 layers for both; signoff frozen/routing/drc passed for rev03; routing failed for the test change on 1 M3 corner spacing),+13.4 (rev03) / +13.3 (test change),0,+8.6,0,0 router / 0 and 1 routing check / 0 judged deck,12685,
R35,d895dce (release 1.2 final products),metal-only change revision 0x03 with STATUS.DONE: reconnect and timing before routing in both modes (every check passed; not routed),+7.8 (func; changed paths +46.9 hold at FF),,+7.8 (shift; chain 4 join),,,12685,
R36,6cf0a8c and 428ac2e (R31 final products),"metal-only change revision 0x03 with STATUS.DONE to GDS, 56 touched nets routed by the router with every other net held; base-layer XOR equal on 23 layers; first sign-off SIGNOFF FAIL (27 passed; 12 corner-spacing faults against held wiring); routed again with keep-outs: SIGNOFF PASS (29 passed)",+6.8 (sign-off),0,+8.6 (sign-off),0,0 router markers / 0 routing check / 0 judged deck (first routing: 12 / 4),12685,
R37,f6810c4 and c2659c9 (R32 final products),own checks of revision 0x03 passed; traced chain list; hand-off and handoff-check passed; start check against R31's digest passed (no flow stage and no sign-off run),+6.9 (handoff-check),,+8.6 (handoff-check),,,12685,
R38,536b0f9 (R36 and R31 final products),"scan timing and floorplan check follow tied-gate hold lines: both pass on the change (latch-free step from spare_06_04_SDFHx1_1 +29.9 ps hold, shift at FF) and on the release; each seen to fail on a bad copy (no flow stage, no sign-off run)",,,+29.9 (shift at FF; the change's hold-line step),,,,
R39,536b0f9 (clean clone; empty build folder),"release 1.3: make signoff rebuilt release 1.2 (SIGNOFF PASS 28; --release 29; own checks passed; netlist SHA-256 and 41-layer GDS digest of R31) and revision 0x03 (routed by the router with held nets, 23 base layers equal; SIGNOFF PASS 29; --release 30; every own check passed); both hand-offs checked",+6.8 (change; 1.2 +6.9),0,+8.6 (sign-off),0,0 router markers / 0 judged deck,12685,
R40,1ef5bae and 11c24f0 (R39 build folder),"hand mutants of the DONE logic on the change's bench: 12 of 12 caught, reference 12 of 12 passing; seen to fail on an equivalent mutant, a missing text and the base RTL (no flow stage, no sign-off run)",,,,,,,
R41,1b9070d to 53392e6 (main checkout; flow files of release 1.2),"revision 0x04 judged at placement, the tree and global route; bench 16 of 16, mutants 96.7% and 90.0% by the own bench, hand mutants of DONE 12 of 12; detailed route killed by the OOM killer beside R42",+10.7 (global route),0,+15.0 (global route),0,,12160 (placement),60.3%
R42,53392e6 (clean clone; empty build folder),"release 1.4: make signoff built revision 0x04 alone (SIGNOFF PASS 28; --release 29; every own check passed); hand-off checked from a second clean clone; 41-layer GDS digest committed for the start check",+32.8 (sign-off),0,+11.9 (sign-off),0,0 router markers / 0 judged deck,12646,
R43,e263827 and the working tree (main checkout),"designed trunk with the tool's trees below the taps, judged at the tree: mean clk arrival 431.3 ps at SS, 1,064 balance pads, 376 lockup latches; stopped after the tree stage",,,,,,,
R44,working tree after e263827 (main checkout),"unit gate copies on the taps and BUFx4 stand-ins: mean 359.4 ps at SS at the tree, 2,496 hold buffers at the tree stage; global route judged",+0.4 (global route),0,+15.0 (global route),0,,,
R45,working tree (build/r45),"rooms beside the taps, BUFx6f stand-ins, 8 ps hold margin: slew mending moved unit gates off their taps and did not converge; stopped in timing repair",,,,,,,
R46,working tree (build/r45),"tap loads fixed in their rooms, slew mending bounded: mean 349.4 ps at SS, tap match 1.2 ps, 45 lockup latches, 654 hold buffers at the tree stage",+10.1 (tree),0,+8.0 (tree),,,,
R47,2d81b12 (clean clone; empty build folder),"release run of 1.5: SIGNOFF FAIL (26 passed; drc: 14 M6.W.3 and M7.W.3 faults of the trunk rule's double width; clocks: 8 cfg_clk pins at 60.9 ps at TT); own checks passed but the final floorplan check (trunk layers 85.1% and 88.3%); 761 hold buffers, idle 8.0%, autofocus 48.9%",+16.1 (sign-off),0,+6.3 (sign-off),0,0 router markers / 14 judged deck,12285,
R48,4219f42 (main checkout; build/r48),"the head's recipe (trunk rule at minimum width and double spacing, slew mending of at least three rounds): tree stage with 0 clock pins above 60 ps at SS on placement estimates, 826 hold buffers; global route 0 overflow; detailed route stopped by the end of its session, no later figure",+8.8 (global route),0,+8.0 (global route),0,,,
R49,"2813f8f (layout, clean clone, empty build folder); 4007c1f and 17518f5 (sign-off, clean clones)","release run of 1.6, revision 0x05: layout with release 1.4's recipe; first sign-off of 4007c1f SIGNOFF FAIL (27 passed; rtl: 91 RTL registers without a partner); sign-off of 17518f5 with them under [[retimed]]: SIGNOFF PASS (28 passed; --release 29 passed), own checks passed, hand-off checked; 4,963 hold buffers, idle 9.3%, autofocus 49.7%",+37.6 (sign-off),0,+8.7 (sign-off),0,0 router markers / 0 judged deck faults,12665,62.1%
