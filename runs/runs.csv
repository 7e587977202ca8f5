run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
r10,slice,route,0.3,0.0,8.2,1,0,10673,"sign-off timing on the routed DEF; port_buffers failed on scan_in[3] and scan_out[1]; the stage report had timed without wires (+2.5 and -3.9 ps)"
r11,slice,route,15.7,0.0,9.9,8,0,10687,"scan ports buffered at the stitch; layout tool's extraction"
r11,slice,eco,15.7,0.0,13.9,8,0,10690,"first post-route repair; a barred HB1xp67 hold buffer broke slew at SS (0.449 ns against 0.32)"
r11,slice,final,16.2,0.0,13.2,8,0,10695,"second repair with the flow's barred cells and repair_design; sign-off timing group passed"
r30,top,place,-241.4,-971.7,-6.1,,,4763,RTL restructured at the placed causes; final slice views
r31,top,place,16.3,0.0,-5.9,,,4688,strip above the intake SRAM blocked
r34,top,place,58.6,0.0,-4.8,,,4848,scan chains with a leading top flip-flop; scan_en set-up untimed in the layout flow
r34,top,cts,-56.7,-56.7,7.6,,,4922,clk group +35.7 ps; the one miss is rst_n's set_max_delay with a port delay counted from the tree
r35,top,grt,-78.9,-78.9,9.2,0,,5142,clk group +5.6 ps; 2667 gcell edges over the adjusted capacity by 2786 tracks and none out of tracks
r32,top,cts,-81.1,-149.7,6.7,,,4878,first tree; in the flow scan_en to the slices missed by 371 ps at the functional period
r33,top,cts,-82.5,-158.7,6.7,,,4917,scan_en set-up untimed in the layout flow; scan_in to u_slice_3 missed by 28 ps
r36,top,route,13.0,0.0,9.0,0,0,5142,register paths (clk group) only; reset bound -28.4 ps; four scan outputs found without a port buffer
r37,top,place,45.0,0.0,-4.8,,,4852,rebuilt with a buffer at every scan port
r37,top,cts,42.4,0.0,8.2,,,4942,register paths; reset bound -83.5 ps
r37,top,grt,7.3,0.0,9.7,0,,5178,register paths; reset bound -105.0 ps; 2756 gcell edges over the adjusted capacity and none out of tracks
r37,top,route,14.0,0.0,6.9,0,0,5178,register paths; reset bound -61.1 ps
r38,top,eco,14.0,0.0,7.5,0,0,5185,hold repair only (145 buffers); reset bound -61.1 ps; u_slice_2/kin_credit[0] slew 345 ps against 320
r38,top,signoff,-70.8,-70.8,8.6,,,5185,"sign-off slack on the final DEF: register paths met in both modes and all corners; the one miss is the reset bound (func SS); shift SDC then held rst_n high; slew 365 ps on two nets driven by slice outputs; clocks passed"
r39,top,final,14.0,0.0,7.5,0,0,5185,"rebuild from synthesis after an assertion-only RTL change: every stage figure equal to r37 and r38"
r12,slice,final,,,,8,0,10695,"sign-off layout group: placement, grid, macros and routing passed; power and ir gave no result (the gate-level workload printed testbench errors and was stopped after 17 minutes)"
r13,slice,final,,,,8,0,10695,"sign-off decks: drc passed (0 markers beyond stock rules, 33,392 stock; 83 of 414 windows), lvs passed"
r14,slice,final,,,,8,0,10695,"sign-off logic group: size, structure, equiv and crossings passed; rtl still running when recorded"
r14,slice,final,,,,8,0,10695,"rtl passed in 716 s; 1759 of 38612 compare points rest on random cycles"
r50,slice,final,0.0,0.0,13.5,,,10480,"SRAM clock pins behind buffers of their own before the tree: slice alone 244 to 263 ps with SRAM pins 244 to 259 ps (was 235 to 317 ps); outputs loaded with 36 fF and held to 250 ps"
r51,top,final,69.6,0.0,9.9,,,5247,"slice clock drivers in the band before the tree; flat skew 100.2 ps (SS) and 59.8 ps (FF); flat hold -1.5 ps (FF); upper slices 55 ps early"
r52,top,final,22.8,0.0,10.4,,,,"slices delayed at the tree stage by a global-route estimate, which misjudged the top's tree by 90 ps; flat skew 96.1 ps; flat hold -24.2 ps; dropped"
r53,top,final,9.1,0.0,10.1,,,,"slices delayed in the post-route repair on extracted wires; flat skew 48.0 ps (SS) and 30.5 ps (FF); one stage too many on u_slice_0"
r55,slice,final,21.6,0.0,13.8,8,0,10738,"rebuilt on edited RTL; clock pins 239 to 260 ps; sign-off timing group passed: setup +24.7 ps, hold +13.4 ps"
r55,top,final,9.1,0.0,10.1,2763,0,5181,"repair keeps a delay stage only where it brings a slice nearer; sign-off parasitics failed on six nets named like their cells"
r56,top,final,9.1,0.0,10.1,2763,0,5181,"nets renamed; flat skew 49.0 ps (SS) and 41.5 ps (FF); flat func setup +4.7 ps, hold +10.1 ps, shift hold +10.1 ps"
r56,top,signoff,12.0,0.0,9.6,,,,"sign-off timing group on the final DEF: parasitics, electrical, slack, corners, exceptions, constrained, clocks and sdc passed; clock skew 43.7 ps, port skew 24.9 ps"
r60,slice,final,10.0,0.0,13.4,13,0,10708,"core 233.4 um wide for the die's 1.3:1 outline; slice 235.56 x 167.50 um; utilization 66.8% placed, 68.1% final"
r60,slice,signoff,15.8,0.0,13.2,,,,"sign-off timing and layout groups passed on the final DEF; clock skew 20.8 ps, latency 226 ps"
r60,top,final,5.4,0.0,7.6,2896,0,5280,"die 511.87 x 391.50 um (1.31:1), channels 11.55 and 6.59 um; flat skew 33.4 ps (SS) and 35.7 ps (FF); flat func setup +5.4 ps, hold +7.6 ps, shift hold +7.6 ps"
r60,top,signoff,30.6,0.0,7.6,,,,"sign-off timing and layout groups passed on the final DEF; clock skew 28.6 ps, port skew 11.6 ps, latency 469 ps"
r70,slice,signoff,24.7,0.0,13.4,,0,,"whole sign-off of the slice of run r55: FAIL on record (no row yet), open on mutants (24 of 30); gatesim 24 of 24, ir, drc, lvs, equiv and rtl passed"
r71,slice,signoff,15.8,0.0,13.2,,0,10708,"whole sign-off of the slice after run r60 with --record: OPEN, only mutants (24 of 30); drop 0.54%"
r72,top,signoff,30.6,0.0,7.6,,0,5280,"whole sign-off of the top after run r60 with --record: FAIL on equiv and rtl (slices' scan inputs, since held at 0) and on drop (3.93% VDD, 3.32% VSS, fed over all M9 straps); open on mutants (25 of 30) and levels"
r73,top,estimate,,,,,,,"drop of a changed grid estimated with sign-off's own script on the r60 layout, not rebuilt: 1.72% VDD, 1.69% VSS fed over all M9 straps"
r74,slice,final,16.0,0.0,13.8,,0,10657,"grid rebuilt (pins 43 and 42 M6 tracks apart, stacks every 24 M7 tracks, M9 every 8 um per rail); whole sign-off run: ir 0.40% VDD and 0.40% VSS; open on mutants (24 of 30), record failed on wire length"
r74,top,final,30.1,0.0,11.6,808,0,4984,"record SRAMs in one row with pins west; global route 808 tracks over adjusted capacity, 0 edges short of tracks; whole sign-off run: ir at the bump feed points 2.21% VDD and 2.44% VSS (fail), all else passed but mutants open before the row change; flat setup +16.0 ps, hold +9.3 ps; skew 51.6 ps"
r75,top,final,31.2,0.0,9.7,799,0,,"stacks every 6 M7 tracks over the slices (149,946); sign-off power and ir with the slice run beside it: 1.61% VDD and 1.89% VSS; flat setup +16.0 ps, hold +9.7 ps; skew 48.6 ps"
r76,slice,signoff,22.3,0.0,13.2,6,0,10657,"make signoff from a fresh clone of e56d68d, whole run with --record: OPEN on mutants alone (24 of 30); drop 0.40% and 0.40%; DRC, LVS, gatesim 24 of 24, equiv and rtl pass"
r76,top,signoff,57.0,0.0,9.6,799,0,5299,"make signoff from a fresh clone of e56d68d, whole run with --record: OPEN on levels alone; drop 1.61% VDD and 1.89% VSS at the bump feed points; mutants 27 of 30; DRC, LVS, equiv and rtl pass; flat setup +16.0 ps, hold +9.7 ps; skew 48.6 ps; 11 of 11 make signoff steps passed"
r77,slice,release,22.3,0.0,13.2,6,0,10657,"signoff run --release on the build of r76: FAIL on mutants alone (24 of 30, open items fail at release); record matches r76"
r77,top,release,57.0,0.0,9.6,799,0,5299,"signoff run --release on the build of r76: FAIL on levels alone (the slice's run is open); every other check passes; record matches r76"
r78,slice,function,,,,,,,"the slice's own bench: sign-off lock, design, bench, coverage and mutants on commit 66e8835; bench 12 of 12, coverage 99.32% and 99.23%, mutants 27 of 30 and 19 of 20 (24 and 18 with the top's bench in r76)"
r79,slice,signoff,22.3,0.0,13.2,6,0,10657,"make signoff from a fresh clone of 66e8835, whole run with --record: SIGNOFF PASS; mutants 27 of 30 with the slice's own bench; power 129.05 mW from its workload run; drop 0.40% and 0.40%; DRC, LVS, gatesim 24 of 24, equiv and rtl pass"
r79,top,signoff,57.0,0.0,9.6,799,0,5299,"make signoff from a fresh clone of 66e8835, whole run with --record: SIGNOFF PASS; levels pass; drop 1.61% VDD and 1.89% VSS with the slice's power from its own bench; mutants 27 of 30; flat setup +16.0 ps, hold +9.7 ps; skew 48.6 ps; 11 of 11 make signoff steps passed"
r80,slice,release,22.3,0.0,13.2,6,0,10657,"signoff run --release on the build of r79: SIGNOFF PASS; record matches r79 (16 of 16)"
r80,top,release,57.0,0.0,9.6,799,0,5299,"signoff run --release on the build of r79: SIGNOFF PASS; levels pass; record matches r79 (25 of 25)"
r81,both,eco,,,,,,,"four-state benches from an unknown start: release 1.1's RTL stalls at the top (12 of 12) and fails a_key_read in the slice's reset run; the patched RTL and the routed netlists pass 12 of 12 at both levels; routed netlists proved equal to the patched RTL, so ECO 1 changes no cell or wire"
r82,slice,eco-signoff,22.3,0.0,13.2,6,0,10657,"whole run of vba_slice_eco on the working build: SIGNOFF OPEN, 27 passed; frozen refuses a start equal to the final layout, change-size goals without figures; both listed as tool rows"
r82,top,eco-signoff,57.0,0.0,9.6,799,0,5299,"whole run of vba_top_eco on the working build: SIGNOFF OPEN, 27 passed; open frozen, goals (tool rows) and levels (slice ECO open); equiv against the resynthesized patched RTL and rtl against the patched RTL pass"
r83,slice,signoff,22.3,0.0,13.2,6,0,10657,"make signoff from a fresh clone of b950b66 (release 1.2), 22 of 22 steps: vba_slice SIGNOFF PASS as r79; vba_slice_eco SIGNOFF OPEN, 27 passed, open frozen and goals (tool rows); final files equal to release 1.1's"
r83,top,signoff,57.0,0.0,9.6,799,0,5299,"make signoff from a fresh clone of b950b66: vba_top SIGNOFF PASS as r79; vba_top_eco SIGNOFF OPEN, 27 passed, open frozen, goals (tool rows) and levels; four-state benches 12 of 12 on the patched RTL and the netlists; flat +16.0 / +9.7 ps on the ECO's layout"
r84,slice,release,22.3,0.0,13.2,6,0,10657,"signoff run --release of vba_slice_eco on an equal build: SIGNOFF FAIL on frozen and goals only; record 16 of 16"
r84,top,release,57.0,0.0,9.6,799,0,5299,"signoff run --release of vba_top_eco on an equal build: SIGNOFF FAIL on frozen, goals and levels only; record 25 of 25"
r86,slice,signoff,22.3,0.0,13.2,6,0,10657,"make signoff from a fresh clone of 2a0a7f5, 22 of 22 steps, output equal to r83's but for times: vba_slice SIGNOFF PASS; vba_slice_eco SIGNOFF OPEN, 27 passed, open frozen and goals (tool rows); recorded figures unchanged"
r86,top,signoff,57.0,0.0,9.6,799,0,5299,"make signoff from a fresh clone of 2a0a7f5: vba_top SIGNOFF PASS; vba_top_eco SIGNOFF OPEN, 27 passed, open frozen, goals (tool rows) and levels; flat +16.0 / +9.7 ps, skew 48.6 ps on both layouts"
r87,slice,release,22.3,0.0,13.2,6,0,10657,"signoff run --release of vba_slice_eco on the build of r86: SIGNOFF FAIL on frozen and goals only; record 16 of 16"
r87,top,release,57.0,0.0,9.6,799,0,5299,"signoff run --release of vba_top_eco on the build of r86: SIGNOFF FAIL on frozen, goals and levels only; record 25 of 25"
r89,slice,route,20.2,0.0,13.7,,0,10709,"scratch build with the SRAM clock gates alone; signoff --only power,ir,timing: 80.23 mW, drop 0.43%"
r89,top,route,,,,,,,"scratch builds of the M9 straps with the gated slices at 80.235 mW: 8 um at 1.6 um 1.01% VDD / 1.17% VSS, 4 um at 0.96 um 0.94% / 0.97%; 355.9 mW"
r89,slice,final,1.3,0.0,14.2,,,,"scratch build with 56 more register-bank gates a slice: core 159.6 um high against the fixed outline's 165.0 um; left out"
r89,top,final,-1.3,-2.1,7.5,,,,"same RTL with register-bank gates: flat setup -2.2 ps, skew 49.4 ps; left out"
r89,slice,final,15.5,0.0,14.0,4,0,10709,"scratch build of release 1.3's RTL and flow before its commit: flow report"
r89,top,final,53.7,0.0,8.1,104,0,5307,"scratch build of release 1.3's RTL and flow: flat +15.5 / +8.1 ps, skew 37.9 ps"
r90,slice,signoff,20.2,0.0,13.7,4,0,10709,"make signoff from a fresh clone of f109f60, 13 of 13 steps: vba_slice SIGNOFF PASS, 80.23 mW, drop 0.43%; die 235.56 x 167.29 um, 0.21 um lower than frozen"
r90,top,signoff,60.4,0.0,8.0,104,0,5307,"make signoff from a fresh clone of f109f60: vba_top SIGNOFF PASS, 355.59 mW, drop 0.94% / 0.97%; flat +15.5 / +8.1 ps, skew 37.9 ps; die 391.23 um high, 0.27 um lower than frozen"
r91,slice,signoff,17.3,0.0,12.1,21,0,10577,"make signoff from a fresh clone of 57b833f (release 1.3), 13 of 13 steps: vba_slice SIGNOFF PASS, 79.88 mW, drop 0.43% / 0.41%, outline 235.56 x 167.49 um"
r91,top,signoff,50.5,0.0,9.2,79,0,5196,"make signoff from a fresh clone of 57b833f: vba_top SIGNOFF PASS with release 1.3's goals, 354.22 mW, drop 0.93% / 0.97%; flat +11.9 / +10.0 ps, skew 45.0 ps"
r91,slice,release,17.3,0.0,12.1,21,0,10577,"signoff run --release of vba_slice on the build of r91: SIGNOFF PASS, 29 passed, record 16 of 16"
r91,top,release,50.5,0.0,9.2,79,0,5196,"signoff run --release of vba_top on the build of r91: SIGNOFF PASS, 30 passed, record 25 of 25, goals 6 of 6"
r92,slice,final,1.9,0.0,11.4,7,0,10696,"release 1.3's RTL and flow with the period alone at 666.7 ps: flow report at global route and final +1.9 ps, SLVT 18.5%; sign-off slack check +6.7 / +8.7 ps"
r92,top,grt,-17.6,-33.5,8.4,552,,5202,"period alone at 666.7 ps: record data ports fail at global route, five endpoints"
r92,top,final,3.2,0.0,8.9,552,0,5204,"period alone at 666.7 ps; flat timing of both levels -4.5 ps (TNS -9.9) on three record data ports, hold +8.9 ps"
r93,slice,final,9.6,0.0,13.7,11,0,11255,"fixes F2 and F3 (band partial products, ray 4-bit slices and bases): synthesis miss 77 to 1 ps, SLVT 16.7%"
r93,top,grt,-3.3,-4.9,7.7,797,,5105,"F1 record output region; two intake port endpoints fail at global route, closed by the post-route repair"
r93,top,final,10.1,0.0,8.5,797,0,5106,"flat timing of both levels +9.6 / +8.5 ps; record ports out of the ten worst paths"
r94,slice,signoff,14.7,0.0,13.3,11,0,11255,"make signoff from a fresh clone of eb067f5: vba_slice SIGNOFF PASS at 666.7 ps with release 1.4's goals, 84.07 mW, drop 0.46% / 0.55%"
r94,top,signoff,20.7,0.0,8.3,797,0,5106,"make signoff from a fresh clone of eb067f5: vba_top SIGNOFF PASS at 666.7 ps, 372.96 mW, drop 0.98% / 1.02%; flat +9.6 / +8.5 ps, skew 50.1 ps"
r94,slice,release,14.7,0.0,13.3,11,0,11255,"signoff run --release of vba_slice on the build of r94: SIGNOFF PASS, 29 passed, record 16 of 16"
r94,top,release,20.7,0.0,8.3,797,0,5106,"signoff run --release of vba_top on the build of r94: SIGNOFF PASS, 30 passed, record 25 of 25, goals 7 of 7"
r95,top,grt,,,,797,,,"release 1.4 rebuilt on this machine for the spare plan's margins; 680 of the overflowed edges between x = 380 and 420 um, in and beside the first record SRAM's column"
r96,top,grt,,,,259340,,,"record FIFO SRAM-side registers in a region per column; their gates stayed west of the row"
r96,top,grt,,,,287872,,,"every FIFO register in a region per column, firm through global placement"
r96,top,grt,3.7,0.0,7.5,17,,,"FIFO registers firm in their columns through global placement, released after it, no region; spare clusters"
r98,slice,signoff,,,,,,,"make signoff of 7337934: vba_slice SIGNOFF FAIL on clocks, 35 register clock pins at up to 95.4 ps of slew at TT against 60"
r99,slice,signoff,9.9,0.0,13.1,8,0,11702,"make signoff from a fresh clone of 692d2c0: vba_slice SIGNOFF PASS, 85.69 mW, drop 0.36% / 0.36%, 1,602 spares in 89 clusters (1.96%)"
r99,top,signoff,19.3,0.0,7.0,3,0,5336,"make signoff from a fresh clone of 692d2c0: vba_top SIGNOFF PASS, 379.68 mW, drop 1.11% / 1.04%, 1,404 spares in 78 clusters (3.99%); flat +5.6 / -7.9 ps (output hold against both levels' mean), skew 65.5 ps; floorplan step failed on spare flip-flops, fixed in 2ca92bb and rerun"
r99,slice,release,9.9,0.0,13.1,8,0,11702,"signoff run --release of vba_slice on the build of r99 from 2ca92bb: SIGNOFF PASS, 29 passed, record 16 of 16"
r99,top,release,19.3,0.0,7.0,3,0,5336,"signoff run --release of vba_top on the build of r99 from 2ca92bb: SIGNOFF PASS, 30 passed, record 25 of 25, goals 7 of 7"
r100,slice,signoff,9.9,0.0,13.1,8,0,11702,"make signoff from a fresh clone of 5a435b7 (release 1.6): vba_slice SIGNOFF PASS, layouts equal to r99's"
r100,top,signoff,19.3,0.0,7.0,3,0,5336,"make signoff from a fresh clone of 5a435b7: vba_top SIGNOFF PASS with frozen 6 of 6, 0 cells added, removed, moved or resized, 56 nets rerouted; masks differ on M2 to M7 and V1 to V6 only; flat -2.4 / -7.9 ps"
r101,top,final,,,,,,,"second form of the ECO's reset (62744bf) on a copy of r100's build: flat setup +5.6 ps, hold -7.9 ps; equiv, rtl, frozen and structure pass"
r100,slice,release,9.9,0.0,13.1,8,0,11702,"signoff run --release of vba_slice on the build of r100: SIGNOFF PASS, 29 passed, record 16 of 16"
r100,top,release,19.3,0.0,7.0,3,0,5336,"signoff run --release of vba_top on the build of r100: SIGNOFF PASS, 31 passed with frozen, record 25 of 25, goals 11 of 11"
r102,top,final,,,,,,,"trials of a metal fix for flat hold on a copy of r101's build: own-timing choice -0.7 / -2.7 ps flat; one spare per 8 ps with x1 gates -19.8 / -1.7 ps; buffers only +5.6 / -1.4 ps; buffers or inverter pairs +5.6 / +0.3 ps (committed as 71fc602)"
r103,slice,signoff,9.9,0.0,13.1,8,0,11702,"make signoff from a fresh clone of 71fc602 (release 1.6.1): vba_slice SIGNOFF PASS, layouts equal to r99's"
r103,top,signoff,19.3,0.0,7.0,3,0,5336,"make signoff from a fresh clone of 71fc602: vba_top SIGNOFF PASS with frozen 6 of 6, 0 cells added, removed, moved or resized, 68 nets rerouted; base layers equal release 1.5's; flat +5.6 / +0.3 ps in both modes"
r104,slice,final,,,,,,,"release 1.4's slice rebuilt and release 1.5's without spares: port register margin 51.7 / 19.6 / 27.9 ps median; 153 / 313 / 269 port inputs with a hold buffer; 358 / 644 / 322 clock buffers"
r103,slice,release,9.9,0.0,13.1,8,0,11702,"signoff run --release of vba_slice on the build of r103: SIGNOFF PASS, 29 passed, record 16 of 16"
r103,top,release,19.3,0.0,7.0,3,0,5336,"signoff run --release of vba_top on the build of r103: SIGNOFF PASS, 31 passed with frozen, record 25 of 25, goals 11 of 11"
