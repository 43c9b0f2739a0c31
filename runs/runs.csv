run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,tree
r01a_engine_synth,deser_engine,synthesis failed,,,,,,,,early engine RTL; uncommitted tree
r01b_engine_synth,deser_engine,synthesis,,,,,,13062,71408,early engine RTL; uncommitted tree
r02a_engine_global_timing,deser_engine,global placement stopped,,,,0.635,,,,early engine RTL; uncommitted tree
r02b_engine_global,deser_engine,global placement,-65275.3,-691796248.3,21.4,0.10,,25806,,early engine RTL; uncommitted tree
r03a_engine_place_chain,deser_engine,placement stopped in repair_timing,-1278.4,-8494874.3,21.4,0.10,,25806,,early engine RTL; uncommitted tree
r03b_engine_place,deser_engine,placement,-524.5,-1171399.6,21.2,0.10,,25806,73405,early engine RTL; uncommitted tree
r04_top_grid,hessonite_deser,power grid,,,,,,205459,31599,engine abstract of r03b; uncommitted tree
r05_top_place,hessonite_deser,placement,-473.5,-910900.3,12.3,0.099,,205459,37483,engine abstract of r03b; uncommitted tree
r06_ci_flow,deser_engine,global placement and early signoff,-76973.0,-920469527.1,21.9,0.10,,27694,77070,engine RTL of the CI run; uncommitted tree
r07_check_bad_input,deser_engine,floorplan check on a turned macro,,,,,,25806,73405,database of r03b
r08_engine_place,deser_engine,placement,-542.3,-2576469.8,21.7,0.10,,27694,79465,engine RTL before its inputs were registered; uncommitted tree
r09_top_place,hessonite_deser,placement,-370.1,-392358.4,12.4,0.099,,218530,37815,engine abstract of r08; uncommitted tree
r10_bench_mutants,hessonite_deser,bench and mutants (RTL),,,,,,,,commit 276f275
r10b_engine_mutants,deser_engine,bench and mutants (RTL),,,,,,,,commit 276f275
r11_engine_place,deser_engine,placement,-90.9,-258473.0,12.4,0.10,,27802,86427,commit 186007a (RTL of 276f275)
r12_top_place,hessonite_deser,placement,-378.1,-1070630.8,12.4,0.099,,229383,38358,engine abstract of r11; RTL of 276f275
r12b_engine_congestion,deser_engine,global route of the placement (not saved),,,,0,,27802,86427,database of r11
r12c_top_congestion,hessonite_deser,global route stopped in extra iterations,,,,,,229383,38358,database of r12
r13a_engine_place,deser_engine,placement,2.1,0.0,12.3,,,27802,85577,commit 6f66338 (RTL of 276f275 with 20 scan chains)
r13b_engine_cts,deser_engine,clock tree (SS and FF),-0.8,-0.8,8.5,,,,,commit 6f66338
r13c_engine_groute,deser_engine,global route (SS and FF),-9.9,-50.9,8.1,0,,,,commit 6f66338; stitch and shift stages before them
r14a_top_place,hessonite_deser,placement,-212.4,-6682.8,12.4,,,229383,37844,engine views of r13a; commit 6f66338
r14b_top_cts,hessonite_deser,clock tree stopped in hold repair (RSZ-0060),,,,,,,,engine views of r13 shift stage; commit 6f66338
r18_engine_droute,deser_engine,detailed route stopped after the first pass,,,,,41667,27802,,commit 6f66338; database of r13c
r19a_engine_place,deser_engine,placement,1.0,0.0,12.4,,,27741,76624,RTL of 40facc3
r20a_top_place,hessonite_deser,placement,-150.6,-1060.8,12.4,,,218793,39742,engine views of r19; RTL of 40facc3
r19b_engine_cts,deser_engine,clock tree (SS and FF),1.3,0.0,4.3,,,,,RTL of 40facc3
r19c_engine_groute,deser_engine,global route stopped in extra iterations (M2 adjustment 0.6),,,,,,,,RTL of 40facc3
r20b_top_cts,hessonite_deser,clock tree stopped in hold repair (RSZ-0060) at 12920 buffers,-328.0,-13272.5,-168.8,,,,,engine views of r19 shift stage
r21a_engine_stitch,deser_engine,stitch by clock leaf and shift stage,,,10.0,,,27741,84722,RTL of 40facc3; database of r19b
r21b_engine_groute,deser_engine,global route (SS and FF),-2.9,-6.9,10.0,0,,27741,85130,RTL of 40facc3
r21c_engine_droute,deser_engine,detailed route stopped in its second pass (no database),,,,,49798,27741,,RTL of 40facc3; 49798 violations after the first pass
r22a_top_place,hessonite_deser,placement with the scan pins of chains 60 to 79 on the west edge,-150.5,-1163.3,12.4,,,218793,40734,engine views of r21b; RTL of 4f18349
r22b_top_place,hessonite_deser,placement,-7.1,-14.4,12.4,,,218793,40615,engine views of r21b; RTL of 4f18349
r23a_top_cts,hessonite_deser,own clock tree (SS and FF),-370.5,-651.2,7.7,,,218793,,engine insertion from r21a; reg_rst_n bound of the old constraints
r23b_top_shift,hessonite_deser,stitch and shift stage,,,10.0,,,218793,,
r24a_top_congestion,hessonite_deser,global route with three extra passes (not saved),,,,55254,,218793,,database of r20a
r24b_top_congestion,hessonite_deser,global route stopped after 75 minutes,,,,,,218793,,database of r23b
r21d_engine_droute,deser_engine,detailed route first pass alone (14 threads),,,,,49798,27741,,RTL of 40facc3; commit 888e2f7 flow
r25a_engine_signoff,deser_engine,fill extraction GDS and whole sign-off run on the one-pass route,-57.5,-5165.2,-2.2,,772,27741,85130,RTL of 40facc3 (proved equal to 9925777); sign-off FAIL on routing drc lvs slack clocks electrical
r25b_engine_droute,deser_engine,full detailed route killed by the out-of-memory handler in its first pass,,,,,,27741,,RTL of 40facc3
r25c_engine_rebuild,deser_engine,global route with the M5 grid at 0.12 um every 5.4 um (separate build),0.2,0.0,10.0,0,,27764,,RTL of 9925777
r25d_top_place,hessonite_deser,placement with the channel between engines 2 and 3 free,-7.3,-14.8,12.4,,,218793,40630,engine views of r21b; RTL of 9925777
r25e_top_congestion,hessonite_deser,congestion run with three extra passes,,,,29000,,218793,,database of r25d after the tree and detour stage
r25f_top_groute,hessonite_deser,global route stopped at DRT-0073 (engines off the track grid),,,,,,218793,,
r25g_top_cts,hessonite_deser,tree stopped at RSZ-0060 with the channel between engines 1 and 2 hard-blocked,-377.2,-9187.4,-165.7,,,218793,,
r25h_top_cts,hessonite_deser,tree with that channel soft-blocked,-342.3,-855.9,4.7,,,218793,,engine views from the one-pass route
r25i_top_congestion,hessonite_deser,congestion run with three extra passes,,,,18359,,218793,,database of r25h after the shift and detour stages
r26a_top_place,hessonite_deser,placement with eight gates per wide register and scan and register pins moved,-1.1,-1.1,12.4,,,218939,40276,engine views from the rebuilt engine's global route; s_axis_engine_ready 11 ps from its bound
r26b_top_place,hessonite_deser,placement with s_axis_engine_ready beside tready,-0.2,-0.2,12.4,,,218939,40250,as r26a; s_axis_engine_ready 102 ps from its bound, m_axi_wvalid 4.8 ps
r26c_top_groute,hessonite_deser,global route stopped: extra passes repeated for each clock net's non-default rule,,,,,,218939,,third round of 15 extra passes after 45 minutes
r26c2_top_groute,hessonite_deser,global route with 10 extra passes; repair stopped at DPL-0036 (buffers over the engines),-676.3,-9301.4,-97.0,12126,,218939,,setup and hold before repair
r26d_engine_route,deser_engine,full detailed route stopped in its second pass,,,,,41285,27763,,first pass 84 minutes at 8 threads; second pass 20% in 31 minutes
r26e_engine_final,deser_engine,one pass of detailed routing; fill and extraction,-47.5,-1455.2,26.6,0,41285,27763,,frozen RTL; hold at SS from the flow's report
r27a_engine_place,deser_engine,placement,1.6,0.0,12.5,,,27764,76867,rebuild on a new machine from the files of c93c13e
r27b_top_place,hessonite_deser,placement,4.8,0.0,12.4,,,218939,40251,engine views of its placement
r27c_engine_groute,deser_engine,global route (SS and FF),0.2,0.0,9.8,0,,27764,,
r27d_top_groute,hessonite_deser,global route and repair (SS and FF),-292.0,-2344.6,0.4,12098,,218939,,engine views of its shift stage; hold repair about two hours
r27e_engine_final,deser_engine,one pass of detailed routing; fill extraction GDS views and whole sign-off run,-44.6,-1157.2,25.7,0,40379,27764,,sign-off FAIL on gatesim ir record; open on routing drc lvs slack clocks electrical
r27f_top_final,hessonite_deser,one pass of detailed routing; fill extraction and GDS,-304.2,-4295.5,-12.4,12098,51722,218939,,flow's report at SS; pass 64 minutes at 8 threads
r28_bench_time,hessonite_deser,bench and mutants (RTL),,,,,,,,commit 64917d9 (99d820c on main)
r27g_top_signoff,hessonite_deser,sign-off run without drc on the one-pass route; own checks on both final databases,-276.6,-3191.0,-46.1,12098,51722,218939,,engine's final views; hold at FF; flat timing func SS -276.5 setup -52.1 hold
r29a_engine_pad,deser_engine,r27's global route legalized with one free site between cells; first pass of detailed routing stopped at 40%,,,,0,9329,27764,,9329 violations at 40% against r27's 9000; padding dropped
r29b_engine_place,deser_engine,placement,2.8,0.0,12.4,,,27741,74930,commits fecedb0 and add7e54; macro M5 straps
r29c_engine_groute,deser_engine,global route and repair (SS and FF),-5.1,-7.6,7.3,0,,27741,,M2 0.55 M3 0.4 above 0.15 held back
r29d_engine_final,deser_engine,one pass of detailed routing; fill extraction GDS views and whole sign-off run,-74.6,-1212.0,-3.1,0,30507,27741,,sign-off FAIL on ir only for a stale pending row (drop 0.56% and 0.38% against 0.6%); open on routing drc lvs slack clocks electrical
r29e_top_place,hessonite_deser,placement,4.3,0.0,12.4,,,218939,,engine's r27 final views; commit 542bff1; scan ports of engine 3 on the east edge
r29f_top_groute,hessonite_deser,global route and repair stopped in hold repair,-254.8,-5509.5,-150.1,10550,,218939,,hold repair at -150.1 ps for 1300 iterations; budgets from a stale reference register
r30_nesting_pop_miss,deser_engine,bench and mutants (RTL),,,,,,,,engine mutant 109 caught by a return to an evicted parent type in nesting
r29g_top_groute_again,hessonite_deser,global route with constraints read again after the route; stopped in hold repair,-322.4,-7047.7,-150.1,10550,,218939,,budget reference at 1005.6 ps against engine registers at about 793 ps; -max_iterations did not bound the hold repair
r31a_top_cts,hessonite_deser,tree stage with the engine's routed insertion (369.2 ps),-34.9,,7.5,,,218939,,engine's r29 final views; commit 8f4053e with the insertion change; diagnostic global route: top registers 627 to 1313 ps (mean 1031) against 824 to 847 ps estimated
r31b_top_groute,hessonite_deser,global route of an obstruction-aware tree with clock detours at density 0.55,-707.0,-9782.7,-234.8,13769,,218939,,top registers 792.5 / 901.7 / 1125.7 ps and engine registers 816.8 ps mean at global route; rebalancing there tried and dropped
r31c_top_groute,hessonite_deser,global route and repair at density 0.55; stopped in hold repair,-157.5,,-151.1,13769,,218939,,setup repair ended at -157.5 ps; hold repair at -151.1 ps (TNS -102.9 ns) after 100 passes
r31d_top_groute,hessonite_deser,global route and repair at density 0.75; stopped in hold repair,-124.7,-4493.9,-11.9,1885,,218939,,placed +1.8 ps; hold repair stalled at -11.9 ps (TNS -114.0 ps) from pass 840 to 1110
r31_engine_route_full,deser_engine,full detailed route from r29's global route at 8 threads; stopped in the second pass,,,,0,30507,27741,,first pass 74.6 minutes and the same 30507 violations as r29; second pass at 10% after 17 minutes when stopped
r31e_top_groute,hessonite_deser,global route and setup repair again with a checkpoint; hold repair not bounded by -max_passes 1000 and stopped,-124.7,-4493.9,-11.9,1885,,218939,,top registers 754.5 / 795.8 / 864.4 ps and engine registers 759.2 ps mean on the global route; checkpoint 7_groute_setup.odb
r32a_top_groute_pad,hessonite_deser,hold repair at global route by padding cells sized to each shortfall; taken up from r31e's setup checkpoint,-66.5,-375.0,2.9,1885,,218939,,1132 padding cells in 4 rounds (7 min); setup repair from r31e ran under the earlier func SDC
r32b_top_gate_enable,hessonite_deser,write master's data-gate enable placed at its gates,-10.4,-193.6,2.9,1885,,218939,,gate enables +31.1 ps; worst a core-reset wire into u_ingress with 460 ps slew
r32c_top_route,hessonite_deser,one pass of detailed routing at 14 threads,,,,1885,39142,218939,,31.8 min and 17.2 GB; 38696 without the enable change
r32d_top_final,hessonite_deser,fill extraction and GDS (merge check passes),-69.1,-940.9,-1.8,1885,39142,218939,,flow's report at SS
r32e_top_signoff,hessonite_deser,sign-off without drc lvs mutants coverage record,-69.1,-529.0,-29.9,1885,39142,218939,,hold at FF (860 endpoints); gatesim fails mixed on the synthesized netlist; macros and ir pass but for their pending rows; build folder lost with the machine
r33_engine_rebuild,deser_engine,rebuild to GDS and views on a new machine at 12 threads,-80.0,-1353.4,13.2,0,30757,27741,,files of commit ffb08a8; global route -3.4 ps hold +7.3 ps; route pass 20.6 min peak 29.8 GB; 50 min in all
r34a_engine_rebuild,deser_engine,rebuild to GDS and views at 12 threads on a new machine,-80.0,-1353.4,13.2,0,,27741,,files of commit 93e8aed; global route and final report equal r33's; the route log was overwritten by a second route session that was stopped
r34b_engine_eco,deser_engine,timing ECO on the routed database and one routing pass from the guides at 11 threads,-12.9,-77.9,12.8,0,30704,27741,,taken from r34a's final database with its fill removed; 74 repair buffers 62 resized 73 hold pads; route 23.8 min peak 32.2 GB; sign-off setup -12.9 ps on 18 endpoints and hold met
r34c_top_groute,hessonite_deser,synthesis to global route and the data-gate enable stage on the engine's r34a views,-62.4,-764.9,3.0,1863,,218793,,setup repair then 1074 hold pads at global route (-273.8 ps on one pad's input wire until the enable stage's repair); 4 threads
r34c_top_route,hessonite_deser,one pass of detailed routing at 10 threads,-63.1,-339.4,-33.6,1863,36090,218793,,14.5 min peak 16.1 GB; slack read by the ECO on the extracted wires (hold at FF)
r34c_top_eco,hessonite_deser,timing ECO and one routing pass from the guides at 10 threads,-38.6,-214.2,-19.7,1863,38851,218793,,340 repair buffers 12 resized 1884 hold pads; sign-off figures on the engine's r34b views (hold at FF on 33 endpoints); ir electrical clocks open
r34d_top_eco_margins,hessonite_deser,timing ECO with slew cap and setup margins and padding to 25 ps; dropped,-107.3,-1464.6,-7.4,1863,41705,218793,,927 repair buffers 2106 pads; final report at SS; r34c kept
r34e_top_eco_touched,hessonite_deser,timing ECO on r34c's route keeping the untouched nets' wires; stopped,-38.6,-209.6,-19.7,1863,,218793,,110 repair buffers 287 pads; router stopped at once with DRT-1231 on a queue register's SI pin also with the nets of 1965 neighbouring cells rerouted
r34f_top_eco_touched_padded,hessonite_deser,as r34e with new and resized cells one site from their neighbours; stopped,-38.6,-209.6,-19.7,1863,,218793,,same DRT-1231
r34g_top_lvs_drc,hessonite_deser,sign-off lvs and drc on r34c's GDS,,,,1863,38851,218793,,lvs 15 min 1354 shorts 6 of 7 items; drc 32 min on 451 of 2254 windows 11640 markers 28 of 31 items
r35a_engine_make_signoff,deser_engine,make signoff from a clean clone of 691ad97 at 8 threads: route and timing ECO,-8.8,-36.5,4.4,,30604,,,SRAM-loaded clock leaves on BUFx16f; 112 ECO cells 38 hold pads; sign-off figures; clocks pass; routing drc lvs slack electrical open
r35b_top_make_signoff,hessonite_deser,make signoff from a clean clone of 691ad97 at 8 threads: route and timing ECO on r35a's views,-78.2,-2007.0,-21.1,1904,36240,,,register-port clock tiles; 983 hold pads with engine-output margins; sign-off figures (hold at FF on 25 endpoints); routing ir drc lvs slack clocks electrical levels open
r36a_engine_route_padded,deser_engine,route of r35's shift database with one free site each side of every cell and no bound on the passes; stopped in pass 3,,,,0,4483,,,first pass 30422 in 38.4 min; second pass 4483 in 53.0 min; peak 31.0 GB; stopped by the out-of-memory handler
r36b_engine_route_layers,deser_engine,route of r35's shift database with 0.7 0.5 0.3 0.1 held back on M2 M3 M4 and above; two passes,-6.6,-23.0,10.0,0,3145,,,first pass 26344 in 26.7 min peak 28.0 GB; second pass 3145 in 44.4 min peak 31.2 GB; global route before repair -318.7 ps
r36c_top_trial,hessonite_deser,top on the reset RTL with port gates and gated-register tiles on r35's engine views; stopped at the data-gate enable stage with GRT-0228,-291.7,-3598.7,-15.9,2826,,,,placement +6.0 ps; 3709 hold pads at global route; shift hold +10.0 ps with scan-input pads
r36d_top_floorplan_trial,hessonite_deser,placement and global route (10 extra passes) with channel 0-1 at 6 um and ingress queue 3 fenced,3.2,,,1294,,,,junction window 51 units against 842 on the committed floorplan's 1865
r37a_engine_full_route,deser_engine,route of the current engine global route (0.7 0.5 0.3 0.1 held back) with no bound on the passes; 64 passes,-40.8,-1709.9,20.4,0,2,,,26344 3145 2145 21 after passes 1-4; 2 left at abutted SRAM pins; 165 min; peak 31.5 GB; sign-off lvs clean; drc 16 markers in 60 of 300 windows
r37b_engine_eco_touched,deser_engine,timing ECO keeping the route on r37a; repair to +0.1 ps estimated with 136 cells and 455 nets; router stopped after its first pass,,,,,6607,,,first pass 40.4 min peak 33.5 GB; wires off 430 nets
r37c_top_trial,hessonite_deser,r36c's placed top through tree and global route with gated tiles over 80 um in 60 um tiles and the enable repair keeping buffers,-109.4,-555.7,-24.1,2863,,,,3031 hold pads at global route (4660 in r36c); stage 79 min; enable stage passes (GRT-0228 in r36c)
r38a_engine_build,deser_engine,detailed route stopped in pass 3 (commit ad08e21 before the slot-count change),6.0,,-24.2,0,3386,27938,76136,27243 and 3386 violations after passes 1 and 2; global route 87 min; die 196.722 x 142.020 um
r39a_engine_groute,deser_engine,global route stopped with GRT-0183 at extra pass 48 (commit d53fbc1),,,,,,27604,77821,four rows of core margin; die 195.858 x 140.940 um; place +2.0 ps; tree +1.4 ps
r39b_engine_groute,deser_engine,global route with 20 extra passes and overflow left; clock double spacing kept; stopped while the router took it off one clock net at a time,,,,,,27604,77821,commit 78ecb41
r39c_engine_build,deser_engine,final and views (commit 0499c8e); sign-off run whole,-18.3,-60.2,27.0,17,0,27604,77821,global route -151.1 ps before repair and -126.9 ps after (a BUFx2 on 64.4 fF); route 23059 2555 1432 15 4 4 0 in 28.6 min peak 31.3 GB; ECO 156 cells 341 nets then 0 violations; sign-off setup -18.3 ps on 10 endpoints and 21 slew pins at SS
r39d_top_trial,hessonite_deser,tree stage stopped (RSZ-0060) on the engine's placed views,,,,,,217815,35071,column 22 um; placement stopped first in port_gates.tcl (copy named twice); views from the unclocked engine with the insertion of the clocked one
r39e_top_build,hessonite_deser,tree stage stopped (RSZ-0060) on the engine's final views,-449.2,,-1065.6,,,217815,35071,figures after the tree before repair; 3856 hold endpoints and 5365 buffers when the repair stopped; clk registers balanced at 1577.1 ps (ungated 1132.1 to 1577.1 ps)
r40a_top_tree,hessonite_deser,tree stage completes without the tree builder's blockage avoidance (commit 937b914) on r39's engine views,-200.3,-1894.9,2.1,,,217815,35071,core clock balanced at 831.7 ps; top registers and SRAMs 812.5 to 857.0 ps; before balancing 463.8 to 723.2 ps (r39: 464 to 1383 ps); setup miss is the data-gate enable
r40b_top_groute,hessonite_deser,global route and enable stage with the mirrored engines on the M4 tracks (commit 8c81f0e),-142.0,-264.3,-32.3,1906,,217815,35071,overflow 1627 over the west engines from six nets on tiles of no capacity; none in the column or channel 2-3; worst path ingress queue 3 to u_engine3/in_data[83] behind a detour buffer on 94.7 fF
r41a_engine_build,deser_engine,synthesis to GDS with the new pin plan and the threshold stage (commits db7689a and 85eb7f2),2.0,0.0,1.1,10,0,27612,77725,route 0 violations in 35.7 min; ECO route from the guides 0 in 33.4 min; before the threshold stage -6.6 ps and hold -5.1 ps at FF; sign-off 23 checks pass with clocks (78 pins at TT) and electrical (17 slew pins at SS) open
r41b_top_trial,hessonite_deser,global route and first detailed pass on an early engine abstract with the new pin plan (not kept),-37.0,-180.1,-55.1,1552,70905,218939,35071,channel count 8 of 14 rows over 60% (margin above engine 2 554 nets on 263 tracks); the abstract was one site narrower than the final engine
r41c_top_route,hessonite_deser,first detailed route pass on r41's final engine abstract (commit b1a6af6),-98.7,-689.0,-19.2,1711,32884,218988,35071,timing figures from the enable stage; channel count 8 of 14 rows over 60% (margin above engine 2 408 nets on 263 tracks); ECO not finished at the landing
r42a_engine_slew,deser_engine,threshold stage with its slew round on r41's ECO and clean-up databases (commit 02dc029),2.0,0.0,1.1,,0,27612,77725,one driver (fanout3604) in SLVT takes the 17 pins over the slew limit at SS under it; sign-off 27 checks pass with clocks open (78 pins over 60 ps at TT); views byte for byte as r41's
r42b_engine_split_trial,deser_engine,clock-leaf split ahead of the timing ECO (commit 98fab21; not kept),0.7,0.0,-32.8,,0,27612,77725,149 copies of leaf drivers; after the ECO's route (0 violations) and the threshold stage the flow read 32 leaves over 60 ps at TT up to 165.4 ps (130 pins up to 124.1 ps before); hold at FF on a scan input behind a split leaf
r42c_top_eco,hessonite_deser,timing ECO with two route passes then threshold stage and final on r41's engine views (commits 2e9cd54 and 02dc029),-218.4,-528.5,-9.9,,12549,218988,35071,setup and TNS at SS and hold at FF from the threshold stage (final: hold +5.1 ps at SS); worst path ingress queue 3 into u_engine3/in_ctx[0] over a 106.5 fF wire at 2.57 ns of slew
r43a_engine_rebuild,deser_engine,synthesis to GDS again from an empty build folder at 12 threads (commit 8e29ec8),2.0,0.0,1.1,10,0,27612,77725,same figures as r41 at each stage compared and the same views byte for byte; make spacing-floor finds no gap under 18 nm on M1 to M3; sign-off's drc with the own deck passes
r43b_top_build,hessonite_deser,synthesis to GDS on the committed engine views (commit 8e29ec8),-167.3,-5861.2,-21.9,1721,7274,217864,35071,router violations after the ECO's two passes (33456 after the first route pass); 2536 gaps under 18 nm on M1 to M3 (117 M1; 78 M2; 2341 M3) at the ends of the supply stacks' M3 and other router violations
r43c_top_stacks,hessonite_deser,grid to GDS with the M5 straps' centres between M3 tracks (commit d098434),-60.8,-2103.2,-45.4,1715,6351,217864,35071,router violations after the ECO's two passes (31377 after the first route pass); 791 gaps under 18 nm on M1 to M3 (110 M1; 89 M2; 592 M3); setup and TNS at SS and hold at FF from the threshold stage (final: hold -0.7 ps at SS)
