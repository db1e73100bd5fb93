name,figure,value
station_correlator,bench_latency_cycles,8
station_correlator,bench_results_per_crossing,24
station_correlator,cell_area_um2,6773.1
station_correlator,core_area_um2,55351.6
station_correlator,die_area_um2,57526.5
station_correlator,excepted_endpoints,8200
station_correlator,exceptions,15
station_correlator,hold_slack_ns,0.001326
station_correlator,latency_spread_cycles,0
station_correlator,max_delays_ns,2.673
station_correlator,period_ns,0.891
station_correlator,power_mw,130.507
station_correlator,setup_slack_ns,0.012959
station_correlator,synth_cells,30502
station_correlator,timed_endpoints,43196
station_correlator,wire_length_um,745793
station_correlator_eco,bench_latency_cycles,8
station_correlator_eco,bench_results_per_crossing,24
station_correlator_eco,cell_area_um2,6774.19
station_correlator_eco,core_area_um2,55351.6
station_correlator_eco,die_area_um2,57526.5
station_correlator_eco,excepted_endpoints,8200
station_correlator_eco,exceptions,15
station_correlator_eco,hold_slack_ns,0.001176
station_correlator_eco,latency_spread_cycles,0
station_correlator_eco,max_delays_ns,2.673
station_correlator_eco,period_ns,0.891
station_correlator_eco,power_mw,130.637
station_correlator_eco,setup_slack_ns,0.008454
station_correlator_eco,synth_cells,30502
station_correlator_eco,timed_endpoints,43196
station_correlator_eco,wire_length_um,745828
