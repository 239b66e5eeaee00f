name,figure,value
zionsville,bench_cycles,165682
zionsville,bench_peak_end_ns,1.60222e+06
zionsville,bench_peak_start_ns,237425
zionsville,bench_strip_cycles,5059
zionsville,cell_area_um2,1.1411e+06
zionsville,core_area_um2,7.73997e+06
zionsville,die_area_um2,1.19716e+07
zionsville,excepted_endpoints,11634
zionsville,exceptions,15
zionsville,hold_slack_ns,0.012982
zionsville,max_delays_ns,10
zionsville,period_ns,10
zionsville,power_mw,87.3336
zionsville,setup_slack_ns,0.270077
zionsville,synth_cells,112302
zionsville,timed_endpoints,74979
zionsville,wire_length_um,5.05434e+06
zionsville-restart,bench_cycles,166082
zionsville-restart,bench_peak_end_ns,1.60622e+06
zionsville-restart,bench_peak_start_ns,241425
zionsville-restart,bench_strip_cycles,5059
zionsville-restart,cell_area_um2,1.17065e+06
zionsville-restart,core_area_um2,7.73997e+06
zionsville-restart,die_area_um2,1.19716e+07
zionsville-restart,excepted_endpoints,11744
zionsville-restart,exceptions,15
zionsville-restart,hold_slack_ns,0.023781
zionsville-restart,max_delays_ns,10
zionsville-restart,period_ns,10
zionsville-restart,power_mw,87.6805
zionsville-restart,setup_slack_ns,0.106799
zionsville-restart,synth_cells,112636
zionsville-restart,timed_endpoints,75195
zionsville-restart,wire_length_um,5.32312e+06
