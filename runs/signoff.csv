name,figure,value
pcec,bench_cycles_per_output,8
pcec,bench_handover_cycles,53
pcec,bench_latency_cycles,9
pcec,cell_area_um2,839332
pcec,core_area_um2,3.28193e+06
pcec,die_area_um2,3.32861e+06
pcec,excepted_endpoints,599
pcec,exceptions,13
pcec,hold_slack_ns,0.078811
pcec,max_delays_ns,28
pcec,period_ns,8.62
pcec,power_mw,20.0723
pcec,setup_slack_ns,0.326955
pcec,synth_cells,47956
pcec,timed_endpoints,24214
pcec,wire_length_um,2.6229e+06
