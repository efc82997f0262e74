name,figure,value
tte_peer,bench_dropped_samples,0
tte_peer,bench_sustained_samples,4189
tte_peer,cell_area_um2,5846.57
tte_peer,core_area_um2,9557.19
tte_peer,die_area_um2,10159.1
tte_peer,excepted_endpoints,3016
tte_peer,exceptions,28
tte_peer,hold_slack_ns,0.004357
tte_peer,max_delays_ns,1.4115
tte_peer,period_ns,0.941
tte_peer,power_mw,13.0988
tte_peer,setup_slack_ns,0.014185
tte_peer,synth_cells,38571
tte_peer,timed_endpoints,21146
tte_peer,wire_length_um,166515
tte_top,bench_dropped_samples_top,0
tte_top,bench_peer_update_cycles,8
tte_top,bench_report_to_correction_cycles,16
tte_top,cell_area_um2,8607.04
tte_top,core_area_um2,108371
tte_top,die_area_um2,111237
tte_top,excepted_endpoints,7594
tte_top,exceptions,26
tte_top,hold_slack_ns,0.004003
tte_top,max_delays_ns,0.941
tte_top,period_ns,0.941
tte_top,power_mw,142.265
tte_top,setup_slack_ns,0.009725
tte_top,synth_cells,52171
tte_top,timed_endpoints,46242
tte_top,wire_length_um,576317
