name,figure,value
wme,bench_latency_cycles,18
wme,bench_throughput_pct,100
wme,cell_area_um2,674977
wme,core_area_um2,2.00374e+06
wme,die_area_um2,2.0668e+06
wme,excepted_endpoints,6944
wme,exceptions,10
wme,hold_slack_ns,0.044013
wme,max_delays_ns,70.667
wme,period_ns,6.667
wme,power_mw,8.13274
wme,setup_slack_ns,0.32742
wme,synth_cells,37504
wme,timed_endpoints,33008
wme,wire_length_um,1.99984e+06
wme_metal_trial,bench_latency_cycles,18
wme_metal_trial,bench_throughput_pct,100
wme_metal_trial,cell_area_um2,667801
wme_metal_trial,core_area_um2,2.00374e+06
wme_metal_trial,die_area_um2,2.0668e+06
wme_metal_trial,excepted_endpoints,6904
wme_metal_trial,exceptions,10
wme_metal_trial,hold_slack_ns,0.082596
wme_metal_trial,max_delays_ns,70.667
wme_metal_trial,period_ns,6.667
wme_metal_trial,power_mw,8.05999
wme_metal_trial,setup_slack_ns,0.429274
wme_metal_trial,synth_cells,37334
wme_metal_trial,timed_endpoints,32907
wme_metal_trial,wire_length_um,1.99307e+06
