run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,slvt_pct,die_um,note
place_1,dpe_slice,synthesis,-172.8,-28063.1,,,,12521.9,59197,5.7,,13196 registers; area includes the eight macros throughout
place_1,dpe_slice,placement,19.0,0.0,,0.0986,,14059,63888,4.5,139.8 x 189.8,worst path scan_en to scan_out; keep-out check failed (slice_band_snap)
place_1,dpe_top,synthesis,,,,,,57127.7,23239,2.8,,7567 registers
place_1,dpe_top,placement,-727.5,-10138.1,,0.0984,,105433,26830,19.7,584.5 x 239.8,scan_en to scan_out through four slices timed in func mode (top_scan_feedthrough)
place_2,dpe_slice,synthesis,-80.5,-5107.0,,,,11124.5,43614,4.0,,12546 registers
place_2,dpe_slice,placement,125.0,0.0,,0.0993,,12545,47290,4.2,139.8 x 169.8,all floorplan and scan checks pass
place_2,dpe_top,synthesis,-402.3,-31341.5,,,,55807.8,23184,2.1,,7567 registers
place_2,dpe_top,placement,119.2,0.0,,0.0980,,102286,26679,6.1,584.5 x 233.3,all floorplan and scan checks pass
place_3,dpe_slice,synthesis,-101.9,-10261.8,,,,11161.5,44121,2.2,,12659 registers; the specification's constraints from here on
place_3,dpe_slice,placement,95.3,0.0,,0.0985,,12532,47544,3.7,139.8 x 170.4,all floorplan and scan checks pass
place_3,dpe_top,synthesis,-377.6,-22027.6,,,,55748.0,23127,1.8,,7567 registers
place_3,dpe_top,placement,129.6,0.0,,0.0991,,102535,26076,4.7,585.8 x 235.4,first try stopped on 15 untimed lockup latches (top_lockup_unconstrained)
place_4,dpe_slice,synthesis,-213.9,-19795.3,,,,11198.6,44360,3.1,,12670 registers
place_4,dpe_slice,placement,55.0,0.0,,0.0985,,12591,48045,2.5,139.8 x 170.9,all floorplan and scan checks pass
place_4,dpe_top,synthesis,-360.2,-29505.9,,,,55979.2,23117,2.5,,7567 registers
place_4,dpe_top,placement,126.6,0.0,,0.0921,,102895,26904,5.0,585.8 x 235.4,dispatch stages and ingress registers held in regions (top_anchored_registers)
place_5,dpe_slice,synthesis,-126.7,-11580.8,,,,11195.6,44389,2.3,,12670 registers
place_5,dpe_slice,placement,41.2,0.0,,0.0984,,12562,48003,7.6,139.8 x 170.9,all floorplan and scan checks pass
place_5,dpe_top,synthesis,-377.1,-18657.9,,,,55865.5,23150,2.3,,7567 registers
place_5,dpe_top,placement,66.0,0.0,,0.0947,,102891,26798,5.9,585.8 x 235.4,all floorplan and scan checks pass
route_1,dpe_slice,route,54.8,0.0,9.2,0,0,13160,54568,1.6,,first routing; extracted by the flow at SS and FF; SRAM clocks on leaf buffers of their own (first_route)
route_1,dpe_top,route,21.1,0.0,4.0,2,1250,103932,35858,6.9,585.8 x 235.4,every violation a supply rail against a classifier way's blockage (first_route)
route_2,dpe_slice,route,37.7,0.0,11.2,0,0,13102,53450,2.5,139.8 x 171.5,newer queue manager RTL; whole sign-off run on it (slice_signoff)
route_2,dpe_top,route,59.2,0.0,7.0,11,0,103776,33833,6.2,585.8 x 235.4,rows kept clear of the ways; detailed routing 15 minutes in the crowded top band
route_3,dpe_slice,route,88.8,0.0,5.6,0,0,12359,48047,1.9,152.8 x 148.0,four bonding groups; shaped for a 3:1 top; every port buffered; hold repaired in scan shift too (outline_three_to_one)
route_3,dpe_top,route,48.0,0.0,2.9,4,0,98480,35910,5.6,637.6 x 211.7,3.0:1; detailed routing 4 to 8 minutes; 3844 hold buffers added on global routes
route_3,dpe_slice,sign-off,97.9,0.0,3.2,,0,12303,48047,1.9,152.8 x 148.0,SIGNOFF FAIL: every layout and timing check passes; the workload fails on the RTL and stops power and IR; mutants 83.3%; a crossings entry (slice_signoff)
route_3,dpe_top,sign-off,53.6,0.0,2.6,,0,98480,35910,5.6,637.6 x 211.7,SIGNOFF FAIL: timing, routing, LVS and IR pass; slew after the scan_en port buffer; the placement check crashes; lockup latches and slice scan inputs not in the configuration (top_signoff)
route_4,dpe_top,route,38.0,0.0,2.9,3,0,98742,39454,6.4,637.6 x 211.7,placed top of route_3 with slew repaired after the port buffers and on global routes; sign-off 50.6 ps setup and 3.0 ps hold; slew at SS 144 pins over, worst 347.8 ps against 320 (top_signoff)
route_5,dpe_top,route,41.7,0.0,2.1,2,0,98632,37729,6.1,637.6 x 211.7,as route_4 with a fifth of each slew limit in hand; sign-off 54.0 ps setup and 1.8 ps hold; slew at SS 129 pins over, worst 369.9 ps (top_signoff)
route_3,dpe_slice,sign-off rerun,,,,,,,,,152.8 x 148.0,gatesim power and ir rerun on the same layout after the bench fix: all pass; 34.5 mW; IR 0.25%; crossings passes with rst_n alone in the shift entry (slice_signoff)
route_6,dpe_slice,route,116.6,0.0,11.7,,0,12451,49038,1.8,152.9 x 148.0,credit quiet period and gated slice scan inputs; slew repair with scan_en free (route_7)
route_6,dpe_top,route,-17.4,-17.4,11.4,10381,2476,,,,637.6 x 211.7,detailed routing stopped with 2476 violations in the strip under the classifier's ways; global route figures (route_7)
route_7,dpe_slice,route,116.6,0.0,11.7,,0,12451,49038,1.8,152.9 x 148.0,same DEF as route_6
route_7,dpe_top,route,18.5,0.0,9.5,423,0,98722,38233,4.2,637.6 x 218.2,65 um band; routes clean (route_7)
route_7,dpe_slice,sign-off,123.6,0.0,0.3,,0,,49039,,152.9 x 148.0,every layout and timing check passes; gatesim power 34.7 mW and IR 0.28% pass; mutants 25 of 30
route_7,dpe_top,sign-off,22.5,0.0,11.0,,0,,38233,,637.6 x 218.2,slack electrical equiv rtl crossings LVS DRC pass; placement check crashes (tool); DRC 282 windows in a run of its own
route_8,dpe_slice,route,69.7,0.0,6.1,,0,12465,49133,3.5,153.0 x 148.2,scheduler visit order and second decision fixed
route_8,dpe_top,route,-13.7,-95.9,10.7,,0,99014,38882,5.9,637.6 x 218.2,hold buffers on the modulator outputs leave setup 13.7 ps short after routing
route_9,dpe_slice,route,69.7,0.0,6.1,,0,12465,49133,3.5,153.0 x 148.2,same DEF as route_8
route_9,dpe_top,route,0.0,0.0,10.7,,0,,38534,5.9,637.6 x 218.2,348 hold buffers taken off outputs that missed setup; worst setup is a lockup latch borrowing (route_9)
route_9,dpe_slice,sign-off,79.1,0.0,7.0,,0,,49043,3.5,153.0 x 148.2,SIGNOFF PASS: 28 checks; mutants 26 of 30; power 35.2 mW; IR 0.24%
route_9,dpe_top,sign-off,0.0,0.0,10.8,,0,,38534,5.9,637.6 x 218.2,every check run passes (26) and levels against the slice's pass; setup 0 on a borrowing lockup latch and +63.1 at the outputs; placement check crashes (tool); DRC passes in a run of its own; own flat timing -20.4 and -1.4 ps
route_10,dpe_top,route,0.0,0.0,10.7,,0,,38534,5.9,637.6 x 218.2,rebuild of route_9 on this machine with the same layout; 7887 hold buffers (3847 at the tree stage and 4387 on global routes); own checks: slices 30.9 to 47.9 ps early at SS and flat -20.4 and -1.4 ps as on route_9
route_11,dpe_top,route,11.8,,3.4,,0,,34015,8.1,637.6 x 218.2,rows over the whole core with soft blockages in the slice channels (a first placement without them overflowed there); one BUFx4 pad at each slice clock pin left the slices 14 to 25 ps late; hold repaired on placement estimates (12 ps) and after routing (2 ps): 2887 hold buffers; flat setup -22.7 ps on rst_n into slice 0; sign-off placement check passes
route_12,dpe_top,route,11.2,,2.5,,0,,34205,8.7,637.6 x 218.2,two BUFx12f pads a slice: slices 14.0 to 16.7 ps early at SS; reset into the slices bounded at 880 ps; pins spread over their regions; flat +24.5 and +2.5 ps; top share of a modulator output up to 115.6 ps; sign-off placement electrical and slack pass (setup +13.3 ps and hold +1.6 ps)
route_13,dpe_top,stopped,,,,,,,,,637.6 x 218.2,stopped in the slice's flow to take in the kept output port buffers and the wider hold buffer removal before the top's clock tree stage; no result
route_14,dpe_top,route,14.0,,2.3,,0,,34358,7.3,637.6 x 218.2,test input trees frozen against repair and output port buffers kept; 3686 hold buffers; top share of a modulator output at most 88.9 ps; flat +27.4 and +2.3 ps; slices -20.9 to +4.1 ps from the top's mean; sign-off placement electrical slack clocks pass (setup +15.3 ps and hold +0.8 ps)
route_15,dpe_slice,sign-off,79.1,0.0,7.0,,0,,49133,3.5,153.0 x 148.2,make signoff in a fresh clone of a2e7516: SIGNOFF PASS 27 checks; mutants 26 of 30 and 19 of 20; power 35.2 mW; IR 0.24%
route_15,dpe_top,sign-off,15.3,0.0,0.8,,0,,34358,7.3,637.6 x 218.2,make signoff in a fresh clone of a2e7516: SIGNOFF PASS 28 checks with DRC (282 of 1408 windows) and the placement check; power 156.2 mW for the block; IR 2.10%; every own check passes (flat +27.4 and +2.3 ps; slices -20.9 to +4.1 ps from the top's mean)
route_16,dpe_top,route,19.9,,2.4,,0,,34222,6.6,637.6 x 218.2,core reset bound into the slices moved from the flow to the top's constraints; timing-driven placement moved; 3404 hold buffers; flat +59.7 and +2.4 ps; slice 0 at -37.8 ps from the top's mean at SS (clock-arrival fails); sign-off placement electrical slack clocks pass (setup +33.7 ps and hold +0.03 ps)
route_17,dpe_top,route,18.5,,5.3,,0,,34251,5.0,637.6 x 218.2,pads stop above -14 ps and post-route hold margin 5 ps; 3431 hold buffers; flat +18.5 and +5.3 ps; slices -19.4 to +4.2 ps from the top's mean; sign-off placement electrical slack clocks pass (setup +36.5 ps and hold +3.2 ps)
route_18,dpe_slice,sign-off,79.1,0.0,7.0,,0,,49133,3.5,153.0 x 148.2,make signoff in a fresh clone of 7adf99e: SIGNOFF PASS 28 checks; layout as route_15; mutants 26 of 30 and 19 of 20; power 35.2 mW; IR 0.24%; bench runs 34.4 s
route_18,dpe_top,sign-off,36.5,0.0,3.2,,0,,34251,5.0,637.6 x 218.2,make signoff in a fresh clone of 7adf99e: SIGNOFF PASS 29 checks with DRC; layout as route_17; mutants 27 of 30 and 17 of 20; power 156.0 mW for the block; IR 2.10%; bench runs 57.8 s; every own check passes (flat +18.5 and +5.3 ps; slices -19.4 to +4.2 ps from the top's mean)
route_19,dpe_slice,eco,22.8,0.0,13.8,14,0,,49740,3.5,153.0 x 148.2,functional ECO of the eight-entry cell buffer on release 1.0.1's rebuilt slice (base DEFs equal to route_18's); flow figures after repair on extracted parasitics; 136 new flops on the nearest clock leaves with room; overflow is that of the incremental global route of the changed nets
route_19,dpe_slice,sign-off,49.2,0.0,8.6,,0,,49740,3.5,153.0 x 148.2,every check but mutants (25 of 30 on the new draw) and record passes; frozen: 696 cells added, 89 removed, 16 resized, 244 moved, 1713 nets rerouted; power 35.3 mW; IR 0.26%
route_19,dpe_top,sign-off,36.5,0.0,3.2,,0,,34251,5.0,637.6 x 218.2,release 1.0.1's top with the slice's ECO views and GDS in the working tree; every check but levels passes (the slice's run there failed on mutants and record); power 156.8 mW; IR 2.11%; top bench of release 1.0.1
route_20,dpe_slice,sign-off,49.2,0.0,8.6,,0,,49740,3.5,153.0 x 148.2,make signoff --record in a fresh clone of a92d194: SIGNOFF OPEN 28 passed; open: mutants (25 of 30 and 19 of 20); base DEFs equal to route_18's; ECO DEF equal to route_19's; power 35.3 mW; IR 0.26%; bench runs 41.9 s; release run SIGNOFF FAIL on mutants alone
route_20,dpe_top,sign-off,36.5,0.0,3.2,,0,,34251,5.0,637.6 x 218.2,make signoff --record in a fresh clone of a92d194: SIGNOFF OPEN 29 passed; open: levels; DRC 0 violations; mutants 27 of 30 and 17 of 20; power 156.8 mW; IR 2.11%; bench runs 54.3 s; every own check passes (flat +18.5 and +5.3 ps; slices -19.0 to +4.4 ps from the top's mean)
route_21,dpe_slice,sign-off,49.2,0.0,8.6,,0,,49740,3.5,153.0 x 148.2,make signoff --record in a fresh clone of 85abac1: SIGNOFF PASS 29 passed; layout figures as route_20; base DEFs equal to route_18's; mutants 26 of 30 and 19 of 20 (ring_reset catches the ring node's survivor); power 35.3 mW; IR 0.26%; bench runs 34.1 s
route_21,dpe_top,sign-off,36.5,0.0,3.2,,0,,34251,5.0,637.6 x 218.2,make signoff --record in a fresh clone of 85abac1: SIGNOFF PASS 30 passed with levels and DRC (0 violations); mutants 27 of 30 and 17 of 20; power 156.8 mW; IR 2.11%; bench runs 47.5 s; every own check passes (flat +18.5 and +5.3 ps; slices -19.0 to +4.4 ps from the top's mean)
route_22,dpe_slice,sign-off,38.4,0.0,12.6,,,,45156,2.3,153.4 x 148.8,trial of the release 1.2 flow in the working tree (SRAM taps at the nearest step): sign-off run --only slack clocks electrical power ir all PASS; 837 hold buffers (316 on scan inputs and 238 on SRAM inputs); power 34.88 mW; IR 0.29%; flow's end hold +12.7 ps
route_22,dpe_top,sign-off,23.7,0.0,5.2,,,,30267,4.7,639.4 x 218.2,trial of the release 1.2 flow: sign-off run --only slack clocks electrical all PASS; 334 hold buffers (150 on scan inputs); flow's end hold +7.8 ps against +5.2 ps at sign-off; scan shift PASS at both levels
route_23,dpe_slice,route,95.8,0.0,12.5,,,,45033,3.0,153.4 x 148.8,trial with each SRAM tap climbing until the SRAM leads its drivers by 40 ps at SS; flow figures only; 714 hold buffers (306 on scan inputs and 129 on SRAM inputs); scan neighbours within -1.7 and +1.4 ps at FF at the 1st and 99th percentiles
route_23,dpe_top,route,44.2,0.0,7.6,,,,29323,5.4,639.4 x 218.2,trial as route_22 with the SRAM taps of route_23 and the top's margin of 7.5 ps; flow figures; 254 hold buffers (59 on scan inputs); flat +53.1 and +7.6 ps; slices +17.3 to +25.8 ps from the top's mean clock arrival; scan neighbours within -4.4 and +4.1 ps at FF
route_24,dpe_slice,sign-off,25.7,0.0,4.7,,0,7245.9,45494,1.1,153.0 x 148.2,make signoff --record in a fresh clone of a15dd7a: SIGNOFF PASS 28 passed; 963 hold buffers (263 on scan inputs and 94 on SRAM inputs); 22 leaf lockup latches; power 34.62 mW; IR 0.29%; mutants 26 of 30 and 19 of 20; bench runs 46 s; worst hold rst_n in shift at FF and 0.3 ps under the +5.0 ps target
route_24,dpe_top,sign-off,14.4,0.0,7.5,,0,4801.3,30704,4.8,637.6 x 218.2,make signoff --record in a fresh clone of a15dd7a with the top's sign-off run again after f7a9642: SIGNOFF PASS 29 passed with levels and DRC; 346 hold buffers (185 on scan inputs); power 153.98 mW; IR 2.06%; mutants 27 of 30 and 17 of 20; flat +1.8 and +5.5 ps; slices -23.3 to +4.3 ps from the top's mean
route_25,dpe_slice,route,93.9,0.0,14.4,,,,,,153.0 x 148.2,release 1.2's routed slice repaired again with each mode in a session of its own; the shift session found rst_n at -9.8 ps and added 27 buffers; flow figures only
route_25,dpe_top,route,5.7,0.0,8.7,,,,,,637.6 x 218.2,release 1.2's routed top repaired with each mode in a session of its own; flow figures only
route_26,dpe_slice,route,1.5,0.0,12.9,,,,,,153.0 x 148.2,mended RTL with area recovery in the functional pass (3635 cells resized); sign-off slack check +15.6 and +12.8 ps
route_26,dpe_top,route,-386.0,-1331.0,8.8,,,,,,637.6 x 218.2,mended RTL; rst_n into the slices' pins over the 880 ps bound because the slice view asked 547 ps of setup at rst_n
route_27,dpe_slice,route,60.6,0.0,12.8,,,,,,153.0 x 148.2,no area recovery
route_27,dpe_top,route,-267.0,-834.5,8.7,,,,,,637.6 x 218.2,no area recovery; the slice view still asked 416 to 425 ps at rst_n through the merged test-mode bypass
route_28,dpe_slice,route,43.6,0.0,12.6,,,,48303,2.2,153.0 x 148.2,reset bypass kept as separate gates; sign-off slack electrical and clocks pass with +55.4 and +12.6 ps; 754 hold buffers (283 on scan inputs and 162 on SRAM inputs)
route_28,dpe_top,route,3.8,0.0,8.6,,,,30709,7.1,637.6 x 218.2,reset bypass kept apart; sign-off slack electrical and clocks pass with +16.8 and +7.6 ps; flat +3.8 and +8.6 ps on flow parasitics; 402 hold buffers (214 on scan inputs)
route_29,dpe_slice,sign-off,55.4,0.0,12.6,,0,7575.2,48303,2.2,153.0 x 148.2,make signoff --record in a fresh clone of 8feaba9: SIGNOFF FAIL on mutants alone (24 of 30 caught and 80% against 85; 19 of 20 in control logic); power 35.43 mW; IR 0.27%; utilization own check 54.6% at the floorplan against 53 +- 0.5
route_29,dpe_top,sign-off,16.8,0.0,7.6,,0,4811.8,30709,7.1,637.6 x 218.2,make signoff --record in a fresh clone of 8feaba9: SIGNOFF FAIL on levels alone (the slice's run failed); 28 passed with DRC; mutants 26 of 30 and 17 of 20; power 157.20 mW; IR 2.11%; flat +3.8 and +8.6 ps; slices -12.1 to +11.8 ps from the top's mean
route_30,dpe_slice,bench,,,,,,,,,,working tree at 47f6a57: signoff --only design bench coverage mutants; bench FAIL on many_flows (0.9574 words per cycle) and drr_deficit
route_31,dpe_slice,bench,,,,,,,,,,68afb9a at -O0 in a scratch copy: all 12 slice bench entries pass with egress 1.0000 words per cycle; egress unit test 0 errors; queue unit test 52 of 52; model tests 44 passed
route_31,dpe_top,bench,,,,,,,,,,68afb9a at -O0 in a scratch copy: all 7 top bench runs pass (ring_cut and cut_count among them)
route_32,dpe_slice,route,103.3,0.0,11.9,,,,,,153.0 x 148.2,layout of 68afb9a on the frozen core; utilization 54.6% at the floorplan
route_32,dpe_top,route,5.8,0.0,8.2,,,,,,637.6 x 218.2,layout of 68afb9a
route_33,dpe_slice,route,46.1,0.0,13.7,,,,48644,1.7,153.0 x 148.2,5da210c: frozen die with core margins of two sites and one row; utilization 53.3% at the floorplan
route_33,dpe_top,route,12.2,0.0,8.5,,,,,,637.6 x 218.2,5da210c: top laid out on route_33's slice
route_34,dpe_slice,route,46.1,0.0,13.7,,,,48644,1.7,153.0 x 148.2,route_33's slice: signoff --only slack electrical clocks: electrical FAIL on port_buffers (rst_n met logic with no buffer after the clock tree stage's repair removed its port buffer); slack and clocks pass with +57.3 and +13.4 ps
route_35,dpe_slice,route,43.7,0.0,13.7,,,,,,153.0 x 148.2,d53c7d9 (slice port buffers dont-touch): signoff slack electrical clocks pass with +59.9 and +13.4 ps; design bench coverage mutants pass (bench 16 of 16; mutants 27 of 30 and 90%; control 20 of 20)
route_35,dpe_top,route,1.9,0.0,8.6,,,,,,637.6 x 218.2,d53c7d9: signoff slack electrical clocks pass with +16.9 and +7.7 ps
route_36,dpe_slice,sign-off,59.9,0.0,13.4,,0,7611.2,,1.7,153.0 x 148.2,make signoff --record in a fresh clone of d53c7d9: SIGNOFF FAIL on structure alone (the lockup latch allowance matched no latch); 27 passed; power 35.20 mW; own checks all pass (utilization 53.3%)
route_36,dpe_top,sign-off,16.9,0.0,7.7,,0,4789.0,,,637.6 x 218.2,make signoff --record in a fresh clone of d53c7d9: SIGNOFF FAIL on levels alone (the slice's run failed); 28 passed with DRC; power 156.19 mW; flat SS func +1.9 ps setup and +25.8 ps hold; FF hold +8.6 ps
route_37,dpe_slice,sign-off,59.9,0.0,13.4,,0,7611.2,,1.7,153.0 x 148.2,signoff --record at both levels in route_36's clone after b99858e (no build input changed): SIGNOFF PASS dpe_slice 28 passed
route_37,dpe_top,sign-off,16.9,0.0,7.7,,0,4789.0,,,637.6 x 218.2,signoff --record in route_36's clone after b99858e: SIGNOFF PASS dpe_top 29 passed with levels and DRC
route_38,dpe_slice,sign-off,59.9,0.0,13.4,,0,7611.2,48797,2.4,153.0 x 148.2,make signoff --record in a fresh clone of 33cd475 with an empty build folder: SIGNOFF PASS 28 passed; 818 hold buffers (312 on scan inputs and 118 on SRAM inputs); no lockup latch; power 35.20 mW; IR 0.31%; own checks all pass (utilization 53.3%); slack, area and power as in route_36
route_38,dpe_top,sign-off,16.9,0.0,7.7,,0,4789.0,30440,6.4,637.6 x 218.2,make signoff --record in a fresh clone of 33cd475: SIGNOFF PASS 29 passed with levels and DRC; 326 hold buffers (168 on scan inputs); 20 lockup latches; power 156.19 mW; IR 2.05%; mutants 26 of 30 and 17 of 20; flat +1.9 ps setup and +8.6 ps hold (FF); slices -10.4 to +11.8 ps from the top's mean; signoff-own PASS
route_38,both,hand-off,,,,,,,,,,make handoff in route_38's clone pulled to 71698ee (no build input changed): 15 views a level written and read back
route_38,dpe_slice,release,59.9,0.0,13.4,,0,7611.2,48797,2.4,153.0 x 148.2,signoff run --release in route_38's clone at 71698ee: SIGNOFF PASS dpe_slice 29 passed with record 20 of 20; mutants 27 of 30 and 20 of 20; 34 minutes
route_38,dpe_top,release,16.9,0.0,7.7,,0,4789.0,30440,6.4,637.6 x 218.2,signoff run --release -j 10 in route_38's clone at 71698ee: SIGNOFF PASS dpe_top 30 passed with levels and DRC and record 17 of 17; mutants 26 of 30 and 17 of 20; 63 minutes
