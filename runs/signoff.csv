name,figure,value
mrc_branch,bench_br_latency,11
mrc_branch,bench_full_rate_end_ns,75080.5
mrc_branch,cell_area_um2,396388
mrc_branch,core_area_um2,1.33903e+06
mrc_branch,die_area_um2,1.35711e+06
mrc_branch,excepted_endpoints,6698
mrc_branch,exceptions,10
mrc_branch,hold_slack_ns,0.164877
mrc_branch,max_delays_ns,25
mrc_branch,period_ns,8.51
mrc_branch,power_mw,24.881
mrc_branch,setup_slack_ns,0
mrc_branch,synth_cells,23834
mrc_branch,timed_endpoints,16384
mrc_branch,wire_length_um,1.04639e+06
mrc_top,bench_idle_end_ns,10787.4
mrc_top,bench_idle_start_ns,575.4
mrc_top,bench_symbols_per_kcycle,212.77
mrc_top,cell_area_um2,111959
mrc_top,core_area_um2,6.36812e+06
mrc_top,die_area_um2,1.06998e+07
mrc_top,excepted_endpoints,1530
mrc_top,exceptions,11
mrc_top,hold_slack_ns,0.150838
mrc_top,max_delays_ns,48.51
mrc_top,multicycles,-1
mrc_top,period_ns,8.51
mrc_top,power_mw,131.95
mrc_top,setup_slack_ns,1.06716
mrc_top,synth_cells,6665
mrc_top,timed_endpoints,4814
mrc_top,wire_length_um,456850
