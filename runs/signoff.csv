name,figure,value
shp_bank,bench_commit_loop_cycles,10
shp_bank,bench_commit_loop_cycles_bank0,10
shp_bank,bench_commit_loop_cycles_bank1,10
shp_bank,bench_commit_loop_cycles_bank2,10
shp_bank,bench_commit_loop_cycles_bank3,10
shp_bank,bench_commit_loop_spread_cycles,0
shp_bank,bench_departure_interval_cycles,2.526
shp_bank,bench_departures_per_cycle_bank0,0.1
shp_bank,bench_departures_per_cycle_bank1,0.1
shp_bank,bench_departures_per_cycle_bank2,0.1
shp_bank,bench_departures_per_cycle_bank3,0.1
shp_bank,bench_wide_departure_interval_cycles,3.478
shp_bank,cell_area_um2,8974.27
shp_bank,core_area_um2,25310.9
shp_bank,die_area_um2,25656.1
shp_bank,excepted_endpoints,0
shp_bank,exceptions,4
shp_bank,hold_slack_ns,0.007157
shp_bank,period_ns,0.833
shp_bank,power_mw,133.045
shp_bank,setup_slack_ns,0.005101
shp_bank,synth_cells,49672
shp_bank,timed_endpoints,42944
shp_bank,wire_length_um,558512
shp_selector,bench_commit_loop_cycles,10
shp_selector,bench_commit_loop_cycles_bank0,10
shp_selector,bench_commit_loop_cycles_bank1,10
shp_selector,bench_commit_loop_cycles_bank2,10
shp_selector,bench_commit_loop_cycles_bank3,10
shp_selector,bench_commit_loop_spread_cycles,0
shp_selector,bench_departure_interval_cycles,2.526
shp_selector,bench_departures_per_cycle_bank0,0.1
shp_selector,bench_departures_per_cycle_bank1,0.1
shp_selector,bench_departures_per_cycle_bank2,0.1
shp_selector,bench_departures_per_cycle_bank3,0.1
shp_selector,bench_wide_departure_interval_cycles,3.478
shp_selector,cell_area_um2,3183.98
shp_selector,core_area_um2,4234.03
shp_selector,die_area_um2,4376.33
shp_selector,excepted_endpoints,0
shp_selector,exceptions,4
shp_selector,hold_slack_ns,0.009887
shp_selector,period_ns,0.833
shp_selector,power_mw,4.69327
shp_selector,setup_slack_ns,0.008369
shp_selector,synth_cells,14415
shp_selector,timed_endpoints,21490
shp_selector,wire_length_um,92545
shp_top,bench_commit_loop_cycles,10
shp_top,bench_commit_loop_cycles_bank0,10
shp_top,bench_commit_loop_cycles_bank1,10
shp_top,bench_commit_loop_cycles_bank2,10
shp_top,bench_commit_loop_cycles_bank3,10
shp_top,bench_commit_loop_spread_cycles,0
shp_top,bench_departure_interval_cycles,2.526
shp_top,bench_departures_per_cycle_bank0,0.1
shp_top,bench_departures_per_cycle_bank1,0.1
shp_top,bench_departures_per_cycle_bank2,0.1
shp_top,bench_departures_per_cycle_bank3,0.1
shp_top,bench_wide_departure_interval_cycles,3.478
shp_top,cell_area_um2,1894.57
shp_top,core_area_um2,130687
shp_top,die_area_um2,131476
shp_top,excepted_endpoints,1354
shp_top,exceptions,21
shp_top,hold_slack_ns,0.004633
shp_top,max_delays_ns,15.833
shp_top,period_ns,0.833
shp_top,power_mw,538.507
shp_top,setup_slack_ns,0.037272
shp_top,synth_cells,8669
shp_top,timed_endpoints,13235
shp_top,wire_length_um,150227
