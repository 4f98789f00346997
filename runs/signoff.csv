name,figure,value
pcec,bench_cycles_per_output,8
pcec,bench_handover_cycles,51
pcec,bench_latency_cycles,9
pcec,cell_area_um2,1.00403e+06
pcec,core_area_um2,3.28193e+06
pcec,die_area_um2,3.32861e+06
pcec,excepted_endpoints,675
pcec,exceptions,13
pcec,hold_slack_ns,0.070897
pcec,max_delays_ns,28
pcec,period_ns,8.62
pcec,power_mw,16.0745
pcec,setup_slack_ns,0.485186
pcec,synth_cells,58718
pcec,timed_endpoints,28688
pcec,wire_length_um,3.3501e+06
pcec_echo,bench_cycles_per_output,8
pcec_echo,bench_handover_cycles,51
pcec_echo,bench_latency_cycles,9
pcec_echo,cell_area_um2,1.01655e+06
pcec_echo,core_area_um2,3.28193e+06
pcec_echo,die_area_um2,3.32861e+06
pcec_echo,excepted_endpoints,681
pcec_echo,exceptions,15
pcec_echo,hold_slack_ns,0.07074
pcec_echo,max_delays_ns,28
pcec_echo,period_ns,8.62
pcec_echo,power_mw,16.1769
pcec_echo,setup_slack_ns,0.446423
pcec_echo,synth_cells,59370
pcec_echo,timed_endpoints,44039
pcec_echo,wire_length_um,3.45093e+06
pcec_eco,bench_cycles_per_output,8
pcec_eco,bench_handover_cycles,51
pcec_eco,bench_latency_cycles,9
pcec_eco,cell_area_um2,1.00421e+06
pcec_eco,core_area_um2,3.28193e+06
pcec_eco,die_area_um2,3.32861e+06
pcec_eco,excepted_endpoints,675
pcec_eco,exceptions,13
pcec_eco,hold_slack_ns,0.070897
pcec_eco,max_delays_ns,28
pcec_eco,period_ns,8.62
pcec_eco,power_mw,16.0766
pcec_eco,setup_slack_ns,0.485318
pcec_eco,synth_cells,58595
pcec_eco,timed_endpoints,28688
pcec_eco,wire_length_um,3.35432e+06
pcec_hold,bench_cycles_per_output,8
pcec_hold,bench_handover_cycles,51
pcec_hold,bench_latency_cycles,9
pcec_hold,cell_area_um2,1.01623e+06
pcec_hold,core_area_um2,3.28193e+06
pcec_hold,die_area_um2,3.32861e+06
pcec_hold,excepted_endpoints,679
pcec_hold,exceptions,15
pcec_hold,hold_slack_ns,0.07074
pcec_hold,max_delays_ns,28
pcec_hold,period_ns,8.62
pcec_hold,power_mw,16.169
pcec_hold,setup_slack_ns,0.446424
pcec_hold,synth_cells,59356
pcec_hold,timed_endpoints,44014
pcec_hold,wire_length_um,3.4499e+06
pcec_link,bench_cycles_per_output,8
pcec_link,bench_handover_cycles,51
pcec_link,bench_latency_cycles,9
pcec_link,cell_area_um2,1.0177e+06
pcec_link,core_area_um2,3.28193e+06
pcec_link,die_area_um2,3.32861e+06
pcec_link,excepted_endpoints,681
pcec_link,exceptions,15
pcec_link,hold_slack_ns,0.069658
pcec_link,max_delays_ns,28
pcec_link,period_ns,8.62
pcec_link,power_mw,16.1898
pcec_link,setup_slack_ns,0.446346
pcec_link,synth_cells,59737
pcec_link,timed_endpoints,44047
pcec_link,wire_length_um,3.50255e+06
pcec_metal,bench_cycles_per_output,8
pcec_metal,bench_handover_cycles,51
pcec_metal,bench_latency_cycles,9
pcec_metal,cell_area_um2,1.00494e+06
pcec_metal,core_area_um2,3.28193e+06
pcec_metal,die_area_um2,3.32861e+06
pcec_metal,excepted_endpoints,677
pcec_metal,exceptions,13
pcec_metal,hold_slack_ns,0.055577
pcec_metal,max_delays_ns,28
pcec_metal,period_ns,8.62
pcec_metal,power_mw,16.1284
pcec_metal,setup_slack_ns,0.48488
pcec_metal,synth_cells,59045
pcec_metal,timed_endpoints,28689
pcec_metal,wire_length_um,3.40862e+06
