name,figure,value
zbs,bench_cycles_per_iteration,825
zbs,bench_load_update_cycles,14
zbs,bench_step_cycles,5128
zbs,cell_area_um2,629062
zbs,core_area_um2,2.50039e+06
zbs,die_area_um2,2.55009e+06
zbs,excepted_endpoints,354
zbs,exceptions,16
zbs,hold_slack_ns,0.089968
zbs,max_delays_ns,48.333
zbs,period_ns,8.333
zbs,power_mw,19.7211
zbs,setup_slack_ns,0.457397
zbs,synth_cells,30981
zbs,timed_endpoints,20459
zbs,wire_length_um,2.5836e+06
