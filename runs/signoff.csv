name,figure,value
wme,bench_latency_cycles,18
wme,bench_throughput_pct,100
wme,cell_area_um2,656971
wme,core_area_um2,2.00374e+06
wme,die_area_um2,2.0668e+06
wme,excepted_endpoints,6560
wme,exceptions,10
wme,hold_slack_ns,0.054579
wme,max_delays_ns,70.667
wme,period_ns,6.667
wme,power_mw,29.8682
wme,setup_slack_ns,0.281096
wme,synth_cells,37247
wme,timed_endpoints,32033
wme,wire_length_um,1.90475e+06
