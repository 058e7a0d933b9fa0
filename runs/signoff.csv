name,figure,value
alstonite_dmc,bench_burst_interval_cycles,4.17
alstonite_dmc,cell_area_um2,1.43442e+06
alstonite_dmc,core_area_um2,3.22541e+06
alstonite_dmc,die_area_um2,3.30405e+06
alstonite_dmc,excepted_endpoints,436
alstonite_dmc,exceptions,13
alstonite_dmc,hold_slack_ns,0.100286
alstonite_dmc,max_delays_ns,5.5
alstonite_dmc,period_ns,7.2727
alstonite_dmc,power_mw,145.939
alstonite_dmc,setup_slack_ns,0.012202
alstonite_dmc,synth_cells,130229
alstonite_dmc,timed_endpoints,48769
alstonite_dmc,wire_length_um,5.18688e+06
