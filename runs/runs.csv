run,level,stage reached,WNS ns,TNS ns,hold ns,overflow,DRC count,area um2,commit or note
chip_place_0,scn_chip,placement,-0.063,-0.368,-0.291,,,7768247,before scan; rst_n chained by repair
chip_place_1,scn_chip,global route,-1.499,-27.935,-0.706,134222,,7945706,scan and reset trees; +0.916 at placement; inner channels 200 um
chip_route_1,scn_chip,global route,+0.571,0.000,-0.703,22564,,7928068,inner channels 400 um; +0.846 at placement
lane_place_1,scn_lane,global route,+1.499,0.000,+0.332,6,,129824,scan and reset trees; +1.598 at placement
chip_place_2,scn_chip,global route,+0.226,0.000,-0.708,33478,,7620008,three lanes with per-corner lane views; +1.000 at placement (commit 41e424d)
