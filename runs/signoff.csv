name,figure,value
scn_lane,bench_sweep_cycles,2467
scn_lane,cell_area_um2,135973
scn_lane,core_area_um2,190566
scn_lane,die_area_um2,210587
scn_lane,excepted_endpoints,0
scn_lane,exceptions,4
scn_lane,hold_slack_ns,0.100628
scn_lane,period_ns,11.428
scn_lane,power_mw,5.29119
scn_lane,setup_slack_ns,1.71811
scn_lane,synth_cells,5421
scn_lane,timed_endpoints,8298
scn_lane,wire_length_um,228518
