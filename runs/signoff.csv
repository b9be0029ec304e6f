name,figure,value
mrc_branch,bench_br_latency,11
mrc_branch,cell_area_um2,395178
mrc_branch,core_area_um2,1.28866e+06
mrc_branch,die_area_um2,1.3064e+06
mrc_branch,excepted_endpoints,6694
mrc_branch,exceptions,10
mrc_branch,hold_slack_ns,0.054073
mrc_branch,max_delays_ns,25
mrc_branch,period_ns,8.51
mrc_branch,power_mw,24.9886
mrc_branch,setup_slack_ns,0
mrc_branch,synth_cells,23879
mrc_branch,timed_endpoints,16378
mrc_branch,wire_length_um,1.03867e+06
