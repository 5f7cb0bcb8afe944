run,level,stage reached,WNS ns,TNS ns,hold ns,overflow,overflow Metal2,overflow Metal3,overflow Metal4,overflow Metal5,DRC count,area um2,commit or note
chip_place_0,scn_chip,placement,-0.063,-0.368,-0.291,,,,,,,7768247,before scan; rst_n chained by repair
chip_place_1,scn_chip,global route,-1.499,-27.935,-0.706,134222,,,,,,7945706,scan and reset trees; +0.916 at placement; inner channels 200 um
chip_route_1,scn_chip,global route,+0.571,0.000,-0.703,22564,,,,,,7928068,inner channels 400 um; +0.846 at placement
lane_place_1,scn_lane,global route,+1.499,0.000,+0.332,6,,,,,,129824,scan and reset trees; +1.598 at placement
chip_place_2,scn_chip,global route,+0.226,0.000,-0.708,33478,,,,,,7620008,three lanes with per-corner lane views; +1.000 at placement (commit 41e424d)
chip_route_2a,scn_chip,global route,-0.454,-0.454,-0.699,20344,,,,,,7623528,start of chip_route_2 (f532695); +0.668 at placement; reset tree 38 levels and scan enable 17
chip_route_2b,scn_chip,global route,+1.281,0.000,-0.708,13506,,,,,,7617940,trees and DOUT nets kept from repair; reset tree 12 levels and scan enable 5; +1.657 at placement
chip_route_2c,scn_chip,global route,+0.886,0.000,-0.719,4388,,,,,,7614665,inner channels 500 um and outer 173 um; +0.614 at placement
chip_route_2d,scn_chip,global route,+1.130,0.000,-0.707,3660,,,,,,7615944,sample port regions leave out the lanes' columns; reset tree 11 levels and scan enable 5; +1.077 at placement
lane_route_2,scn_lane,global route,+1.503,0.000,+0.327,5,,,,,,128066,trees kept from repair (4 levels each); +1.609 at placement
lane_route_3,scn_lane,GDS,+1.718,0.000,+0.101,,,,,,0,135973,"tree, route, fill, views (commit 333c465); sign-off figures; whole sign-off PASS (runs/signoff_lane_1.rst)"
chip_cts_1,scn_chip,clock tree,,,,,,,,,,,"tree from the clk pad alone: 21 levels, 2426 buffers, latency 2.42 to 4.12 ns (runs/layout_1.rst)"
chip_cts_3,scn_chip,clock tree,,,,,,,,,,,"trunk, gate and SRAM taps: trunk end 2.27 ns, read registers 0.2 to 0.5 ns after the ungated ones (runs/layout_1.rst)"
chip_final_1,scn_chip,detailed route,+1.205,0.000,+0.081,,,,,,0,,"first clean run on own extraction, 3.7 mm core (commit 09f437a)"
chip_final_3,scn_chip,GDS,+1.681,0.000,+0.073,16952,,,,,0,7707080,"frozen outline 3772 um core (commit 181e9c7); own extraction; overflow of the last global route, closed by detailed routing"
chip_final_4,scn_chip,GDS,+0.136,0.000,+0.050,,,,,,0,,"bond pads in the netlist, widest fill cells first, bar fill (commit be6ba4f); own extraction, flat timing; CI rebuilt the same DEF"
chip_route_3a,scn_chip,global route,+0.908,0.000,-0.099,4396,,,,,,,"channels 200 um, 120 um above the lanes, DCLK strips (runs/floorplan_3.rst)"
chip_route_3b,scn_chip,global route,+1.410,0.000,-0.031,2326,,,,,,,3a without the crossbar region
chip_route_3c,scn_chip,global route,+1.470,0.000,-0.002,2650,,,,,,,"channels 250 um, 90 um above the lanes"
chip_route_3d,scn_chip,global route,+1.377,0.000,-0.069,1480,,,,,,,"channels 250 um, 120 um above the lanes, hub 234 um; kept"
chip_route_3e,scn_chip,placement,,,,,,,,,,,3d with 60 um register strips and lanes 16 um lower; DPL-0036
chip_route_3f,scn_chip,global route,+1.422,0.000,+0.034,9217,,,,,,,3d with 60 um register strips
chip_route_3g,scn_chip,global route,+1.290,0.000,-0.124,1534,,,,,,,"lane band 560 um, channels 240 um"
chip_route_3h,scn_chip,global route,+1.395,0.000,+0.015,2172,,,,,,,"channel C 280 um, channel A 200 um"
chip_route_3i,scn_chip,global route,+1.201,0.000,-0.023,1228,,,,,,,3d with Metal3 adjustment 0.40; comparison only
chip_final_5,scn_chip,GDS,+0.489,0.000,+0.026,1499,,,,,0,7707700,"floorplan 3d, chains by branch, balanced tree, electrical stage (working tree on top of f3c5d1a); flat timing; overflow of the route stage's global route"
chip_final_6,scn_chip,detailed route,+0.397,0.000,+0.027,,,,,,0,,"rst_n driven from its pad, lockups by their launching flops, clock fanout split, routed hold margin 0.1 (commit 52248d2); flat timing; sign-off --only slack: recovery -0.809 in shift (fix4_se)"
chip_final_7,scn_chip,detailed route,,,,,,,,,0,,"no tap from a full tree net (commit 203bd89); sign-off --only: recovery passes, 3 SRAM inputs -0.005 hold, 2 antenna nets (fix5_se)"
chip_final_8,scn_chip,GDS,,,+0.049,1041,404,427,114,96,0,,"hold repair in every electrical round, diodes within 20% of the antenna rule (commit 884e006); sign-off --only: antenna, slack 49/49, electrical, clocks, routing, power 76.67 mW pass (a_rec)"
chip_final_9,scn_chip,GDS,,,+0.055,1041,404,427,114,96,0,,electrical rounds reroute only nets whose pins changed (f48ed60 without the rst_n hold); clock spread 0.717; recovery -1.162 in shift (b_rec)
chip_final_10,scn_chip,GDS,+0.386,0.000,+0.052,1041,404,427,114,96,0,,"rst_n trunk held out of the electrical rounds (commit f48ed60); sign-off --only slack, antenna, electrical, clocks pass (c_se); the release run rebuilds this layout"
release_2,scn_chip,GDS,+0.386,0.000,+0.052,1041,404,427,114,96,0,1181296,"make signoff --release on a clean clone of 044309d (layout of f48ed60): SIGNOFF PASS scn_chip and scn_lane, own scripts pass; release 1.0"
chip_route_o1,scn_chip,global route,,,,604,326,205,40,33,,,"bank ties held in their regions, port regions above the DCLK strips (trial 2 of overflow_1) in the flow"
chip_route_r1,scn_chip,global route,,,,595,268,249,25,53,,,o1 with spares and decap
chip_route_D,scn_chip,global route,,,,256,122,96,12,26,,,r1 with rail vias of four cuts a layer (overflow_2)
chip_route_E,scn_chip,global route,,,,292,76,171,2,43,,,r1 with rail vias of two cuts a layer
release_3,scn_chip,GDS,+0.832,0.000,+0.056,256,122,96,12,26,0,1200168,make signoff --release on a clean clone of c23471c beside the lock (layout of 07dc52e): SIGNOFF PASS scn_chip and scn_lane; decap-report and route-overflow missed (listed); release 1.1
eco_whole,scn_chip_eco,GDS,+0.975,0.000,+0.057,256,122,96,12,26,,1200168,"signoff run scn_chip_eco.toml -j 5 --record on the ECO layout of f40320d: 30 passed, drc failed (two decks killed for memory); release 1.2 ECO"
fp1,scn_chip,global route,-0.988,-62.533,,48531,26179,10696,7606,3680,,,"2.0 floorplan plan: inner channels 669 um, lane band 560, channels 235, lanes 820 um wide and spread, correlator registers in a region over the hub band (Floorplan 4)"
v1b,scn_chip,global route,+0.884,0.000,,2696,277,1823,49,547,,,fp1 without the correlator region (Floorplan 4)
v1c,scn_chip,global route,,,,75152,50145,4948,17889,2108,,,fp1 with the correlator region above the hub band (Floorplan 4)
v2a,scn_chip,global route,+0.114,0.000,,481,98,292,11,80,,,v1b with the rows above the lanes kept free of cells (Floorplan 4)
v4,scn_chip,global route,+0.882,0.000,,383,93,228,7,55,,,v2a with decap abutting the logic and a lane of 1020 x 321 um (Floorplan 4)
v5,scn_chip,global route,+0.882,0.000,,344,89,183,10,62,,,v4 with decap in up to 95% of free slots; the flow's floorplan for 2.0 (Floorplan 4)
v6,scn_chip,global route,+0.882,0.000,,344,89,183,10,62,,,v5 with decap placed to its own estimated budget (Floorplan 4)
v7,scn_chip,global route,+0.882,0.000,,344,89,183,10,62,,,v6 with decap placed to the budget from v6's sign-off power (Floorplan 4)
v8,scn_chip,global route,+0.882,0.000,,344,89,183,10,62,,,v7 with decap zones for the clock trunk's buffers in the outer channels; the flow at this commit (Floorplan 4)
v9,scn_chip,global route,+0.679,0.000,,262,60,162,2,38,,,"v8 with the SPI slave registers in a region at the west end of the hub band; the hub followed them west; electrical stage failed to legalise (DPL-0038, 376 sites short) with v6's budget (Floorplan 4)"
base_2_0,scn_chip,electrical,,,,493,173,240,8,72,,,"flow of da92a3a on release 2.0's sources; electrical stage failed to legalise 288 hold buffers at the sample pins (DPL-0038, 161 sites short) (Release 2.0 fixes, layout and sign-off)"
s100,scn_chip,final,,,,493,173,240,8,72,,,"base with decap in every free slot and decap cleared round the electrical stage's new cells; flat timing passes; decap misses the east inner channel only (60.8 mV)"
r1,scn_chip,final,,,,287,30,186,3,68,,,"release 2.0's fixed sources (58c6a17's predecessor e14a2b1); decap passes in all 16 regions; sign-off recovery -1.146 ns in shift mode, lockup clock slew 205 ps, scan enable slew; shift spread 1.271 ns"
r2,scn_chip,final,,,,218,69,114,3,32,,,"ports' test-mode reset from the pad (58c6a17); recovery met; lockup_1 clock slew 189 ps; u_bank_04 SRAM clock lead 0.709 ns"
r6,scn_chip,final,,,,218,69,114,3,32,,,"r2's eco stage with lockup clock buffers, scan enable buf_1 sizing and SRAM clock trims (8539a41); sign-off slack, clocks and electrical pass; decap misses east 64.0, row C 64.5, lane 0 60.5 mV"
