name,figure,value
zionsville,bench_cycles,165478
zionsville,bench_peak_end_ns,1.60222e+06
zionsville,bench_peak_start_ns,237425
zionsville,bench_strip_cycles,5059
zionsville,cell_area_um2,1.12782e+06
zionsville,core_area_um2,7.57262e+06
zionsville,die_area_um2,1.17649e+07
zionsville,excepted_endpoints,11448
zionsville,exceptions,15
zionsville,hold_slack_ns,0.023739
zionsville,max_delays_ns,10
zionsville,period_ns,10
zionsville,power_mw,93.4309
zionsville,setup_slack_ns,-0.533659
zionsville,synth_cells,111735
zionsville,timed_endpoints,74108
zionsville,wire_length_um,4.81725e+06
