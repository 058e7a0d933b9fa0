name,figure,value
alstonite_dmc,bench_burst_interval_cycles,4.15
alstonite_dmc,cell_area_um2,1.50244e+06
alstonite_dmc,core_area_um2,3.22541e+06
alstonite_dmc,die_area_um2,3.30405e+06
alstonite_dmc,excepted_endpoints,436
alstonite_dmc,exceptions,13
alstonite_dmc,hold_slack_ns,0.069096
alstonite_dmc,max_delays_ns,5.5
alstonite_dmc,period_ns,7.2727
alstonite_dmc,power_mw,150.828
alstonite_dmc,setup_slack_ns,0.201392
alstonite_dmc,synth_cells,144302
alstonite_dmc,timed_endpoints,50670
alstonite_dmc,wire_length_um,5.86848e+06
alstonite_dmc_eco1,bench_burst_interval_cycles,4.15
alstonite_dmc_eco1,cell_area_um2,1.46631e+06
alstonite_dmc_eco1,core_area_um2,3.22541e+06
alstonite_dmc_eco1,die_area_um2,3.30405e+06
alstonite_dmc_eco1,excepted_endpoints,436
alstonite_dmc_eco1,exceptions,13
alstonite_dmc_eco1,hold_slack_ns,0.072872
alstonite_dmc_eco1,max_delays_ns,5.5
alstonite_dmc_eco1,period_ns,7.2727
alstonite_dmc_eco1,power_mw,147.858
alstonite_dmc_eco1,setup_slack_ns,0.210848
alstonite_dmc_eco1,synth_cells,131520
alstonite_dmc_eco1,timed_endpoints,49195
alstonite_dmc_eco1,wire_length_um,5.25193e+06
