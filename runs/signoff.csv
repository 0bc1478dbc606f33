name,figure,value
wme,bench_latency_cycles,18
wme,bench_throughput_pct,100
wme,cell_area_um2,643491
wme,core_area_um2,2.00374e+06
wme,die_area_um2,2.0668e+06
wme,excepted_endpoints,6562
wme,exceptions,10
wme,hold_slack_ns,0.080033
wme,max_delays_ns,71.407
wme,period_ns,7.407
wme,power_mw,24.5013
wme,setup_slack_ns,0.257929
wme,synth_cells,36536
wme,timed_endpoints,29731
wme,wire_length_um,1.88299e+06
