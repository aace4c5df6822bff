name,figure,value
lodestar,bench_full_rate_pct,100
lodestar,cell_area_um2,1.63172e+06
lodestar,core_area_um2,3.96723e+06
lodestar,die_area_um2,7.57901e+06
lodestar,excepted_endpoints,796
lodestar,exceptions,20
lodestar,hold_slack_ns,0.028937
lodestar,max_delays_ns,8.573
lodestar,period_ns,8.573
lodestar,power_mw,90.2998
lodestar,setup_slack_ns,0.026844
lodestar,synth_cells,89747
lodestar,timed_endpoints,163232
lodestar,wire_length_um,5.76549e+06
