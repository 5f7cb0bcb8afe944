name,figure,value
scn_chip,bench_sweep_cycles,2467
scn_chip,cell_area_um2,1.21439e+06
scn_chip,core_area_um2,1.42309e+07
scn_chip,die_area_um2,2.00024e+07
scn_chip,excepted_endpoints,1274
scn_chip,exceptions,15
scn_chip,hold_slack_ns,0.034891
scn_chip,max_delays_ns,11.428
scn_chip,period_ns,11.428
scn_chip,power_mw,77.4419
scn_chip,setup_slack_ns,1.07475
scn_chip,synth_cells,51399
scn_chip,timed_endpoints,61940
scn_chip,wire_length_um,9.34814e+06
scn_chip_eco,bench_sweep_cycles,2467
scn_chip_eco,cell_area_um2,1.20017e+06
scn_chip_eco,core_area_um2,1.42309e+07
scn_chip_eco,die_area_um2,2.00024e+07
scn_chip_eco,excepted_endpoints,1269
scn_chip_eco,exceptions,17
scn_chip_eco,hold_slack_ns,0.056836
scn_chip_eco,max_delays_ns,11.428
scn_chip_eco,period_ns,11.428
scn_chip_eco,power_mw,79.3609
scn_chip_eco,setup_slack_ns,0.97514
scn_chip_eco,synth_cells,50653
scn_chip_eco,timed_endpoints,61220
scn_chip_eco,wire_length_um,8.91664e+06
scn_lane,bench_sweep_cycles,2467
scn_lane,cell_area_um2,137677
scn_lane,core_area_um2,298716
scn_lane,die_area_um2,327880
scn_lane,excepted_endpoints,0
scn_lane,exceptions,4
scn_lane,hold_slack_ns,0.113974
scn_lane,period_ns,11.428
scn_lane,power_mw,5.35049
scn_lane,setup_slack_ns,1.65274
scn_lane,synth_cells,5324
scn_lane,timed_endpoints,8298
scn_lane,wire_length_um,234093
