run,commit or state,stage reached,WNS ps,TNS ps,hold ps,overflow,DRC count,area um2
place_main,"uncommitted RTL of 21:00, QUEUE_DEPTH 8",placement (ideal clocks),-81.7,-4387,+12.0,not routed,not routed,13884
cts_tree (first tree),"same database, BUFx4/8/12, SRAM clk on parent net",clock tree,+0.5,0,+6.9,not routed,not routed,not measured
cts_tree (second tree),"same database, BUFx8/12/16f, clusters 30/45 um, own SRAM clock buffers",clock tree,+0.1,0,+7.9,not routed,not routed,not measured
place_depth5,"RTL of 21:49, QUEUE_DEPTH 5",placement (ideal clocks),+92.7,0,+11.9,not routed,not routed,12625
cts_tree (depth 5 second tree),"same placement, second tree settings",clock tree,+11.9,0,+7.1,not routed,not routed,not measured
cts_tree (third tree),"same placement, root gate from the pin, ICGx4, padding trimmed",clock tree,+7.1,0,+7.1,not routed,not routed,not measured
lead_p1,"RTL of 6852e11, flow of a48c63a, QUEUE_DEPTH 5",global route (detailed route stopped in its 4th pass),+1.6,0,+10.0,0,"3,279 router markers, not finished",12681
route_depth5,"RTL of 21:49, QUEUE_DEPTH 5, first tree settings",final (extracted),-43.4,-765,+1.0,0,0,13421
run2,"RTL of about 22:45, QUEUE_DEPTH 5, committed tree and margins",clock tree (routing running),+42.2,0,+7.4,not routed,not routed,not measured
signoff_rd5 (sign-off run),"route_depth5 database, sign-off configuration of 591f47e",whole sign-off (drc and lvs not run: no GDS),-43.4,-765 (flow extraction),-56.1 (shift SS),0,"0 router markers, decks not run",7803
p2,"frozen RTL (6852e11), flow of 5253cf0, denser grid, SLVT tree",final and whole sign-off,-7.7,-10.5 (flow extraction),-65.5 (shift SS),0,"0 router markers, 32 DRC (M7.W.2)",7649
p2e (ECO),"copy of p2's routed database, eco of 7e53773",ECO detailed route stopped (1001608 markers at 30%),-7.7 before,not finished,-83.9 before (flow),not routed,not finished,not measured
x1 (tree),"p2's placement, ICGx4 gates, tree only",clock tree (estimate),not repaired,not repaired,not repaired,not routed,not routed,not measured
x3 (tree),"p2's placement, ICGx4, clusters 40/60, tree only",clock tree (estimate),not repaired,not repaired,not repaired,not routed,not routed,not measured
p3,"frozen RTL, flow of 23dc5f2 without the splits, wide clock wires and fanout limit",global route (detailed route stopped),+43.0 (flow estimate),0,+10.0 (flow estimate),0,not routed,not measured
x4/x5/x6 (trees),"p3's placement, clusters 30/40, 24/32, 40/60 with leaf splits, 2W2S clock wires",global route of the tree (measurement only),not repaired,not repaired,not repaired,not read,not routed,not measured
p2e2 (ECO),"copy of p2, eco.tcl with untouched nets held as special wires",ECO detailed route stopped (58 markers after 6 passes; a later try at 1953 after 2),-7.7 before,not finished,-83.9 before (flow),not routed,not finished,not measured
p4,"flow of 23dc5f2 on p3's placement, clock wires twice the minimum width (not legal)",detailed route stopped in its second pass (39375 markers after the first),+40.1 (flow estimate at global route),0,+10.0 (flow estimate),0,not finished,7590 (standard cells at global route)
p5,"p4's tree, clock wires at the legal widths 0.12 and 0.16 um",global route stopped after repair (GRT-0116 congestion),not read,not read,not read,0 before repair; congested after,not routed,not measured
p6,"clean clone of ce2aee2, make signoff NUM_CORES=12",global route stopped (legal clock widths overflowed; rule dropped net by net),+39.1 (tree stage estimate),0,+4.8 (tree stage estimate),overflow (stopped),not routed,not measured
p7,"p6's placement, tree buffers moved to the centre of their sinks",global route stopped (same overflow loop); measured with other clock rules,+46.0 (tree stage estimate),0,-0.1 (tree stage estimate),0 with the spacing rule (measurement),not routed,not measured
p6b,"p6's placement and tree, measured with the spacing rule",global route (measurement only),not repaired,not repaired,not repaired,0,not routed,not measured
p8,"clean clone of ab722bd, make signoff NUM_CORES=12",detailed route stopped by the end of the work period (fifth pass at 197 markers at 30%),+9.4 (flow estimate at global route),0,not read,0,"34068, 7581, 6733, 313 markers after four passes",not measured
p9,"clean clone of 1fec118, make -k signoff NUM_CORES=12 SIGNOFF_ARGS=--record","final and whole sign-off (SIGNOFF FAIL, 22 checks pass)",-20.3,-302.5,-20.0 (shift FF),0,"0 router markers, 0 judged DRC markers",7729
p10,"stage by stage: synthesis to placement at bb29ffd, tree and routing at 7d97b18 (7d6c1e8 from global routing on, same stage scripts), make route-repair at 95c3a73, NUM_CORES=12","routed repair, final and whole sign-off in the run's clone (SIGNOFF FAIL, 23 checks pass)",+37.4,0,-23.1 (shift FF),0,"0 router markers after the repair, 0 judged DRC markers",7744
p10 round 2,"same clone and database: make route-repair-round ROUND=2 and make final at ba13efb, testbench of 2ca7f28, NUM_CORES=12","second repair round, final and whole sign-off in the run's clone (SIGNOFF PASS, 27 checks pass)",+47.2,0,+5.5 (shift FF),0,"0 router markers after the round, 0 judged DRC markers",7748
p11,"clean clone of 0f85432, make -k signoff NUM_CORES=14 SIGNOFF_ARGS=--record","routed repair in two rounds, final, whole sign-off (SIGNOFF PASS, 27 checks) and own checks (all pass)",+25.6,0,+8.0 (func and shift FF),0,"0 router markers after the repair, 0 judged DRC markers",7739
p12,"clean clone of 94c9675 (held nets on by default), make -k signoff NUM_CORES=14 SIGNOFF_ARGS=--record","route stage as run p11; first routed repair round with held nets stopped in its ninth detailed-route pass at 74 markers; no sign-off",-,-,-,0,"74 router markers after 8 passes of the repair round",-
p12 frozen,"same clone of 94c9675, ECO_HOLD_NETS=0: make route-repair (round 1) and make route-repair-round ROUND=2 NUM_CORES=14, then make signoff-frozen-close NUM_CORES=4 SIGNOFF_ARGS=--record","routed repair in two rounds, final, whole sign-off (SIGNOFF PASS, 27 checks), own checks (all pass) and views; the same sign-off figures as run p11",+25.6,0,+8.0 (func and shift FF),0,"0 router markers after the repair, 0 judged DRC markers",7739
p12 ECO,"same clone: make kit-eco NUM_CORES=10 beside the frozen close, make signoff-eco-close NUM_CORES=14 SIGNOFF_ARGS=--record","kit update ECO in one round, final, ECO sign-off at the new capacitance (SIGNOFF PASS, 28 checks), kit checks, own checks and views",+15.1,0,+4.8 (func and shift FF),"incremental, not reported","0 router markers after 8 passes, 0 judged DRC markers",7866
p13 repair,"clone of 1070a65 with run p12's route-stage database: make route-repair NUM_CORES=13, then make signoff-frozen-close NUM_CORES=4","one routed repair round (nothing left to repair), final, whole sign-off (SIGNOFF PASS, 28 checks)",+28.7,0,+3.7 (func and shift FF),0,"0 router markers after 7 passes of the round, 0 judged DRC markers",-
p13 ECO,"clone of 1070a65 with run p12's frozen database: make kit-eco NUM_CORES=14","kit update ECO with 10,599 nets to route; detailed route stopped in its third pass with DRT-1231",-,-,-,"incremental, not reported","35,426 and 4,204 router markers after the first two passes",-
p13 place,"clone of 1070a65 with run p12's floorplan, PLACE_DENSITY 0.58 and layer adjustments M2 0.5, M3 0.4, M4 0.25, M5-M7 0.15 (uncommitted): make place cts route NUM_CORES=4","global route with its repair; the repair's incremental global route stopped with GRT-0183",-,-,-,0 (before the repair),not routed,-
p13 census,"clone of 1070a65 with run p12's global-route database: ORFS do-5_2_route with -droute_end_iter 0 at 11 threads","first detailed-route pass only, markers sorted by place (drc_places.py)",-,-,-,0,"33,998 router markers after the first pass, as run p12",-
p14 frozen,"clean clone of 9addda2, make signoff NUM_CORES=15 SIGNOFF_ARGS=--record, stopped in the first repair round (signal 11); resumed at 548fa4e in the same clone: make route-repair NUM_CORES=15, make signoff-frozen-close NUM_CORES=2","route stage, one routed repair round, final, whole sign-off (SIGNOFF PASS, 27 checks), own checks (all pass) and views",+28.7,0,+3.7 (func and shift FF),0,"0 router markers after 7 passes of the round, 0 judged DRC markers",7738
p14 ECO,"same clone at 548fa4e: make kit-eco NUM_CORES=13 beside the frozen close, make signoff-eco-close NUM_CORES=15 SIGNOFF_ARGS=--record","kit update ECO in one round (DRT-1231 in the third pass, retried), final, ECO sign-off (SIGNOFF PASS, 28 checks), kit checks, own checks and views",+19.7,0,+5.3 (func and shift FF),"incremental, not reported","router report 4,185 markers carried over from the stopped route; sign-off 0 routing violations, 0 judged DRC markers",7865
p15 frozen,"clean clone of d8556b8, make signoff NUM_CORES=15 SIGNOFF_ARGS=--record","route stage, one routed repair round, final, whole sign-off (SIGNOFF PASS, 27 checks), own checks (all pass) and views",+28.7,0,+3.7 (func and shift FF),0,"0 router markers after 7 passes of the round, 0 judged DRC markers",7738
p15 ECO,"same make signoff run, kit update ECO on 13 threads beside the frozen close","kit update ECO: DRT-1231 in the third pass of the first route, ended in the retry's route by a machine shutdown",-,-,-,"incremental, not reported","35,957 and 4,532 router markers after the first two passes",-
p16 frozen,"clean clone of d8556b8 on a newly provided, slower machine: make signoff NUM_CORES=15 SIGNOFF_ARGS=--record","route stage, one routed repair round, final, whole sign-off (SIGNOFF PASS, 27 checks), own checks (all pass) and views; ECO half stopped at its start",+28.7,0,+3.7 (func and shift FF),0,"0 router markers after 7 passes of the round, 0 judged DRC markers",7738
x1 ECO trial,"scratch clone of d8556b8 with the access check ahead of the ECO's route: make kit-eco NUM_CORES=13 on a copy of run p16's repaired database","kit update ECO with 386 more nets for their access; third pass past the DRT-1231 point of runs p13 to p15",-,-,-,"incremental, not reported","36,497 and 4,519 router markers after the first two passes",-
p17 frozen,"clean clone of 6835f91 (mended resets), make signoff NUM_CORES=15 SIGNOFF_ARGS=--record","stopped 27 min into the first detailed routing pass: die 191.16 x 128.52 um, not the frozen outline",-,-,-,0,-,-
p18 frozen,"clean clone of 49b31cd (frozen outline held), make signoff NUM_CORES=15 SIGNOFF_ARGS=--record","global route stage: GRT-0116 after hold repair, five gcells one track over",-,-,-,"5 gcells, 1 track each",-,-
p18 global route again,"run p18's clone and clock-tree database, global route script of dc95469 (20% capacity reserve), do-5_1_grt NUM_CORES=15","global route with repair (0 overflow), detailed route, one routed repair round, final, sign-off (SIGNOFF PASS, 27 checks), own checks (all pass) and views, by hand",+30.0,0,+4.2,0,"0 router markers after 8 passes and after the round's 5, 0 judged DRC markers",-
p19 frozen,"clean clone of 8854f70, make signoff NUM_CORES=15 SIGNOFF_ARGS=--record","route stage, one routed repair round, final, whole sign-off (SIGNOFF PASS, 27 checks), own checks (all pass) and views, in one make run",+30.0,0,+4.2,0,"0 router markers after 8 passes and after the round's 5, 0 judged DRC markers",7626
p19 ECO,"the same make run: make kit-eco NUM_CORES=13 on a copy of run p19's frozen database, then make signoff-eco-close","kit update ECO to GDS, sign-off (SIGNOFF PASS, 28 checks), kit checks, own checks (all pass) and views",+15.7,0,+5.5,"incremental, not reported","0 router markers after 8 passes, 0 judged DRC markers",7746
p20 frozen,"clean clone of d51226b on a newly provided machine (signoff 1.6d), make signoff NUM_CORES=15 SIGNOFF_ARGS=--record","route stage, one routed repair round, final, whole sign-off (SIGNOFF PASS, 27 checks), own checks (all pass) and views, in one make run; figures equal to run p19's",+30.0,0,+4.2,0,"0 router markers after 8 passes and after the round's 5, 0 judged DRC markers",7626
p20 ECO,"the same make run: make kit-eco NUM_CORES=13 on a copy of run p20's frozen database, then make signoff-eco-close","kit update ECO to GDS, sign-off (SIGNOFF PASS, 28 checks), kit checks, own checks (all pass) and views; figures equal to run p19's",+15.7,0,+5.5,"incremental, not reported","0 router markers after 8 passes, 0 judged DRC markers",7746
