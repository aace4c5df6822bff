name,figure,value
lodestar,bench_full_rate_pct,100
lodestar,cell_area_um2,1.51819e+06
lodestar,core_area_um2,3.96723e+06
lodestar,die_area_um2,7.57901e+06
lodestar,excepted_endpoints,796
lodestar,exceptions,20
lodestar,hold_slack_ns,0.03975
lodestar,max_delays_ns,8.573
lodestar,period_ns,8.573
lodestar,power_mw,83.5936
lodestar,setup_slack_ns,-0.320269
lodestar,synth_cells,89747
lodestar,timed_endpoints,161744
lodestar,wire_length_um,5.746e+06
