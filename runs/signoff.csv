name,figure,value
shp_bank,bench_commit_loop_cycles,10
shp_bank,bench_commit_loop_cycles_bank0,10
shp_bank,bench_commit_loop_cycles_bank1,10
shp_bank,bench_commit_loop_cycles_bank2,10
shp_bank,bench_commit_loop_cycles_bank3,10
shp_bank,bench_commit_loop_spread_cycles,0
shp_bank,bench_departure_interval_cycles,2.646
shp_bank,bench_departures_per_cycle_bank0,0.1
shp_bank,bench_departures_per_cycle_bank1,0.1
shp_bank,bench_departures_per_cycle_bank2,0.1
shp_bank,bench_departures_per_cycle_bank3,0.1
shp_bank,cell_area_um2,9707.22
shp_bank,core_area_um2,26261.5
shp_bank,die_area_um2,26613.2
shp_bank,excepted_endpoints,0
shp_bank,exceptions,4
shp_bank,hold_slack_ns,0.005235
shp_bank,period_ns,0.833
shp_bank,power_mw,135.914
shp_bank,setup_slack_ns,0.001493
shp_bank,synth_cells,53662
shp_bank,timed_endpoints,47058
shp_bank,wire_length_um,565661
shp_selector,bench_commit_loop_cycles,10
shp_selector,bench_commit_loop_cycles_bank0,10
shp_selector,bench_commit_loop_cycles_bank1,10
shp_selector,bench_commit_loop_cycles_bank2,10
shp_selector,bench_commit_loop_cycles_bank3,10
shp_selector,bench_commit_loop_spread_cycles,0
shp_selector,bench_departure_interval_cycles,2.646
shp_selector,bench_departures_per_cycle_bank0,0.1
shp_selector,bench_departures_per_cycle_bank1,0.1
shp_selector,bench_departures_per_cycle_bank2,0.1
shp_selector,bench_departures_per_cycle_bank3,0.1
shp_selector,bench_wide_departure_interval_cycles,2.911
shp_selector,cell_area_um2,5397.31
shp_selector,core_area_um2,7043.89
shp_selector,die_area_um2,7385.06
shp_selector,excepted_endpoints,0
shp_selector,exceptions,4
shp_selector,hold_slack_ns,0.006686
shp_selector,period_ns,0.833
shp_selector,power_mw,8.61658
shp_selector,setup_slack_ns,0.013167
shp_selector,synth_cells,27462
shp_selector,timed_endpoints,30724
shp_selector,wire_length_um,190836
shp_top,bench_commit_loop_cycles,10
shp_top,bench_commit_loop_cycles_bank0,10
shp_top,bench_commit_loop_cycles_bank1,10
shp_top,bench_commit_loop_cycles_bank2,10
shp_top,bench_commit_loop_cycles_bank3,10
shp_top,bench_commit_loop_spread_cycles,0
shp_top,bench_departure_interval_cycles,2.682
shp_top,bench_departures_per_cycle_bank0,0.1
shp_top,bench_departures_per_cycle_bank1,0.1
shp_top,bench_departures_per_cycle_bank2,0.1
shp_top,bench_departures_per_cycle_bank3,0.1
shp_top,bench_wide_departure_interval_cycles,2.928
shp_top,cell_area_um2,2003.64
shp_top,core_area_um2,135003
shp_top,die_area_um2,135805
shp_top,excepted_endpoints,1420
shp_top,exceptions,21
shp_top,hold_slack_ns,0.009249
shp_top,max_delays_ns,15.833
shp_top,period_ns,0.833
shp_top,power_mw,553.303
shp_top,setup_slack_ns,0.094204
shp_top,synth_cells,8722
shp_top,timed_endpoints,13463
shp_top,wire_length_um,162393
