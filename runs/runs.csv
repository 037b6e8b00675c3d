run,level,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,cells,notes
trg_matcher/001,trg_matcher,1589aba,place,-0.970,-35.08,,0.099,,,,stand-in RTL; read-capture flops placed far from their SRAMs
trg_matcher/002,trg_matcher,1efb5e6,place,-0.317,-7.09,-0.399,0.099,,556720,35109,stand-in RTL; read-capture flops fixed beside their SRAMs
trg_top/001,trg_top,2932bb8,place,,,,0.099,,429556,,stand-in RTL; designed spine; detailed placement refused at 100.7% of the rows
trg_top/002,trg_top,2932bb8,place,0.365,0.000,-0.636,0.100,,444294,24136,stand-in RTL; logic bands of 150 um (die 2490 x 2618); hold against ideal clocks
trg_top/003,trg_top,2932bb8,early,,,,,,,,early sign-off PARTIAL on 001's floorplan and 002's placement once scan and shift ports have budgets
trg_matcher/003,trg_matcher,fd72f72,floorplan,,,,,,765372,,RTL of 5a0fb14; 1225 x 1040 outline; global placement refused at 100.3% (GPL-0301)
trg_matcher/004,trg_matcher,fd72f72,place,0.349,0.00,-0.087,0.099,,853189,46102,RTL of 5a0fb14; trial outline 1225 x 1430; 64.5% of the logic rows
trg_matcher/005,trg_matcher,0e184bb,place,0.348,0.00,-0.535,0.099,,855326,45683,RTL of 6ca1a63; 1225 x 1040 refused at 102.5% (GPL-0301); trial outline 1225 x 1430 placed at 64.7% of the logic rows
trg_matcher/006,trg_matcher,7d2ecae,synth,,,,,,614924,35959,outline 1420 x 1190 from the measured area at 62%
trg_top/004,trg_top,7d2ecae,synth,,,,,,374920,17103,outline 2880 x 2880 from the measured area at 62%
trg_matcher/007,trg_matcher,5087075,place,0.348,0.00,-0.299,0.099,,760996,41482,RTL of 7ecd925; outline 1420 x 1190; clk at x 709.92; 60.2% of the logic rows
trg_top/005,trg_top,7c92c5d,place,0.391,0.000,-0.653,0.0998,,521816,23203,RTL of 7ecd925; outline 2880 x 2880 with placeholder partition abstracts; 55.9% of the rows; hold against ideal clocks; early sign-off fails on the missing typical view and the scan and shift port budgets
trg_matcher/008,trg_matcher,85ce6d8,views,,,,,,,,views behind the clock tree: clk pin 0.092 pF at slow; hit_data[14:12] have no load in the RTL and no arcs
trg_matcher/009,trg_matcher,9fd5097,cts,0.475,0.00,0.100,,,782435,42926,RTL of 7ecd925; tree depth 6 to 9 with 300 ps skew limit; 293 hold cells 0.30% of cell area
trg_top/006,trg_top,e89c085,cts,0.215,0.000,-0.768,,,,24434,H-tree and top tree on run 005's placement; insertion 3.564 ns slow; skew 0.163 ns slow and 0.279 fast; taps within 53 ps (estimated wires)
trg_matcher/010,trg_matcher,045a277,global_route,0.333,0.00,0.100,4,,791187,43915,overflow against the adjusted capacity of 0.3 0.2 0.1; channel blockages to the stack's right edge
trg_matcher/010,trg_matcher,045a277,route,0.395,0.00,0.023,,0,791285,43933,extracted; 801 hold cells 0.86% of cell area; 18 antenna diodes; 62.6% of the logic rows
trg_matcher/011,trg_matcher,b94f2da,route,0.380,0.00,0.064,5,0,787673,43701,RTL of 7ecd925; a buffer at every port; 614 hold cells 0.65% of cell area
trg_matcher/011,trg_matcher,b94f2da,signoff,0.383,0.00,0.043,,,,,slack electrical clocks constrained exceptions pass; sdc fails on scan and shift port budgets that the configuration lacks
trg_top/007,trg_top,26fd89c,place,0.439,0.000,-0.656,0.0991,,503630,22485,RTL of 1870728; routed partition views; 54.4% of the rows; hold against ideal clocks
trg_top/007,trg_top,26fd89c,cts,0.365,0.000,-0.697,,,547624,23596,two delay cells before the branch; fast hold -0.309
trg_top/007,trg_top,26fd89c,route,0.117,0.000,0.158,,0,567123,26084,extracted; fast setup +2.279 hold +0.067; 778 hold cells 1.91% of cell area; no antenna or wiring fault; skew 0.455 ns slow; taps within 18 ps; early sign-off fails sdc on scan and shift port budgets
trg_matcher/012,trg_matcher,8ed63af,place,-0.082,-0.49,-0.155,0.099,,772328,42739,RTL tree 931117f of commit 1870728; 61.1% of the logic rows
trg_matcher/012,trg_matcher,8ed63af,cts,-0.100,-0.60,0.100,,,796767,44206,tree 1230 buffers 7 to 9 levels
trg_matcher/012,trg_matcher,8ed63af,global_route,0.085,0.00,0.100,6,,802451,44633,after repair; overflow against the adjusted capacity
trg_matcher/012,trg_matcher,8ed63af,route,0.128,0.00,0.104,,0,804002,44847,repair on extracted wires with the LEF's cut resistances; 646 hold cells 0.63% of cell area
trg_matcher/012,trg_matcher,8ed63af,signoff,0.057,0.00,0.0995,,,,,slack electrical clocks constrained exceptions pass; sdc fails on scan and shift port budgets that the configuration lacks
trg_top/008,trg_top,adca688,route,0.143,0.000,0.179,,0,569116,26125,sign-off slack clocks electrical grid routing antenna macros placement pass (+0.074 setup / +0.032 hold); fast hold +0.055; 681 hold cells 1.74%; skew 0.390 ns slow; taps within 8 ps; channel supply straps; pclk balanced to clk
trg_matcher/013,trg_matcher,3ed4276,place,0.346,0.00,0.003,0.099,,773433,42630,RTL tree 931117f; rows 2.5 um from the SRAMs
trg_matcher/013,trg_matcher,3ed4276,global_route,0.434,0.00,0.100,4,,798254,43933,after repair; overflow against the adjusted capacity
trg_matcher/013,trg_matcher,3ed4276,route,0.181,0.00,0.068,,0,798265,43935,164 hold cells 0.15% of cell area; 63.3% of the logic rows
trg_matcher/013,trg_matcher,3ed4276,signoff,0.070,0.00,0.069,,0,,,early and timing and layout groups SIGNOFF PARTIAL with no failure; drc clean
trg_top/009,trg_top,96bdae4,route,0.199,0.000,0.133,,0,576201,26358,H-tree drawn pin to pin and held as special nets through the route; bar on TopMetal2 with equal halves; fast hold +0.042; 774 hold cells 1.81%; taps within 3 ps slow; skew 0.419 ns slow
trg_top/009,trg_top,96bdae4,signoff,0.127,0.000,0.046,,,,,slack clocks electrical routing antenna placement macros grid pass; routing 0 opens 0 shorts 0 violations
trg_matcher/014,trg_matcher,818a4c6,signoff,0.070,0.00,0.069,,0,798270,43935,SIGNOFF PASS in 12.4 minutes with six cores; extra DRC rules and density not run
trg_top/010,trg_top,0d0248f,route,0.230,0.000,0.187,,0,573332,26579,rows a site short of the die's west and east edges; stream inside the die; repair keeps 12% of load and slew limits; fast hold +0.059; 690 hold cells 1.66%; taps within 4 ps slow
trg_top/010,trg_top,0d0248f,signoff,0.073,0.000,0.044,,,,,slack clocks electrical routing antenna placement macros grid pass; worst load 283.7 of 300 fF
trg_top/011,trg_top,6a9040f,route,0.230,0.000,0.187,,0,573332,26579,layout of run 010; routed netlist and slow typ fast SPEF written by the route target; SPEF equal to sign-off's extraction
trg_top/012,trg_top,7e505e0,handoff,0.230,0.000,0.187,,0,573332,26579,layout of run 010; handoff-trg_top builds stream netlist abstract Liberty per corner SPEF SDC and H-tree script into build/handoff; partition SPEF absent
trg_top/013,trg_top,7e505e0,density,,,,,,,,stream of run 010 without fill; kit density deck fails M1.j to M5.j TM1.c and Fil.h windows on Metal2 to Metal5; sign-off checks density only when asked
trg_top/014,trg_top,d80f0a0,signoff,-0.021,-0.047,0.045,,0,572316,26272,"SRAM rows 2.4 um apart; SIGNOFF FAIL on 3 NW.b1 markers, one slew, one antenna net and 3 setup endpoints"
trg_top/015,trg_top,d80f0a0,eco,0.169,0.000,0.055,,0,,,ECO after the route on sign-off scaled parasitics; 15 cells sized on the slow setup paths; 17 buffers beside far inputs of u_rec_sram0 and 11 from design repair; diode on hit2_data[33]; sign-off slack electrical antenna routing pass
trg_matcher/015,trg_matcher,782b3c6,signoff,0.059,0.000,0.053,,,795720,43582,sign-off's Liberty in the flow (platform cells 0.1.3); slack electrical antenna routing pass; 253 hold cells 0.28%
trg_matcher/015,trg_matcher,415af83,signoff,0.210,0.000,0.053,,,795725,43582,repair on extracted wires with the slow corner's capacitance (kit rules +12%); slack electrical antenna routing pass; 253 hold cells 0.28%
trg_top/016,trg_top,842f981,route,0.114,0.000,0.073,,0,569845,25927,rows 5.92 um above the north SRAMs; diodes by procedure; ECO names nothing; 1 clock delay cell; hold cells 1.77%; utilization 66.0%
trg_top/016,trg_top,842f981,signoff,0.095,0.000,0.013,,8192,,,slack electrical antenna routing pass; NW.b1 0; DRC fails on metal1_pin_Offgrid inside the kit's SRAMs nested in the rebuilt partition; flat timing worst setup +0.057 hold +0.013
trg_top/017,trg_top,3cf5972,bench,,,,,,,,bench with collection-hit crossings and run rejoin on the RTL before the new rules; 9 of 12 runs fail; crossings misses the first collection primitive; rejoin passes the skipped ticks and fails at JOIN 0x6010 for 0xE0FB after a 33003-tick absence
trg_matcher/016,trg_matcher,415af83,fill,,,,,0,,,fill drawn in the streamed GDS: M1 43.8% M2 37.5% M3 36.1% M4 43.4% M5 49.4% TM1 41.2% TM2 29.5% Activ 36.8%; sign-off drc with density and lvs pass
trg_matcher/017,trg_matcher,3595398,bench,,,,,,,,bench of commit 6283ef2 with runs collection and tick_edges and every case regenerated from the new model on the RTL before the new rules; 9 of 12 runs fail; collection reads FRAME_HEIGHT as 0 and gets no collection candidate; tick_edges takes a word after its ended tick; dead-channel words still hits in 5 runs
trg_matcher/019,trg_matcher,97c67b1,trial,0.021,,0.070,,0,963443,61281,collection-hit RTL before its last function fixes; route clean at 76.4% of the logic rows; fill leaves Metal2 34.0% under the 35% minimum; no sign-off
trg_matcher/020,trg_matcher,4a8a386,signoff,-0.308,-34.0,0.071,,0,963440,61281,"first sign-off of the collection-hit RTL; FAIL slack (309 endpoints), structure (allow of hit_data[12]) and record; drc with density, lvs and the rest pass; fill at 0.42 um gives Metal2 35.39%"
trg_matcher/021,trg_matcher,e26e87e,signoff,0.170,0.000,0.056,,0,973260,61854,"SIGNOFF PASS; routed repair for every gain in 12 rounds; Metal2 35.21%; IR 0.036%; mutants 86.7% and 90%"
trg_matcher/022,trg_matcher,b7a89e5,mutants,,,,,,,,"cases pair_edges after collection and half_flags after stamp_wrap; mutants 30 of 30 all, 19 of 20 control; survivor s4_pointer stuck at 1 in slot 2 group 3 proved unobservable by a property check outside the project; simulation of all runs 2.7 s"
trg_top/018,trg_top,6795373,signoff,0.168,0.000,0.020,,0,574190,26114,"layout on the collection-hit partitions; FAIL structure (hit*_data[12] unread) and gatesim (crossings case left U entries 120-199 unwritten); drc with density, lvs and the rest pass; flat worst setup +0.168 hold +0.018"
trg_matcher/023,trg_matcher,c1e7aee,release,0.170,0.000,0.056,,0,973260,61854,"release 1.0 of the partition; SIGNOFF PASS with --release, record within 2%; mutants 30 of 30 and 19 of 20"
trg_top/019,trg_top,c1e7aee,release,0.168,0.000,0.020,,0,574190,26114,"release 1.0 of the top; SIGNOFF PASS with --release; gatesim and structure pass after the fixes of run 018; flat worst setup +0.168 hold +0.018"
trg_matcher/024,trg_matcher,b32b9f6,formal,,,,,,,,"property check of the slot-pointer survivor: proved (PASS, 54 s) with every input free after the reset cycle and unreset flops started at 0; compare stuck at 0 fails at frame 7"
trg_top/020,trg_top,3633a1f,bench,,,,,,,,"new run half_flags; fails on hand-planted copies of 4 of the 9 survivors of run 019 (roll_clear, p1_join, both shift_half); 13 runs pass in 35.2 s; at 27b05c0 the stimulus continues the window run (at most 12 runs), 12 runs pass in 37.4 s and window fails on the same 4 copies"
trg_matcher/025,trg_matcher,705ff15,release,0.170,0.000,0.056,,0,973264,61854,"release 1.0: clean make signoff SIGNOFF_FLAGS=--release from a fresh clone; SIGNOFF PASS with release true and the lock compared; layout identical to run 021; mutants 30 of 30 and 19 of 20"
trg_top/021,trg_top,705ff15,release,0.168,0.000,0.020,,0,574190,26114,"release 1.0: clean make signoff, after trg_matcher/025; SIGNOFF PASS with release true; layout identical to run 018; mutants 86.7% and 85%; signoff-own and the read-back pass; flat worst setup +0.168 hold +0.018"
trg_matcher/026,trg_matcher,01d43a7,sizing,,,,,,,,"release 1.0 RTL with its own bench (make sizing, make sizing-rates): LANES 2 45604 cells 44.78 hits per tick, LANES 3 48111 cells 61.65, LANES 4 51663 cells 75.00 at frame 198; same rates as run 018; the collection test adds 15449 cells, 167 of them flops; LANES stays 4"
trg_top/024,trg_top,01d43a7,latency,,,,,,,,"hit to merged candidate at the merger's output, aligned streams, no stall (make latency): sparse first 15-16, fourth 18 cycles; four modules with four candidates at once, fourth 21-22; full load first 13-30; RTL and synthesized netlists agree"
trg_top/022,trg_top,8c78ab4,bench,,,,,,,,"release 1.1 join cases on the 1.0 RTL: stream_enable (held join, earliest join), core_reset (first-word join, also raised by 0x8F00), rejoin (half period) and window (idle write, RV18) fail; each passes on the fixed RTL of eco/trg_top.patch"
trg_top/023,trg_top,9f14587,mutants,,,,,,,,"seven top survivors as sign-off plants them: window run kills 5 and 108 on planted copies, 98 proved by make formal-align-keep, 2 8 23 91 listed; sign-off 27 of 30 and 18 of 20 on the 1.0 RTL with the new window cases"
trg_top/026,trg_top,3f703d0,bench,,,,,,,,"release 1.1 RTL (make eco-source), bench read the frozen tree's 1.0 cases (see the record's correction): bench 12 runs pass in 44 s, coverage pass, mutants 86.7% and 85%; sign-off ran survivors 5 and 108 in crossings only"
trg_matcher/027,trg_matcher,09adb5a,coupling,,,,,,,,"coupling check on the 1.0 layouts: partition 270 reset nets over 0.40 (worst 1.228 in the constant tree), top 99 over and 3 without a figure (presetn 0.747, rst_n 0.734); both fail"
trg_matcher/029,trg_matcher,06f9fdf,formal,,,,,,,,"slot-pointer survivor proved from any equal start by k-induction with invariants (55 s and 72 s); stuck-at-0 copy fails the compare at step 7"
trg_matcher/030,trg_matcher,11cbd30,signoff,0.030,0.000,0.058,,0,982314,62832,"partition coupling ECO judged whole in the work build: SIGNOFF PASS (30 checks, frozen against the 1.0 DEF), after a first run failed only record; func slow setup +0.167, shift +0.030"
trg_matcher/028,trg_matcher,587dc38,eco,0.003,0.000,0.055,,0,982314,62832,"partition coupling ECO on the 1.0 layout: 1653 tie cells for the constant tree, rst_n tree drivers raised, split or spaced; coupling check PASS worst 0.392; frozen, slack and electrical pass; slack from the stage's own report at sign-off capacitance"
trg_top/025,trg_top,2abfbd8,eco,-0.851,-60.0,0.031,,0,,,"top functional and coupling ECO on the 1.0 layout with the real patch: 0 routing and antenna violations, frozen 7 of 7 with 495 excepted cells, setup -0.851 on new join cones, coupling check FAIL (32 nets over 0.40, 3 without a figure); not signed off"
trg_top/027,trg_top,fcf04e7,bench,,,,,,,,"release 1.1 RTL with the patched cases read through +cases= (whole sign-off of ECO layout R7): bench 12 runs, coverage, rtl, crossings, gatesim pass; mutants 90% and 90%, survivors 2 8 23 91 98"
trg_top/028,trg_top,401003e,eco,0.081,0.000,0.013,,0,601091,,"top ECO R11: clean run of R9 failed only electrical (A_DIN[43] 0.385 ns fast) and record; slew margin 0.02 ns and a second coupling step on extracted wires; sign-off --only 11 checks pass, coupling check 7 nets over 0.40 (rst_n 0.722); figures recorded"
trg_matcher/031,trg_matcher,6ee976e,signoff,0.030,0.000,0.058,,0,982314,62832,"release 1.1 clean make signoff --release: partition coupling ECO SIGNOFF PASS (31 checks, frozen against the 1.0 layout, record 19 of 19); func slow setup +0.167"
trg_top/029,trg_top,6ee976e,signoff,0.070,0.000,0.014,,0,598389,28653,"release 1.1 clean make signoff --release: top ECO R12 SIGNOFF PASS (32 checks, frozen against the 1.0 layout); signoff-own fails coupling (6 nets over 0.40) and read-back (3 port figures 3.0 to 6.2 ps over 2 ps)"
trg_top/030,trg_top,324f072,eco,0.082,0.000,0.011,,0,598790,28662,"ECO_TOP_RESET_CHAINS=1 (R13): rst_n and presetn chains in channel rows; coupling 2 nets over 0.40; sign-off --only 13 checks, DRC and LVS pass, core excepted in frozen; not a clean run"
trg_top/031,trg_top,1c58686,latency,,,,,,,,"make latency on release 1.1's patched RTL and ECO synthesis: fourth merged candidate 18 cycles, crowded 21 to 22, as 1.0"
trg_top/032,trg_top,bf65f4d,eco,0.083,0.000,0.013,,0,598975,28666,"R14: west partitions' rst_n feeds through the SRAM gap, chains by default; coupling check passes (worst 0.364); whole sign-off in the work build SIGNOFF PASS (31 checks, --record); own checks pass; not a clean run"
trg_top/033,trg_top,3822a57,handoff,,,,,,,,"read-back held to the same timer (layout tool read-back against the original) and each port's delay from its own worst path; release 1.1 views pass at 2 ps, wrong corner, 5 ps edit and group delays fail"
trg_matcher/032,trg_matcher,bf65f4d,signoff,0.030,0.000,0.058,,0,982314,62832,"release 1.1 clean make signoff --release: partition coupling ECO SIGNOFF PASS (31 checks, frozen, record 19 of 19); same DEF as trg_matcher/031"
trg_top/034,trg_top,bf65f4d,signoff,0.083,0.000,0.013,,0,598975,28666,"release 1.1 clean make signoff --release: top ECO R14 SIGNOFF PASS (32 checks, frozen, record 17 of 17); make signoff-own passes (coupling worst 0.364 top, 0.392 partition; read-back all four); release 1.1 signed off"
trg_top/035,trg_top,9ce7675,latency,,,,,,,,"make latency holds every sparse and crowded hit to 17 and 20 cycles: release 1.1 RTL fails on all 24 crowded hits (fourth candidate 21 to 22, RTL and synthesized netlists); top bench latency run fails on 4 crowded ticks (primitive 25 cycles against 23, listed in signoff/pending)"
trg_top/036,trg_top,d6a8dd4,release,,,,,,,,"make release-defs RELEASE=1.0 and RELEASE=1.1 in worktrees of 705ff15 and bf65f4d, one at a time at the releases' own 8 threads: final DEFs 0f326676 and cdc3ba9b (1.0), c87600a9 and 07ed102c (1.1), each the sha256 of release 1.1's clean run; release 1.0's own records give no sha256"
trg_top/037,trg_top,4596933,ci,,,,,,,,"clean clone, .ci/run (make ci THREADS=8, empty HOME): every check passed in 1058 s; critical path the top's bench, coverage and mutants (1052 s), layout path of both levels with the top's checks 834 s"
trg_top/038,trg_top,78eaf26,latency,,,,,,,,"merger passes ticks without words at once: make latency passes, crowded hit first 13 to 14 and fourth 19 to 20 cycles (RTL and synthesized netlists); top bench passes, crowded tick primitive 23 cycles; top cells after synthesis 19,688"
trg_matcher/033,trg_matcher,3c35a00,route,0.047,0.000,0.018,,0,991014,63841,"release 2.0 partition: reset ties and the coupling pass before detailed routing, 30 spare groups; builds W1 to W10 and the work build; coupling 2 nets over 0.40 (0.478, 0.402), rows 78.6%, Metal2 with fill 35.08% after the narrower edge; whole sign-off in the work build SIGNOFF PASS (29 checks, --record)"
trg_top/039,trg_top,5062835,route,0.137,0.000,0.043,,0,634142,30313,"release 2.0 top: reset trees before routing, clock-trunk rule, 161 spare groups, plain channels; coupling only the two port nets over (0.670, 0.685, listed); centre kept clear of spares (7 router violations before), scan_en and test_mode trees raised (16 slew misses before); sign-off --only 26 checks pass with --record, rows 73.4%"
trg_top/041,trg_top,d7bb968,ci,,,,,,,,"clean clone, .ci/run (make ci THREADS=8, empty HOME) on release 2.0's flow: every check passed in 984 s; critical path the top's bench, coverage and mutants (979 s), the partition's layout 356 s and the top's 304 s"
trg_matcher/034,trg_matcher,c6b46e6,signoff,0.047,0.000,0.018,,0,991014,63841,"release 2.0 clean make signoff --release: partition SIGNOFF PASS (30 checks, record 19 of 19), same DEF as the work build; coupling 2 nets and utilization 78.6% open in signoff/pending"
trg_top/040,trg_top,c6b46e6,signoff,0.137,0.000,0.043,,0,634142,30313,"release 2.0 clean make signoff --release: top SIGNOFF PASS (31 checks, record 18 of 18); make signoff-own ran to its end with flat timing and read-back passing, coupling (port nets 0.685, 0.684) and utilization 73.4% open in signoff/pending"
trg_top/043,trg_top,a7d86bb,coupling,,,,,,,,"coupling check by a bound from extracted coupling on release 2.0 layouts (final DEFs of trg_top/040, trg_matcher/034): both levels pass, worst 0.356 (spare_107_high) and 0.365 (spare_24_tiehi_net); ports rst_n 0.005, presetn 0.019 against drive estimates 0.684, 0.685; four coupling rows of signoff/pending removed"
trg_top/044,trg_top,e183801,release,,,,,,,,"make release-defs RELEASE=2.0 in a worktree of c6b46e6 at the release's own 8 threads, 595 s (partition 343 s, top 252 s): final DEFs 80dcf2b1 and 49a819a0, the sha256 of the clean release run (runs trg_matcher/034 and trg_top/040); routed netlists equal too; 1.0 and 1.1 checked by make -n only"
trg_top/046,trg_top,c2147cd,latency,,,,,,,,"design review RV32 to RV35 at the ports on release 2.0, first 2.1 RTL 237ae2e and 2.1 head 4b1882a: RV33 misses on all (fourth candidate 21, primitive 24), listed; RV34 misses on all three (21, 24) but meets 20 and 23 at 3ecebea, since 4b1882a finds no next tick after an odd one; RV32 and RV35 (stream_enable run, eco-source dd0e2f5) fail on 237ae2e, pass on 4b1882a; 2.0 fails RV35 (partition 0 took 9 words, 7 allowed)"
trg_top/042,trg_top,8094669,latency,,,,,,,,"design review RV25 to RV29 at the ports on release 2.0's RTL and synthesized netlists (same figures): crowded fourth candidate and primitive RV25 21 and 24, RV26 22 and 25, RV27 32 and 35 (first 26; merger moves one tick every second cycle), RV29 21 and 24 against 20 and 23, listed in signoff/pending; RV28 first 19, fourth 22, primitive 25, outside the statement; top bench's latency run fails on the same rows, listed"
trg_top/045,trg_top,4a47013,latency,,,,,,,,"make latency on release 2.1 RTL and synthesized top: crowded, RV25, RV26, RV27, RV29, RV34 at 13 to 14, 19 to 20 and 23; RV33 20 to 21 and 24, listed; RV28 outside the statement at 21 and 24"
trg_top/049,trg_top,4a47013,signoff,-0.167,,0.025,,1,,,"release 2.1 top laid out again by release 2.0s flow from the patched RTL; fix stage -0.250 ns slow, flow gate +0.017; work-build sign-off fails slack, electrical (3 slews), clocks (1 slew), crossings (chain on a synchronizer stage), frozen (343 pins moved), routing (1 TopMetal1 spacing at the H-tree root)"
trg_top/050,trg_top,06de30f,ci,,,,,,,,"clean clone, .ci/run (make ci THREADS=8, empty HOME) on release 2.1: every check passed in 1228 s; the top bench, coverage and mutants on the patched RTL 1019 s, the partition layout 372 s and release 2.1 top layout 741 s, the top flow gate with its DRC and utilization rows listed, equivalence of the top to the patched RTL passed"
trg_top/051,trg_top,8626d16,bench,,,,,,,,"streams that leave out ticks, queues across half the tick period and reads cut by a core reset: six new bench parts fail at 050d0af (stops with words to send, 0 of 20 and 16 of 48 primitives, 80 of 200 cut reads OKAY with 0) and pass on the fixed RTL; latency figures as run 045"
trg_top/052,trg_top,9913db7,review,,,,,,,,"design review RV37 to RV43 of the left-out-tick mend: the early word, a held word at the queue head and a dropped marker stopped the block (parts fail at ef6a0b4); the merger now learns of a left-out tick from the aligner report of the stream next tick, and the parts pass; RV40 (flipped tick bit) open, RV41 a documented limit"
trg_top/053,trg_top,13ec2da,route,-0.234,-13.7,0.015,,0,695547,34773,"release 2.1 top from this tree: pins from release 2.0, synchronizer stages paired, H-tree strips clear of its own wires, scan_en trees at placement, no fixed SRAM read flops; flow gate -0.121 ns; the SRAM-flop floorplan (run 8) and a 17-flop larger aligner (run C) did not route"
trg_matcher/035,trg_matcher,13ec2da,signoff,0.047,,0.018,,0,,,"work-build sign-off of release 2.1 partition (release 2.0 final DEF), --release: SIGNOFF PASS, 30 checks"
trg_top/054,trg_top,13ec2da,signoff,-0.121,-4.17,0.038,,0,695547,34773,"work-build sign-off of release 2.1 top, --release: FAIL slack (SRAM read data to record bank), electrical (10 scan_en slews), record (not re-recorded); 28 checks pass incl. crossings, routing, clocks, drc, lvs, mutants"
trg_top/055,trg_top,834f620,ci,,,,,,,,"clean clone, .ci/run (make ci THREADS=8, empty HOME) on release 2.1: every check passed in 1290 s; top bench, coverage and mutants 1281 s, top layout 461 s, flow gate with the setup row listed, equivalence passed"
trg_top/056,trg_top,7c93dd1,route,0.004,,0.026,,0,696035,34695,"release 2.1 top fix stage: scan_en and test_mode limits repaired with case analysis lifted, bar buffers off the H-tree centre line, setup edit taken back if worse, delay cell behind late-data clock gates; sign-off's slack, electrical, clocks, crossings, routing pass (+0.004 ns slow setup, +0.026 ns fast hold); fix stage reads -0.072 ns"
trg_top/057,trg_top,7c93dd1,signoff,0.004,,0.026,,0,696035,34695,"work-build sign-off of release 2.1 top with --record (no --release): SIGNOFF PASS, 30 checks; figures written to runs/signoff.csv; mutant 105 survives on the bench before held_drain"
trg_matcher/036,trg_matcher,52f5a0b,signoff,0.047,,0.018,,0,991014,63841,"clean release run of release 2.1 (fresh clone, empty build and home, make signoff SIGNOFF_FLAGS=--release): partition SIGNOFF PASS, 30 checks; final DEF sha256 80dcf2b1 as release 2.0"
trg_top/058,trg_top,52f5a0b,signoff,0.004,,0.026,,0,696035,34695,"clean release run of release 2.1: top SIGNOFF PASS, 31 checks incl. record and mutants (105 killed by held_drain); final DEF sha256 0945fa7d as the work build; make signoff-own: flat timing, clocks (skew 0.651 slow), coupling (0.355/0.365) pass; hand-off read-back fails func slow and fast on hit1_ready (-0.039 ns as handed off), listed; 82 min"
trg_top/059,trg_top,52f5a0b,route,-0.003,,0.025,,0,,,"larger buffers on output paths at the fix stage (3 tries, 3 to 42 cells): flow gate func slow -0.0056, -0.0030, -0.0063 ns on the aligner control release path; not kept"
trg_top/060,trg_top,3999f45,ci,,,,,,,,"clean clone, .ci/run (empty HOME) on release 2.1 as signed off: every check passed in 1073 s; top bench, coverage and mutants 1070 s, top layout 469 s, flow gate, equivalence and formal passed"
trg_top/061,trg_top,a49f421,bench,,,,,,,,"issue 32 mends: half_period_join and later_word_in_tick in the rejoin run fail on c354994 (5 of 404 and 0 of 12 primitives, ports refused) and pass on 05093aa; sign-off bench 16 of 16, latency figures unchanged; rejoin run 302,079 cycles"
trg_top/062,trg_top,d914dd8,signoff,0.019,,0.036,,0,709111,36133,"release 2.2 top laid out again (htree bar buffer fix), work-build sign-off with --record: SIGNOFF PASS, 30 checks, mutant survivors 2 9 23 91 99; signoff-own passes but for listed utilization (82.1% top), RV33 and hand-off func slow (hit3_ready -0.020 ns)"
trg_matcher/037,trg_matcher,4f961ed,signoff,0.047,,0.018,,0,991014,63841,"clean release run of release 2.2 (fresh clone, empty build and home, make signoff SIGNOFF_FLAGS=--release): partition SIGNOFF PASS, 30 checks; final DEF sha256 80dcf2b1 as release 2.0"
trg_top/063,trg_top,4f961ed,signoff,0.019,,0.036,,0,709111,36133,"clean release run of release 2.2: top SIGNOFF PASS, 31 checks incl. record (23 of 23) and mutants; final DEF sha256 83633734 as the work build (run 062); make signoff-own: flat timing, clocks (skew 0.411 slow), coupling (0.353/0.365) pass; hand-off read-back fails func slow on hit3_ready (-0.0185 ns), listed; 90 min"
trg_top/064,trg_top,ccd9df4,ci,,,,,,,,"clean clone, .ci/run (empty HOME) on release 2.2: every check passed in 1313 s; top bench, coverage and mutants 1307 s, top layout 627 s, flow gate, equivalence and formal passed"
trg_top/065,trg_top,c354994,release-defs,,,,,,,,"make release-defs RELEASE=2.1 from the main tree: worktree of c354994, final DEFs rebuilt with release 2.1 clean run sha256 (partition 80dcf2b1, top 0945fa7d)"
trg_top/066,trg_top,0ea6784,bench,,,,,,,,"issue 36 aligner mends (forward-only hold, excursions, order errors leave at once, floor passes over words behind it, cap not binding before the floor is in use); new parts lagging_join, earlier_word_in_tick, earlier_word_after_tick, half_period_word_in_tick and first_tick_after_reset fail on release 2.2 and pass; 12 bench runs and the parts run alone pass"
trg_top/067,trg_top,abaa9b1,signoff,0.019,,0.026,,0,722307,37496,"release 2.3 top layout (layouts a to g; a failed global route, b to d missed setup, e and f missed the clock checks), fix stage moves registers far from their leaf clock buffer; work-build sign-off --record: SIGNOFF PASS, 30 checks, mutant survivors 2 9 23 91 99; signoff-own passes but for listed utilization (83.6% top) and RV33; hand-off read-back passes at both corners"
trg_matcher/038,trg_matcher,194a140,signoff,0.047,,0.018,,0,991014,63841,"clean release run of release 2.3 (fresh clone, empty build and home, make signoff SIGNOFF_FLAGS=--release): partition SIGNOFF PASS, 30 checks; final DEF sha256 80dcf2b1 as release 2.0"
trg_top/068,trg_top,194a140,signoff,0.019,,0.026,,0,722307,37496,"clean release run of release 2.3: top SIGNOFF PASS, 31 checks incl. record (23 of 23) and mutants; final DEF sha256 44074e5f as the work build (run 067); make signoff-own: flat timing, clocks (skew 0.523 slow), coupling (0.387/0.365), hand-off read-back at both corners pass; utilization and RV33 listed; 82 min"
trg_top/069,trg_top,19ecf32,ci,,,,,,,,"clean clone, .ci/run (empty HOME) on release 2.3: every check passed in 1250 s; top bench, coverage and mutants 1243 s, top layout 645 s, formal, flow gate and equivalence passed; the run on 194a140 before it stopped in formal-align-keep on a comment, mended in 19ecf32"
trg_top/070,trg_top,b7012d0,fill,,,,,,,,"fill width and space (work build rebuilt from cfa49ee, final DEFs with release 2.3's sha256): release 2.3's fill breaks MnFil.a1 and MnFil.b of sg13g2_maximal.drc on Metal2 to Metal5 at both levels (partition M2 666/577, top with partitions 3376/2980) and all 22 partition windows fail; the mended fill (aea0d25) passes all 30 filler rules over both whole dies and all 46 windows with both decks; partition Metal2 35.01% (0.065% cut); signoff --only drc on the partition passes, density included"
trg_matcher/039,trg_matcher,898d87e,signoff,0.047,,0.018,,0,991014,63841,"clean release run of release 2.4 (fresh clone, empty build and home, make signoff SIGNOFF_FLAGS=--release): partition SIGNOFF PASS, 30 checks; final DEF sha256 80dcf2b1 as release 2.0; mended fill, Metal2 35.01%"
trg_top/071,trg_top,898d87e,signoff,0.019,,0.026,,0,722307,37496,"clean release run of release 2.4: top SIGNOFF PASS, 31 checks incl. record (23 of 23) and mutants; final DEF sha256 44074e5f as release 2.3; make signoff-own: flat timing, clocks, coupling, hand-off read-back, fill-drc and fill-drc-places (46 windows) pass; utilization and RV33 listed; 81 min"
trg_top/072,trg_top,462c6ea,ci,,,,,,,,"clean clone, .ci/run (empty HOME) on release 2.4: every check passed in 1346 s; top bench, coverage and mutants 1249 s, top layout 627 s, the top's checks with its filled stream and fill-drc 336 s; fill-drc passes at both levels"
trg_top/073,trg_top,a4b416f,rtl,,,,,,,,"held bound of a waiting stream at the first join, loaded from join_previous in its first cycle of waiting (aad31dd; first form b9c51d5): new part lagging_first_join in the rejoin run, six rounds; all stop the block on the aligner control of 273c730 (rejoin run fails, 1433 of 1631 primitives; other runs pass) and pass on b9c51d5; sign-off bench 16 of 16 on both forms; model tests pass"
trg_top/074,trg_top,af18c10,layout,0.043,,0.022,,0,720642,37478,"release 2.5's top layouts: nine failed (four at -0.10 to -0.24 ns at sign-off on paths the change does not touch, one no global route, three worse in or before the fix stage, one a TopMetal1 spacing fault that the router passed); flow mends: 0.3 ns margin on the global routes' repair, delay cells ahead of clock gates with late enables, weak drivers sized up, the setup repair's sizes applied alone, spare flops left on their leaf, a skew check after the fix stage and a reroute of nets with close TopMetal1 pieces; layout j: slack and routing pass by hand, skew 0.602 ns"
trg_matcher/040,trg_matcher,07a31d7,signoff,0.047,,0.018,,0,991014,63841,"release 2.5 from a fresh clone of 07a31d7 with an empty build folder: partition SIGNOFF PASS by the release bars, 30 checks incl. record 19 of 19; final DEF sha256 80dcf2b1 as release 2.0"
trg_top/075,trg_top,07a31d7,signoff,0.043,,0.022,,0,720642,37478,"release 2.5 from the same clone and build: top record run SIGNOFF PASS, 30 checks, then the release run release run SIGNOFF PASS, 31 checks incl. record 23 of 23 and mutants; final DEF sha256 bef3e28f; make signoff-own: flat timing, clocks (skew 0.602 ns), coupling, hold area, scan shift, reset check, fill-drc and 46 windows pass; utilization 83.4%, RV33 and the hand-off read-back at func fast listed"
trg_top/076,trg_top,07a31d7,ci,,,,,,,,"clean clone, .ci/run (empty HOME) on release 2.5: every check passed in 1399 s, beside the release build; top bench, coverage and mutants 1393 s, top layout 490 s, the top's checks with its filled stream and fill-drc 390 s"
