name,figure,value
lodestar,bench_full_rate_pct,100
lodestar,cell_area_um2,1.5992e+06
lodestar,core_area_um2,3.96723e+06
lodestar,die_area_um2,7.57901e+06
lodestar,excepted_endpoints,800
lodestar,exceptions,19
lodestar,hold_slack_ns,0.044442
lodestar,max_delays_ns,8.573
lodestar,period_ns,8.573
lodestar,power_mw,78.9932
lodestar,setup_slack_ns,0.110126
lodestar,synth_cells,94114
lodestar,timed_endpoints,195966
lodestar,wire_length_um,6.20002e+06
