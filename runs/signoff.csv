name,figure,value
lodestar,bench_full_rate_pct,100
lodestar,cell_area_um2,1.5977e+06
lodestar,core_area_um2,3.96723e+06
lodestar,die_area_um2,7.57901e+06
lodestar,excepted_endpoints,804
lodestar,exceptions,19
lodestar,hold_slack_ns,0.050476
lodestar,max_delays_ns,8.573
lodestar,period_ns,8.573
lodestar,power_mw,78.9967
lodestar,setup_slack_ns,0.066771
lodestar,synth_cells,94114
lodestar,timed_endpoints,195968
lodestar,wire_length_um,6.19115e+06
