run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells_synth,cells_placed,note
lane-01,ins_lane,3_place,0 (+64.5),0,not reported,0 tiles (placer estimate),not routed,2115 (with taps),15736,not counted,pre-commit lane RTL; outline 92.448 x 57.780 um
lane-02,ins_lane,3_place,0 (+63.5),0,-7.8 (FF; SI),not kept,not routed,2103.1,17512,16901,lane RTL e2d3556; gate found 584 unpowered buffers; global_connect after placement
lane-03,ins_lane,3_place,0 (+65.5),0,-7.3 (FF; SI),6 tiles 0.04% (placer estimate),not routed,2103.6,17512,16902,flow SDC without scan_en and scan_in setup; views for the top
top-01,ins_top,3_place,-403 (SE pins),-954145,-11.1 (FF; SRAM wdata_in),38.6% tiles (placer estimate over the lanes),not routed,3994.4,27852,27221,scan_en timed at clk_car in the flow SDC; chains mixed clocks
top-02,ins_top,3_place,0 (+166.4),0,-10.7 (FF; SRAM wdata_in),38.7% tiles (placer estimate over the lanes),not routed,3958.7,27736,26973,chains per clock; die 192.672 x 287.010 um
top-03,ins_top,3_place,0 (+200.6),0,-10.9 (FF; SRAM wdata_in),not judged (placer estimate),not routed,4522.3,not recorded,30575,TAPS 8; 4 x 16902 + 30575 = 98183 placed cells; die 199.584 x 287.010 um
lane-04a,ins_lane,6_final,0 (+5.6 sign-off SS),0,+4.8 (sign-off FF),0 (global route),0 router; 0 deck (8412 stock markers),2126.1,17512,17076,first routed lane; tree 122 ps mean at SS; sign-off FAIL electrical (scan_out unbuffered) and record
lane-04b,ins_lane,6_final,0 (+5.5 sign-off SS),0,+3.8 (sign-off FF),0 (global route),0 router; 0 deck (8391 stock markers),2126.3,17512,17080,scan_out buffers after the tree; tree 121 ps mean at SS skew 13 ps; IR 0.40%; sign-off FAIL on record only (no runs/signoff.csv)
lane-05,ins_lane,6_final,0 (+5.0 sign-off SS),0,+3.2 (sign-off FF),0 (global route),0 router; 0 deck (7133 stock markers),2125.0,17512,17070,outline 80.784 x 50.490 um at 56.4% (sign-off); SIGNOFF PASS with --record
top-04,ins_top,4_1_cts,-407 (stock tree; u_lane3/ch_q[8]),not kept,-137.6 (both corners loaded) / -44.8 (FF alone),not routed,not routed,not kept,not recorded,not kept,die 157.248 x 257.850 um; stock tree 23-30 delay buffers ahead of clk_car/clk_q gates; stopped; tree balanced by hand (balance.tcl)
top-05,ins_top,6_final,-305.9 (sign-off SS; scan_in into SI in func),not kept,-202.6 (sign-off shift SS) / -5.5 (func FF),0 (global route),0 judged (40837 stock markers); router 0,4783.8,32246,32353,first routed top; die 158.976 x 257.850 um; SIGNOFF FAIL 21 passed (equiv rtl structure ir slack clocks electrical levels); IR 7.57%
top-06,ins_top,6_final,0 (+78.5 flat SS clk_s),0,-11.2 (func FF penable) / -164 (shift SS),0 (global route),router 1 short on M6 in a corridor,see sign-off,32246,34871,fixes from the tree on; 3143 hold buffers at FF alone; insertion 418-487 ps at SS; crossings and insertion pass flat
lane-06,ins_lane,6_final,0 (+27.7 sign-off SS),0,-0.4 (sign-off FF; ch_i),0 (global route),0 router,2126.7,17512,not counted,side pins out of the band; boundary margin on both sides of ch_ left hold 0.4 ps short; bench holdback fails on RTL d5343ba
top-07,ins_top,5_1_grt,0 (+87.6 SS func),0,-5.9 (FF; 4 scan inputs),0,not routed,,,,judging run: chains from the lanes' scan_in ports, scan_en timed in shift, port buffers in order, pclk balanced below its mux, hold in six sessions (795 buffers against 3143); scan shift failed on the scan_out port buffers
lane-07,ins_lane,6_final,0 (+5.0 sign-off SS),0,+2.8 (sign-off FF),0 (global route),0 router,2127.4,17512,17099,SIGNOFF PASS with --record; side pins out of the band; channel inputs keep the hold margin only
top-08,ins_top,6_final,0 (+138.3 flat SS),0,+7.3 func FF; -30.5 shift FF (sign-off),0 (global route),2 router violations (1 short),,,32969,grid-01 grid; chains from the lanes' scan ports; six hold sessions (1245 hold buffers); sign-off FAIL (see record)
top-09,ins_top,6_final,0 (+172.1 sign-off SS),0,-30.7 shift FF; -24.1 func FF (sign-off),0 (global route),0 router; 1897 corner-spacing markers after the ECO,,,,make signoff from a clean clone at 9d3a8e3 (12955 s): lane SIGNOFF PASS; top SIGNOFF FAIL (22 passed); flat timing fail; ECO extraction had dropped the router's patches
top-10,ins_top,6_final,0 (+174.7 sign-off and flat SS),0,+1.7 sign-off (all corners and modes); flat shift FF -3.8 (one path from u_lane1),0 (global route),0 router,,,34624,hold on the global routes (2895 hold buffers); Vt-swap ECO; chains end on reset flops; pclk branches split; see record
top-11,ins_top,6_final,0 (+174.7 sign-off and flat SS),0,+1.9 sign-off and flat (shift FF),0 (global route),0 router,,,34624,top-10 layout with the ECO of 34a3dc1 (clock leaf and the buffer above it to SLVT for a miss leaving a lane); make signoff in the working tree: 10 of 10 steps pass, both levels SIGNOFF PASS, flat timing pass
release-1,ins_top+ins_lane,6_final,0 (+174.7 sign-off and flat SS),0,+1.9 sign-off and flat (shift FF),0 (global route),0 router,,,34624,make signoff from a clean clone of 34a3dc1: exit 0 in 11803 s; 10 of 10 steps; ins_lane SIGNOFF PASS (27) and ins_top SIGNOFF PASS (29; lock not applicable in the clone); layouts identical to lane-07 and top-11
top-12,ins_top,6_final,0 (+172.7 SS at the tree; route not signed off),0,shift FF -10.9 after the ECO (6 pclk endpoints); func FF +4.0,0 (global route),0 router (231743 um of wire),,,32408,chains in leaf order; SRAM taps up the tree; clk_car/clk_q branches split; hold margins per class; 640 hold buffers; pclk registers lost 40 ps from global route to routed in shift; see record
top-13,ins_top,6_final,0 (+180.1 sign-off SS),0,+4.0 sign-off (func and shift FF); flat -1.1 (FF; lane1 into u_bond),0 (global route),0 router (231856 um of wire),,,32566,top-12 with pclk register data repaired to 45 ps on the global routes; 798 hold buffers; ins_lane SIGNOFF PASS; ins_top 29 passed, record failed (figures moved past 2%); flat timing failed (queue crossing skew 132 ps at SS, hold -1.1 ps FF)
top-14,ins_top,5_1_grt,0 (+110.5 SS at the global routes),0,hold repaired to the class margins (645 hold buffers),0 (global route),not routed,,,,SRAM taps kept within 65 ps of the other clock's registers; clk_q aligned 25 ps early (also in the target); lane output class 15 ps; pclk 45 ps in shift only; stopped after global routing: clk_s a buffer later and setup 37 ps lower than top-13; see record
top-15,ins_top,6_final,0 (+152.2 sign-off SS),0,+4.3 sign-off (func and shift FF); flat -0.0 (FF; lane1 into u_bond.te1[1]),0 (global route),1 router (M6 short with an obstruction; 231605 um of wire),,,32393,clk_q counted 25 ps late only when brought up; 621 hold buffers; crossing skew 48.4 / -68.3 ps at SS; signoff --record: SIGNOFF FAIL (27 passed; routing: 1 short; electrical: slew 0.379 ns on a port buffer net); lane output class empty (name escapes); see record
top-16,ins_top,6_final,0 (+153.5 sign-off SS),0,func FF +5.5 sign-off / +5.2 flat; shift FF -0.8 sign-off / -7.5 flat (u_lane1 into u_apb.u_status_sync.meta[1]),0 (global route),0 router (231585 um of wire),,,32383,lane-output hold class at work (404 endpoints; u_bond.te1 +5.2 ps flat); slew repaired again in the slow sessions on the global routes; 626 hold buffers; signoff --record: SIGNOFF FAIL (27 passed; slack: shift hold FF; electrical: 0.321 ns on the scan_in[7] port net); see record
top-17,ins_top,6_final,0 (+152.5 sign-off SS),0,+3.8 sign-off and flat (func and shift FF),0 (global route),0 router (230767 um of wire),4802.6,32135,32424,port buffers at their pins (65 moved); signoff --record: SIGNOFF FAIL (28 passed; electrical: 4 pins at 0.321 to 0.326 ns at SS); flat timing pass; see record
top-18,ins_top,6_final,0 (+152.5 sign-off SS),0,+3.8 sign-off and flat (func and shift FF),0 (global route),0 router (230767 um of wire),4802.6,32135,32424,top-17 with the slew ECO (20 drivers to a faster Vt); 613 hold buffers; 58.41 mW; signoff --record: SIGNOFF PASS (29 passed; lock included); flat timing pass; see record
release-1.1,ins_top+ins_lane,6_final,0 (+152.5 sign-off and flat SS),0,+3.8 sign-off and flat (func and shift FF),0 (global route),0 router,4802.6,32135,32424,make signoff from a clean clone of 815e4eb beside the locked limits: exit 0 in 12997 s; 10 of 10 steps; ins_lane SIGNOFF PASS (28) and ins_top SIGNOFF PASS (30); same layouts as lane-07 and top-18; 613 hold buffers; see record
lane-08,ins_lane,6_final,0 (+4.8 sign-off SS),0,+2.9 sign-off (func and shift FF),0 (incremental global route),0 router,2133.0,17626,17153,lock presence ECO on lane-07: 54 cells added; 0 moved; 123 nets rerouted; scan_en timed in shift; SIGNOFF PASS (29 passed; frozen and equiv included); see record
top-19,ins_top,6_final,0 (+152.7 sign-off SS),0,+5.5 sign-off (func and shift FF),0 (incremental global route),0 router (230893 um of wire),4803.2,31979,32431,lane pin buffers (2) and arbiter patch (5 cells) on top-18 with lane-08's views: 0 moved; 62 nets rerouted; 58.44 mW; make signoff in the working tree at ff8fa7f: 10 of 10 steps; ins_top SIGNOFF PASS (31 passed); see record
release-1.2,ins_top+ins_lane,6_final,0 (+152.7 sign-off and flat SS),0,+5.5 sign-off (func and shift FF),0 (incremental global route),0 router,4803.2,31979,32431,make signoff from a clean clone of 57ef0ba: make base (release 1.1 rebuilt from 815e4eb) then the lane and top ECOs and sign-off; exit 0 in 18118 s; 10 of 10 steps; ins_lane SIGNOFF PASS (29) and ins_top SIGNOFF PASS (31); --release passes at both levels; same layouts as lane-08 and top-19; see record
grade-01,ins_top+ins_lane,6_final,0 (+70.7 flat SS at 1200 MHz),0,not timed,n/a,n/a,4803.2,31979,32431,release 1.2's layouts (top-19 with lane-08) timed at both grades: worst flat setup +217.7 ps at 1100 MHz and +70.7 ps at 1200 MHz (clk_q>clk_car into u_bond); lane cfg_ budget re-split to 480 ps for the top; see record
rc-01,ins_top+ins_lane,6_final,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,estimate against extraction on release 1.1's layouts: routed trees 15 to 31 ps earlier than estimated (trunk capacitance); flow/lib/layer_rc.tcl proposed; see record
lane-09,ins_lane,6_final,0 (+2.9 sign-off SS at 1200 MHz),0,-1.8 sign-off FF (9 channel inputs),0,0 router,2145.3,17626,not kept,first pass at 1200 MHz with layer_rc and 154 ps on the channel path; sign-off 24 passed; hold on ch_ inputs missed; see record
lane-10,ins_lane,6_final,0 (+16.7 sign-off SS both grades),0,+6.4 sign-off FF,0,0 router,2146.9,17626,17220,170 ps on the channel path; ins_lane SIGNOFF PASS (28) and ins_lane_1200 27 passed with the record row missing (written then); 4.36 / 4.73 mW; see record
top-20,ins_top,5_2_route,0 (+18.6 at global route SS),0,+6.6 at global route,0,7 router (stuck; stopped),n/a,31987,not counted,first pass at 1200 MHz against lane-09's views; detailed route stayed at 7 violations inside the lanes' M6 bands (vias stacked through M6) and was stopped; see record
top-21,ins_top,6_final,0 (+71.2 flat and sign-off SS at 1200 MHz; +145.2 at 1100 MHz),0,-1.3 sign-off FF (one pclk scan link),0,0 router,4788.5,31979,32264,top-20 with route.tcl read before the global route and M7 kept from under the bands; flat crossings met at both grades; ins_top and ins_top_1200 28 passed each; slack (hold) and record (wire) failed; 58.57 / 63.80 mW; see record
top-22,ins_top,6_final,0 (+92.5 sign-off SS at 1200 MHz; +166.5 at 1100 MHz),0,+4.8 sign-off FF (shift),0,0 router,4774.4,31751,31961,RTL of ebdc589 (four reset and arbitration faults mended); ins_top and ins_top_1200 SIGNOFF PASS (29 each) and all 14 steps of scripts/signoff.sh; 58.58 / 63.81 mW; see record
top-23,ins_top,6_final,0 (+102.3 sign-off SS at 1200 MHz; +173.3 at 1100 MHz),0,+3.8 sign-off FF (shift),0,0 router,4791.4,32006,32379,RTL of c4ccb96 (commit acknowledge held and load closed until a fresh request sample after a stop of the divided clocks); ins_top and ins_top_1200 SIGNOFF PASS (29 each) and all 14 steps of scripts/signoff.sh; 58.52 / 63.75 mW; see record
release-1.3-02,ins_top,6_final,0 (+102.3 sign-off SS at 1200 MHz; +173.3 at 1100 MHz),0,+3.8 sign-off FF (shift),0,0 router,4791.4,32006,32379,release run of release 1.3: make signoff in a fresh clone of d80835d in 6727 s; all 14 steps pass; --release SIGNOFF PASS in all four configurations; make handoff passes (37 files); layouts equal top-23's; see record
