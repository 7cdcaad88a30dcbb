run,date,stage,wns_setup_ps,tns_setup_ps,wns_hold_ps,overflow,drc,cells,util_pct,area_um2,notes
syn-01,2026-12-22,synthesis,,,,,,56530,,19672,"WAYS=3 before the model-checked rules; 57,189 at WAYS=4 and 58,146 at 5 (synthesis report)"
syn-02,2026-12-22,synthesis,,,,,,60493,,20354,"WAYS=3 with the model-checked rules; 61,131 at WAYS=4 and 61,855 at 5 (synthesis report)"
pd-01,2026-12-22,final,151.9,0.0,-44.5,0,0,81227,62,25666,"flow3 layout; flow report taken with no wire delay; own clock check on extracted wires: clk_core 385.5 ps and clk_div2 511.3 ps insertion, clk_core to clk_div2 skew +205.4 ps"
pd-02,2026-12-22,final,50.2,0.0,8.3,0,0,76218,61,25295,"flow report on extracted wires, both corners; own check: clk_core 393.9 ps, clk_div2 457.8 ps, div2/div4 skew -109.8 ps; sign-off --only: hold/shift -345 ps, slew on scan_mode, scan_out port buffers, shift port delays, exception reasons"
pd-03a,2026-12-22,final,27.4,0.0,8.1,0,0,78192,61,25446,"flow report; clock nets on M4 to M7; own check: clk_core 401.8 ps, clk_div2 468.3 ps"
pd-03b,2026-12-22,final,47.8,0.0,8.6,0,0,79048,61,25537,"flow report; split H-tree root, SLVT clock port buffers; own check: clk_core 356.2 ps, clk_div2 424.0 ps, core to div2 skew +94.9 ps"
pd-03c,2026-12-22,final,73.2,0.0,8.4,0,0,78150,61,25476,"flow report; clk_div4 held to the midpoint; own check: every skew passes, clk_core 392.4 ps, clk_div2 427.4 ps insertion"
pd-04a,2026-12-22,final,80.1,0.0,7.1,0,0,79136,63,23548,"flow report; old RTL snapshot with WAYS=3; own check: every skew passes, clk_core 393.7 ps, clk_div2 418.7 ps insertion"
pd-04b,2026-12-22,final,34.8,0.0,7.2,0,0,87072,63,24562,"flow report; new RTL snapshot; own check: only clk_core insertion fails (390.0 ps); sign-off --only slack,electrical: electrical passes, hold/shift/FF -6.9 ps at 37 endpoints between trees"
pd-05,2026-12-22,final,,,,0,0,87509,63,,"layout pd13; full sign-off: only slack fails, hold/shift/FF -11.8 ps at 28 endpoints; pd14 and pd15 (30 and 40 ps shift margin) -3.6 ps and not judged; own check: clk_core insertion 387.4 ps fails"
pd-06,2026-12-22,route,,,,0,29,,,,"short macro columns at the east end, so the meter register files faced west; 40 ps shift margin between trees (9,014 func and 11,335 shift hold buffers); extraction refused the layout (16 shorts), no GDS"
pd-07,2026-12-22,route,,,,0,643,,,,"every macro column put 4 nm east of an M5 track, shift margin 10 ps (9,347 and 5,348 hold buffers); 643 violations at the west-facing pins of the meter register files, no GDS"
pd-08,2026-12-22,final,28.1,0.0,10.1,0,0,87832,64,24648,"meter register files face east; ECO on the routed layout (1,021 shift and 392 func hold buffers); flow report on extracted wires; own check: clk_core insertion 394.2 ps fails, every skew passes, clk_div2 419.8 ps"
pd-09,2026-12-22,final,-82.8,-107.5,2.6,0,0,87756,64,,"grid with M7 straps and an M7-M8-M9 mesh at 10.8 um; full sign-off so_pd09: drc and ir pass (1.78 and 1.85 %), setup fails at mac_sop to in_index[3] after the shift hold ECO; own check: clk_div2 439.7 ps, skew +85.2 and -83.4 ps fail"
pd-09b,2026-12-22,final,48.7,0.0,5.6,0,0,87630,64,,"ECO and finish of pd-09 again with the setup guard and own buffers at the ends; flow report"
pd-10,2026-12-22,final,69.4,0.0,5.8,0,0,88594,64,,"clk_core taps within 60 ps of clk_div2; flow report; own check: every skew passes, clk_core 408.7 ps and clk_div2 442.5 ps insertion; full sign-off so_pd10"
pd-11a,2026-12-22,final,43.8,0.0,5.7,0,0,88306,64,,"leaf clusters of 32 at 65 ps slew; own check: clk_core 410.5 ps, clk_div2 428.8 ps, skew +32.6 and -36.7 ps; sign-off slack: hold/shift/FF -0.02 ps at one end"
pd-11b,2026-12-22,final,36.9,0.0,5.6,0,0,,64,,"as pd-11a with an 80 ps tap gap; own check: clk_core 401.9 ps, clk_div2 428.2 ps, skew +46.1 and -49.9 ps"
pd-11c,2026-12-22,final,17.9,0.0,5.7,0,0,,64,,"as pd-11b with M7 straps at 21.6 um; own check: clk_core 380.6 ps, clk_div2 429.4 ps, skew +58.5 and -61.4 ps"
pd-11,2026-12-22,final,17.7,0.0,7.1,0,0,89417,64,,"as pd-11c with an ECO hold margin of 8 ps; flow report; own check: clk_core 380.6 ps and clk_div2 429.4 ps insertion fail, every skew and clock pair passes, SLVT 4.9 %; sign-off so_pd11 stopped after ir failed at 3.56 %, every check before it passed"
pd-12,2026-12-22,final,36.7,0.0,8.1,0,0,88404,64,,"pd-11 with the M7 straps back at 10.8 um; flow report; own check: clk_core 401.9 ps and clk_div2 428.2 ps insertion fail, every skew and clock pair passes, SLVT 4.9 %; full sign-off so_pd12"
pd-13a,2026-12-22,final,,,,0,0,,,,"trunk rule 0.16 um on M6 and M7 (no taper), gate copies drive their registers without a tree; own check: clk_core 368.7 ps, clk_div2 422.1 ps, register clock slew 124.1 ps at the slow corner behind strip-shaped groups"
pd-13b,2026-12-22,final,,,,0,0,,,,"as pd-13a with gate-copy groups cut at the median to 16 registers within 24 um; own check: clk_core 362.1 ps, clk_div2 418.6 ps, skew clk_div2>clk_core -93.7 ps fails"
pd-13c,2026-12-22,final,,,,0,0,,,,"as pd-13b with the divided trunks rooted at the tree builder's first buffer (no band buffer); own check: clk_core 359.4 ps, clk_div2 386.7 ps, skew passes (58.1 ps)"
pd-13,2026-12-22,final,77.2,0.0,1.4,0,0,88870,,,"as pd-13c with the divided trunks read with their rule at the tap balance; own check: clk_core 331.0 ps, clk_div2 389.8 ps, clk_div4 345.9 ps, worst skew 76.8 ps; sign-off subsets so_pd13a (slack, clocks, electrical, sdc, constrained) and so_pd13b (drc, routing, ir 1.85 %, grid, placement, macros) pass"
pd-14a,2026-12-22,final,,,,0,0,,,,"pd-13 with the ECO on the sign-off's parasitics and four buffers in the scan leg of the divided clock muxes; divided trees 17 ps (fast) and 43 ps (slow) late in shift; own check: clk_core 330.9 ps, clk_div2 390.5 ps, skew 76.8 ps"
pd-14,2026-12-22,final,,,,0,0,,,,"three scan-leg buffers: shift arrivals within 1 ps of func at the fast corner; hold buffers 14,333 (pd-12: 18,627), 31 on paths from the divided trees into clk_core (pd-12: 1,069)"
pd-14b,2026-12-22,route,,,,0,166,,,,"pd-14 flow on the RTL of the OW-1 fix: 166 router violations at the meter register files' M4 pins (vias inside the pins against the supply stripe ends); 163 with vias kept inside pins on M1 to M3 only"
pd-14c,2026-12-22,final,,,,0,0,,,,"pd-14 with M5 closed over the meter register files' pin columns, frozen RTL; own check: clk_core 329.0 ps, clk_div2 388.9 ps, clk_div4 346.6 ps, skew 77.7 ps"
pd-14d,2026-12-22,final,,,,0,0,,,,"pd-14c on the RTL of the OW-1 fix; own check: clk_core 330.9 ps, clk_div2 367.5 ps, clk_div4 331.1 ps, skew 58.2 ps"
rel-1.0,2026-12-23,final,33.7,0.0,8.0,0,0,82687,62.3,13340,"make signoff from a fresh clone of commit 7990541: SIGNOFF PASS (so_rel1, 28 checks, recorded); own checks pass but the hand-off read-back (mac_sop setup 7.0 ps over its tolerance at the slow corner); clk_core 330.9 ps, clk_div2 367.5 ps, clk_div4 331.1 ps, skew 58.2 ps, IR 1.85 %, power 140.8 mW"
pd-15a,2026-12-23,final,66.8,0.0,1.9,0,0,73945,60.3,12583,"hold margins derived from the estimate-to-extraction spread (5, 8 on shift tester inputs, 1 in the ECO), kit hold buffers HB1-4xp67 RVT for hold repair, no hold repair at routing; so_15a (slack, clocks, electrical, power, placement): power 140.53 mW; hold buffers 4,880; clk_core 340.0 ps"
pd-15b,2026-12-23,final,,,,0,0,75735,,,"pd-15a without the kit hold buffers; hold buffers 6,681; not timed by the sign-off"
pd-15c,2026-12-23,final,61.2,0.0,2.4,0,0,74089,60.5,12646,"pd-15a with joint inputs timed one by one in every layout session and tie cells shared at placement; so_15c: power 141.03 mW (clock 9.15); hold buffers 5,305; clk_core 347.4 ps; hand-off read-back passes (2.1 ps worst)"
pd-15d,2026-12-23,route,,,,0,0,,,,"pd-15c with power recovery on the global routes: 3 cells changed, 219 hold buffers added by the call on both corners; stopped"
pd-15e,2026-12-23,final,95.5,0.0,0.5,0,0,73901,60.4,12611,"pd-15a with tie cells shared at placement; so_15e: power 140.53 mW; hold buffers 5,501; clk_core 348.3 ps; sign-off hold 0.5 ps under the ECO's 1.05 ps"
pd-15f,2026-12-23,eco,,,,0,0,,,,"pd-15c with BUFx4 SLVT tap delays: ECO stopped on a buffer before a pin of a register held for setup (now skipped)"
pd-15g,2026-12-23,final,,,,0,0,,,,"pd-15c with BUFx4 RVT tap delays: one delay step overshoots a tap by 50 ps; clk_core 397.1 ps, fails"
pd-15h,2026-12-23,final,,,,0,0,74737,,,"joint inputs one by one in every session, tie cells shared after the tree: slowest tap 312 ps, clk_core 353.1 ps, fails; hold buffers 5,998"
pd-15i,2026-12-23,final,96.4,0.0,1.2,0,0,73071,60.2,12534,"pd-15a with tie cells shared after the tree (54 for 845 macro pins) and joint inputs one by one in the ECO, hand-off and checks; so_15i: power 140.54 mW, leakage 2.745 mW; hold buffers 4,794; clk_core 344.5 ps, clk_div2 373.1, clk_div4 329.9, skew 55.7; read-back within 1.8 ps"
rel-1.1,2026-12-23,final,96.4,0.0,1.2,0,0,73071,60.2,12534,"make signoff from a fresh clone of commit 364ddd7: SIGNOFF PASS (so_rel11, 28 checks, recorded); every own check passes, hand-off read-back within 1.8 ps; final DEF equal to pd-15i; hold buffers 4,794; clk_core 344.5 ps, clk_div2 373.1 ps, clk_div4 329.9 ps, skew 55.7 ps, IR 1.85 %, power 140.54 mW"
eco-01,2026-12-23,eco,96.4,0.0,1.0,0,0,73074,60.2,12534,"release 1.2 ECO on the rebuilt rel-1.1 layout, nets over the new pins and 100 nm around them released (102), 268 nets routed; so_eco01: frozen, slack and every other finished check pass, nets_rerouted 298 of 300; stopped with the machine before power and gate-level runs ended"
eco-02,2026-12-23,eco,,,,0,0,73074,,,"eco-01 with only the nets over the new pins released (49), 215 routed, no violation; own checks on extracted parasitics all pass; final DEF and netlist equal to rel-1.2's"
rel-1.2,2026-12-23,final,96.4,0.0,1.2,0,0,73074,60.2,12534,"make signoff from a fresh clone of commit 5e79d84: base checksums pass, released configuration SIGNOFF PASS (28 checks), ECO configuration SIGNOFF PASS (so_rel12, 29 checks, recorded): 37 cells added, 34 removed, 0 moved, 249 nets rerouted, power 140.549 mW, leakage 2.7452 mW; every own check passes on both; the proof of the final netlist gave no answer (pending); make exit 1 for that alone"
pd-16a,2026-12-23,cts,,,,,,,,,"first tree with a gate on each of the 32 SRAM clock pins: taps read 267.6 280.9 328.2 291.9 ps, clk_core_tap_1_0 with 4,292 registers against 1,843 on tap 0_0 (gate copies counted as one sink), two gated nets given a tree after legalization took their groups to 24.7 and 24.0 um; SRAM leads 63 to 123 ps (clk_core) and -23 to 61 ps (clk_div2) on the placement estimate; gate delay about 52 ps, 80 um of clock wire 15 ps"
pd-16b,2026-12-23,cts,,,,,,,,,"pd-16a with gate copies driving groups up to 28 um directly: no gated net with a tree, taps still 257.5 to 328.2 ps"
pd-16c,2026-12-23,cts,45.3,0.0,,,,,,,"taps balanced by registers (3,210 3,210 2,042 3,210), wire slope 0.2 ps/um, nets read again before the second hang: taps 271.1 to 280.8 ps, clk_core flops 276.2 ps on average, SRAM leads 46.6 to 61.0 and 33.8 to 64.4 ps on the estimate"
pd-16d,2026-12-23,cts,,,,,,,,,"pd-16c with the placer keeping none of its repair and setup margins of 19 and 24 ps: 1,308 gate copies; hanging the gates moved the flops from 280.6 to 294.0 ps (clk_core) and 352.0 to 370.1 ps (clk_div2); 3 pins outside the lead window, stopped in the tree step"
pd-16e,2026-12-23,cts,,,,,,,,,"pairs of a register file on one net, nets from the mux through buffers alone, three rounds: 14 to 15 macros hung again in each round, 13 gates on the root buffer of one tap, flops 280.6 to 290.2 ps; 4 pins outside, stopped"
pd-16f,2026-12-23,final,,,,0,,70512,,,"at most 4 gates a net, RTL with the statistics and request gates, complete layout: registers by tap 3,108 2,144 3,210 3,210, tap 0_0 a five-level tree at 311.4 ps; own checks on the final layout: clk_core insertion 353.5 ps (fail), clk_div2 381.1, clk_div4 345.4, SRAM leads 41.1 to 58.1 and 22.4 to 67.0 ps (undo_1 fails), clock pairs pass; setup repair 2,199, slew repair 2,300, hold 3,985"
pd-16g,2026-12-23,cts,,,,,,,,,"gates hung ahead of the tap balance: tap 0_0 read 336.4 ps with the gates on its tree; 3 pins outside, stopped"
pd-16h,2026-12-23,cts,,,,,,,,,"hung after the balance, 2 gates a clk_core net, none on the latest tap's tree: flops 303.5 to 320.3 ps, leads -11 to 86 ps, stopped"
pd-16i,2026-12-23,cts,,,,,,,,,"pd-16h with each tap taking at most its share of registers (2,918 each): taps read 270.7 to 293.6 ps, flops 281.5 to 295.7 ps after hanging, leads -25 to 91 ps, stopped"
pd-16j,2026-12-23,cts,,,,,,,,,"gates placed beside their tree driver, a tenth over the share: flops 303.5 to 309.3 ps, leads -5 to 62 ps, stopped"
pd-16k,2026-12-23,cts,,,,,,,,,"pd-16j at the share: flops 281.5 to 287.6 ps, leads -24 to 62 ps, a counter gate 152 ps at its clock and 311 ps at its pin over its wire, stopped"
pd-16l,2026-12-23,cts,,,,,,,,,"six nets tried and timed for each macro, gates beside the driver, a tenth over the share: 5 pins outside, stopped"
pd-16m,2026-12-23,cts,,,,,,,,,"pd-16l at the share: 15 pins outside (latency-buffer gates clocked at 180 ps reached their pins at 296 ps), stopped"
pd-16n,2026-12-23,final,,,,0,,71267,,,"gates at their pins, tried nets, taps at their share, 4 gates a clk_core net and 16 a divided one: flops 281.5 to 300.6 ps and clk_div2 344.0 to 362.1 ps; own checks: clk_core insertion 350.3 ps (fail), skew clk_core to clk_div2 +89.4 ps and -83.7 ps (fail), leads 33.8 to 65.9 and 38.3 to 57.5 ps; hold 4,706"
pd-16o,2026-12-23,cts,,,,,,,,,"a feed buffer for each macro beside the tree buffer that it taps, trunk nets allowed, 4 feeds a net: flops 281.5 to 284.8 ps and 344.0 to 349.3 ps; 4 clk_div2 pins outside (13.9 to 26.3 ps) past the trunk net's four feeds, stopped"
pd-16p,2026-12-23,final,80.2,0.0,3.2,0,0,70788,,,"pd-16o with up to 10 feeds a net: own checks on the final layout: clk_core insertion 327.3 ps, clk_div2 373.3, clk_div4 341.5, SRAM leads 36.1 to 64.4 and 27.4 to 64.7 ps, skew pass, SLVT 6.2 %; the clock-pair check's own extraction read shift hold -3.4 ps at the slow corner (clk_core into clk_div4); setup repair 2,359 (291 buffers, 776 inverters, 1,292 rebuilt), slew repair 2,298, hold 4,210, 1,262 gate copies"
pd-16q,2026-12-23,cts,,,,,,,,,"pd-16p with 20 registers a gate copy: 4 pins outside the lead window (undo_0 23.1 ps), stopped; not kept"
pd-16r,2026-12-23,final,,,,0,0,70788,,,"pd-16p with a shift hold ECO at the slow corner: on the sign-off's extraction the ECO read +8.6 ps and added no buffer; this is the flow of the release commit edac202"
pd-16s,2026-12-23,place,,,,,,,,,"release 1.3 flow with repair_design planning the buffers of every net anew (-pre_placement) after legalization, aimed at the 2,478 slew and load buffers that placement adds: 2,598 buffers in 1,456 nets, 120 more; not kept"
pd-16t,2026-12-23,cts,,,,,,,,,"release 1.3 flow with gate copies driving groups up to 32 um (direct 36 um), aimed at the 1,262 gate copies: 1,118 copies (144 fewer), clk_core taps 267.8 to 307.1 ps and flops 300.0 ps on average (285.0 in the release flow), flow cache pins 0 and 1 at 20.7 and 22.6 ps ahead, outside the lead window; stopped in the tree step, not kept"
pd-16u,2026-12-23,final,,,,0,0,71808,,,"release 1.3 flow with the outline of RTL freeze (core 278.424 x 139.32 um) and every signal pin placed where release 1.2 had it, from a pin table of its final DEF, so that the chip would keep the pin map: 1,327 gate copies, 4,570 hold buffers, 3,098 setup repair cells (2,083 rebuilt logic) and 71,808 placed cells, against 1,262, 4,209, 2,365 and 70,788 with the pins that the pin placer chooses for this netlist; SRAM leads 30.1 to 54.2 ps; not kept"
rel-1.3a,2026-12-23,final,,,,0,0,70788,,,"make signoff from a fresh clone of commit edac202 (session before this one): every sign-off check passed but electrical (ten pins of the scan_mode port buffer's net at 0.40 to 0.47 ns against 0.32 at the slow corner), and the hand-off read-back failed on 172 slow clk_reg and reg_ arcs (about 6.4 ps); power about 72.3 mW, leakage 2.752 mW; not kept"
rel-1.3b,2026-12-23,final,62.2,0.0,2.2,0,0,70788,60.2,12484,"make signoff from a fresh clone of commit 7cb9084: SIGNOFF PASS (28 checks, release 1.3 goals not yet in the configuration), power 72.30 mW, leakage 2.752 mW, line rate 150.651 mW; own clock check failed on skew, +80.3 ps clk_core to clk_div2 (lkq_b_fold[44] to s2_fold_q[44]), and the macro gate case stopped on a held feed net (ODB-0373); both mended in commit ab3faae"
lr-1.2,2026-12-23,power,,,,,,73074,,,"the sign-off's power check alone on the rel-1.2 layout rebuilt from commit 5e79d84 (final DEF and netlist equal rel-1.2's), ECO configuration: whole workload 140.549 mW (leakage 2.745 mW), burst 1 (4027.400 to 4612.400 ns) 164.058 mW, burst 2 (4975.928 to 5560.928 ns) 163.972 mW, line rate 164.015 mW; power table runs/power-rel-1.2.rst"
pd-17a,2026-12-24,cts,,,,,,,,,"scan_en held through placement and its tree built in the tree step after the gate copies (543 leaves of 64 pins within 40 um on BUFx6f, 64 and 8 upper buffers, one at the centre on top, 618 buffers), six rounds of SRAM hanging: leads 31.3 to 59.3 ps on the estimate; the review measured 464 ps of slew for the top level; not continued"
pd-17b,2026-12-24,cts,,,,,,,,,"pd-17a with every level bounded to 100 um and a chain of repeaters from the port buffer (631 buffers, 13 repeaters): undo record 0 pins 21.7 ps ahead, outside the lead window; stopped"
pd-17c,2026-12-24,final,,,,0,0,72007,,,"pd-17b with BUFx12f feeds: 631 planned cells, 3,603 setup repair cells, 4,810 hold buffers; with scan_en unbuffered through placement its setup repair added 731 buffers and rebuilt 554 cones (rel-1.3: none and 298); not kept"
pd-17d,2026-12-24,final,,,,0,0,72026,,,"scan_en tree built at placement (623 cells), test enables of the copies and moved gates on the nearest leaf, enables repaired in the tree step: 2,977 setup repair cells, 4,848 hold buffers, leads 36.8 to 59.3 ps on the estimate (52.2 on average), scan_en slew 144.7 ps; not kept"
pd-17e,2026-12-24,cts,,,,,,,,,"pd-17d's placement with BUFx4f feeds and two rounds, tree and hold steps only: 1,790 setup repair cells against 2,915, leads 20.9 to 51.3 ps (41.1 on average), outside the window; not kept"
pd-17f,2026-12-24,cts,,,,,,,,,"pd-17d's placement without the tree step's repair of the gate enables, tree and hold steps only: 72,460 cells after the tree against 72,638, 2,395 rebuilt-logic cells; not kept"
pd-17g,2026-12-24,final,,,,0,0,71248,,,"pd-17d with the SRAM step aimed at 43 ps: 1,879 setup repair cells, 4,796 hold buffers; own clock check failed, latency buffer 0 pins 22.4 ps ahead (30.7 on the estimate), clk_div2 pins up to 71.2 ps; not kept"
pd-17h,2026-12-24,cts,,,,,,,,,"pd-17g with scan_en leaves of 96 pins within 48 um on BUFx8: slew 232.7 ps on the estimate, over 220; stopped"
pd-17i,2026-12-24,cts,,,,,,,,,"pd-17h with leaves on BUFx12f: 3 SRAM pins outside the lead window (22.3 ps); stopped"
pd-17j,2026-12-24,final,83.5,0.0,3.2,0,0,70370,,,"pd-17i with gate copies of 20 registers: 329 planned cells, 1,177 gate copies, 2,398 setup repair cells, 4,128 hold buffers; own clock check: clk_core insertion 337.6 ps, SRAM leads 35.7 to 52.5 and 32.5 to 68.9 ps, skew 72.4 ps; scan_en slew 162.1 ps; sign-off slack and electrical alone passed (setup +83.5 ps func SS, hold +3.2 ps); the flow of commit 30cbe76"
pd-17k,2026-12-24,final,,,,0,0,71189,,,"pd-17g with the SRAM step aimed at 45 ps on clock wires priced as on M5: final leads 47.0 to 56.7 and 36.7 to 70.5 ps, change from the estimate -1.0 to +18.8 ps; not kept"
pd-17l,2026-12-24,final,,,,0,0,71979,,,"pd-17k with pd-17j's leaves: 3,161 setup repair cells, 2,202 clock tree cells, 288 ECO hold buffers; not kept"
ci15a,2026-12-24,ci,,,,,,,,,"CI at the release 1.4 sources (ce262db) on an idle machine: 7 of 7 steps in 1,855 s; sign-off bench, mutation and coverage builds 1,544, 1,532 and 1,655 s of C++ compile"
ci15b,2026-12-24,ci,,,,,,,,,"CI at 772b833 (testbench restructured) on an idle machine: 7 of 7 steps in 327 s; builds 58, 59 and 66 s; mutants.csv equal to ci15a's"
ci15c,2026-12-24,ci,,,,,,,,,"CI at 3599755 with CI_SECOND_CONFIG=1 (the sign-off's function and coverage checks run twice) on an idle machine: 8 of 8 steps in 389 s"
faults-tb14,2026-12-24,bench,,,,,,,,,"tests/fault_bench.sh with the testbench of 30cbe76: the five revert faults each fail their named run at their end-of-run comparison; comment_only not caught, as it must be"
faults-tb15,2026-12-24,bench,,,,,,,,,"tests/fault_bench.sh with tb/ at 772b833: the same five faults fail the same runs with the same CHECK FAILED lines; comment_only not caught"
rel-1.5,2026-12-24,final,83.5,0.0,3.2,0,0,70370,,,"make signoff from a fresh clone of 3599755: SIGNOFF PASS, 29 checks (faults 5 of 5); synthesis and every layout stage equal to rel-1.4 by SHA-256; bench logs equal to the release 1.4 testbench's"
ci15d,2026-12-24,ci,,,,,,,,,"CI at ce712a8 (release 1.5 records) on an idle machine: 7 of 7 steps in 250 s"
w4-01,2026-12-24,cts,,,,,,,,,"derivative brecon_rxd_w4, first layout: synthesis 61,004 cells (22,454.5 um2 in the synthesis report), outline 297.00 x 150.66 um at 53.0 %; the tree step stopped on two meter pins 76.3 ps ahead (ten feeds a net, counted with the macro's own)"
w4-02,2026-12-24,final,90.9,0.0,2.1,0,0,72052,,,"derivative with eleven feeds a clk_div2 net: sign-off passes every check but the record (no rows yet), goals 9 of 9; own checks all pass but setup repair cells 3,005 against 3,000; line-rate power 155.354 mW"
ci16a,2026-12-24,ci,,,,,,,,,"CI with both configurations at 07b89bc beside layout runs (not idle): 17 of 17 steps in 483 s"
w4-03,2026-12-24,final,,,,,,71835,,,"derivative trial, placement setup repair -skip_buffering: still 785 buffers inserted; setup repair cells 2,966 but clk_div2 SRAM pins at 24.1 and 28.5 ps"
w4-04,2026-12-24,final,,,,,,72597,,,"derivative trial, placement setup repair without buffer moves: placement closes with no buffer, tree step inserts 1,144; setup repair cells 3,801, SRAM pins at 24.8 and 28.1 ps"
w4-05,2026-12-24,final,,,,,,71948,,,"derivative trial, final SRAM lead aim 45 ps: leads 34.1 to 54.5 ps, setup repair cells 4,100"
w4-06,2026-12-24,final,,,,,,71719,,,"derivative trial, lead drift by kind measured on w4-02: leads 33.1 to 55.7 ps, setup repair cells 3,214"
rel-1.6,2026-12-24,final,90.9,0.0,2.1,0,0,72052,,,"make signoff from a fresh clone of 119faab: both configurations SIGNOFF PASS (29 checks each); block equal to rel-1.5 at every stage and in every view but the GDS date stamps; derivative equal to w4-02, setup repair cells 3,005 open in tb/pending; 72 minutes"
ci16b,2026-12-24,ci,,,,,,,,,"CI with both configurations at 7522bfe (release 1.6 records) on an idle machine: 17 of 17 steps in 419 s"
tr-1.7a,2026-12-25,final,,,,,,71691,,,"block, release 1.6 RTL with the first reset repair (stretch signal in the divided domain resets): sign-off goals 8 of 9, placed cells 71,691 against 70,500, hold buffers 4,753"
cand-1.7a,2026-12-25,final,,,,,,72061,,,"block, release 1.7 RTL with the stretch signal in the divided domain resets: placed cells 72,061, hold buffers 5,096; derivative stopped in the tree step (second meter bank 24.5 ps ahead)"
w4b,2026-12-25,cts,,,,,,,,,"derivative of cand-1.7a with slower SRAM feeds tried on early tree nets: leads 40.7 to 53.5 ps; block stages unchanged by the tree-step edit"
cand-1.7b,2026-12-25,final,,,,,,70244,,,"release 1.7 RTL, dividers stop once the divided reset flops are set: block placed cells 70,244, hold buffers 3,802, setup repair cells 2,187, sign-off goals 9 of 9; derivative 74,388 placed cells, setup repair cells 4,995"
w4f,2026-12-25,final,,,,,,74336,,,"derivative, placement setup repair of failing paths alone: setup repair cells 4,769, the tree step inserted 2,654 buffers"
w4g,2026-12-25,final,75.2,,2.9,,,71566,,,"derivative, setup repair of failing paths alone at placement and after the tree: setup repair cells 263, leads 44.3 to 53.7 ps on the estimate; sign-off slack, electrical and corners passed"
ci17a,2026-12-25,ci,,,,,,,,,"CI with both configurations from a fresh clone of 1f7093d beside the release run: 17 of 17 steps in 1,075 s"
rel-1.7,2026-12-25,final,96.0,0.0,2.6,0,0,70244,,,"make signoff from a fresh clone of 1f7093d: both configurations SIGNOFF PASS (29 checks each, goals 9 of 9); block equal to cand-1.7b at every stage; derivative equal to w4g, 71,566 placed cells, setup +75.2 ps; make exit 2 on the derivative's setup repair case alone (bound above its 263 cells); 138 minutes"
ci17b,2026-12-25,ci,,,,,,,,,"CI with both configurations from a fresh clone of 06c02cd (release 1.7 records), nothing else running: 17 of 17 steps in 770 s"
ci18,2026-12-25,ci,,,,,,,,,"CI with both configurations from a fresh clone of b087682 (issue 37 documents), nothing else running: 17 of 17 steps in 736 s"
eqf-1.7,2026-12-25,equivalence,,,,,,,,,"make equivalence-final on the rel-1.7 databases, registers paired: no answer on both configurations (block 22,665 and derivative 35,477 registers without a partner); block with registers free, job changed by hand: no answer, search budget spent at 1,306 s"
