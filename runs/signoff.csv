name,figure,value
station_correlator,bench_latency_cycles,8
station_correlator,bench_results_per_crossing,24
station_correlator,cell_area_um2,6329.56
station_correlator,core_area_um2,55360.6
station_correlator,die_area_um2,57535.7
station_correlator,excepted_endpoints,4114
station_correlator,exceptions,19
station_correlator,hold_slack_ns,0.000472
station_correlator,latency_spread_cycles,0
station_correlator,max_delays_ns,2.673
station_correlator,period_ns,0.891
station_correlator,power_mw,130.168
station_correlator,setup_slack_ns,0.003657
station_correlator,synth_cells,30408
station_correlator,timed_endpoints,73489
station_correlator,wire_length_um,734919
station_correlator_eco,bench_latency_cycles,8
station_correlator_eco,bench_results_per_crossing,24
station_correlator_eco,cell_area_um2,6332.08
station_correlator_eco,core_area_um2,55360.6
station_correlator_eco,die_area_um2,57535.7
station_correlator_eco,excepted_endpoints,4114
station_correlator_eco,exceptions,19
station_correlator_eco,hold_slack_ns,0.000874
station_correlator_eco,latency_spread_cycles,0
station_correlator_eco,max_delays_ns,2.673
station_correlator_eco,period_ns,0.891
station_correlator_eco,power_mw,130.296
station_correlator_eco,setup_slack_ns,0.010431
station_correlator_eco,synth_cells,30408
station_correlator_eco,timed_endpoints,73489
station_correlator_eco,wire_length_um,735013
station_correlator_sector_enable,bench_latency_cycles,8
station_correlator_sector_enable,bench_results_per_crossing,24
station_correlator_sector_enable,cell_area_um2,6353.15
station_correlator_sector_enable,core_area_um2,55360.6
station_correlator_sector_enable,die_area_um2,57535.7
station_correlator_sector_enable,excepted_endpoints,4114
station_correlator_sector_enable,exceptions,19
station_correlator_sector_enable,hold_slack_ns,0.00108
station_correlator_sector_enable,latency_spread_cycles,0
station_correlator_sector_enable,max_delays_ns,2.673
station_correlator_sector_enable,period_ns,0.891
station_correlator_sector_enable,power_mw,130.338
station_correlator_sector_enable,setup_slack_ns,0.006932
station_correlator_sector_enable,synth_cells,29746
station_correlator_sector_enable,timed_endpoints,73657
station_correlator_sector_enable,wire_length_um,740717
