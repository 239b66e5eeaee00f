name,figure,value
zionsville,bench_cycles,165478
zionsville,bench_peak_end_ns,1.60222e+06
zionsville,bench_peak_start_ns,237425
zionsville,bench_strip_cycles,5059
zionsville,cell_area_um2,1.14621e+06
zionsville,core_area_um2,7.90914e+06
zionsville,die_area_um2,1.21801e+07
zionsville,excepted_endpoints,11498
zionsville,exceptions,15
zionsville,hold_slack_ns,-0.053587
zionsville,max_delays_ns,10
zionsville,period_ns,10
zionsville,power_mw,96.7419
zionsville,setup_slack_ns,0.074381
zionsville,synth_cells,111878
zionsville,timed_endpoints,74571
zionsville,wire_length_um,4.96119e+06
