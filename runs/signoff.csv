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
zbs_120,bench_cycles_per_iteration,825
zbs_120,bench_load_update_cycles,14
zbs_120,bench_step_cycles,5128
zbs_120,cell_area_um2,577932
zbs_120,core_area_um2,2.50039e+06
zbs_120,die_area_um2,2.55009e+06
zbs_120,excepted_endpoints,354
zbs_120,exceptions,16
zbs_120,hold_slack_ns,0.055962
zbs_120,max_delays_ns,48.333
zbs_120,period_ns,8.333
zbs_120,power_mw,18.9901
zbs_120,setup_slack_ns,0.263507
zbs_120,synth_cells,30975
zbs_120,timed_endpoints,20459
zbs_120,wire_length_um,2.57207e+06
zbs_120_eco3,bench_cycles_per_iteration,825
zbs_120_eco3,bench_load_update_cycles,14
zbs_120_eco3,bench_step_cycles,5128
zbs_120_eco3,cell_area_um2,577995
zbs_120_eco3,core_area_um2,2.50039e+06
zbs_120_eco3,die_area_um2,2.55009e+06
zbs_120_eco3,excepted_endpoints,354
zbs_120_eco3,exceptions,16
zbs_120_eco3,hold_slack_ns,0.053936
zbs_120_eco3,max_delays_ns,48.333
zbs_120_eco3,period_ns,8.333
zbs_120_eco3,power_mw,18.9911
zbs_120_eco3,setup_slack_ns,0.263516
zbs_120_eco3,synth_cells,30965
zbs_120_eco3,timed_endpoints,20459
zbs_120_eco3,wire_length_um,2.57285e+06
zbs_150,bench_cycles_per_iteration,825
zbs_150,bench_load_update_cycles,14
zbs_150,bench_step_cycles,5128
zbs_150,cell_area_um2,586969
zbs_150,core_area_um2,2.50039e+06
zbs_150,die_area_um2,2.55009e+06
zbs_150,excepted_endpoints,355
zbs_150,exceptions,17
zbs_150,hold_slack_ns,0.048491
zbs_150,max_delays_ns,60.001
zbs_150,period_ns,6.667
zbs_150,power_mw,22.9371
zbs_150,setup_slack_ns,0.234957
zbs_150,synth_cells,31439
zbs_150,timed_endpoints,20459
zbs_150,wire_length_um,2.5711e+06
zbs_150_eco2,bench_cycles_per_iteration,825
zbs_150_eco2,bench_load_update_cycles,14
zbs_150_eco2,bench_step_cycles,5128
zbs_150_eco2,cell_area_um2,587104
zbs_150_eco2,core_area_um2,2.50039e+06
zbs_150_eco2,die_area_um2,2.55009e+06
zbs_150_eco2,excepted_endpoints,355
zbs_150_eco2,exceptions,17
zbs_150_eco2,hold_slack_ns,0.048566
zbs_150_eco2,max_delays_ns,60.001
zbs_150_eco2,period_ns,6.667
zbs_150_eco2,power_mw,22.939
zbs_150_eco2,setup_slack_ns,0.234893
zbs_150_eco2,synth_cells,31349
zbs_150_eco2,timed_endpoints,20459
zbs_150_eco2,wire_length_um,2.5732e+06
zbs_compact,bench_cycles_per_iteration,825
zbs_compact,bench_load_update_cycles,14
zbs_compact,bench_step_cycles,5128
zbs_compact,cell_area_um2,638460
zbs_compact,core_area_um2,2.26464e+06
zbs_compact,die_area_um2,2.31196e+06
zbs_compact,excepted_endpoints,354
zbs_compact,exceptions,16
zbs_compact,hold_slack_ns,0.076679
zbs_compact,max_delays_ns,48.333
zbs_compact,period_ns,8.333
zbs_compact,power_mw,19.9862
zbs_compact,setup_slack_ns,0.597578
zbs_compact,synth_cells,30981
zbs_compact,timed_endpoints,20459
zbs_compact,wire_length_um,2.65102e+06
zbs_compact_eco1,bench_cycles_per_iteration,825
zbs_compact_eco1,bench_load_update_cycles,14
zbs_compact_eco1,bench_step_cycles,5128
zbs_compact_eco1,cell_area_um2,638484
zbs_compact_eco1,core_area_um2,2.26464e+06
zbs_compact_eco1,die_area_um2,2.31196e+06
zbs_compact_eco1,excepted_endpoints,354
zbs_compact_eco1,exceptions,16
zbs_compact_eco1,hold_slack_ns,0.076677
zbs_compact_eco1,max_delays_ns,48.333
zbs_compact_eco1,period_ns,8.333
zbs_compact_eco1,power_mw,19.9875
zbs_compact_eco1,setup_slack_ns,0.597578
zbs_compact_eco1,synth_cells,30939
zbs_compact_eco1,timed_endpoints,20459
zbs_compact_eco1,wire_length_um,2.65144e+06
zbs_compact_eco2,bench_cycles_per_iteration,825
zbs_compact_eco2,bench_load_update_cycles,14
zbs_compact_eco2,bench_step_cycles,5128
zbs_compact_eco2,cell_area_um2,638580
zbs_compact_eco2,core_area_um2,2.26464e+06
zbs_compact_eco2,die_area_um2,2.31196e+06
zbs_compact_eco2,excepted_endpoints,354
zbs_compact_eco2,exceptions,16
zbs_compact_eco2,hold_slack_ns,0.076787
zbs_compact_eco2,max_delays_ns,48.333
zbs_compact_eco2,period_ns,8.333
zbs_compact_eco2,power_mw,19.9889
zbs_compact_eco2,setup_slack_ns,0.597578
zbs_compact_eco2,synth_cells,30975
zbs_compact_eco2,timed_endpoints,20459
zbs_compact_eco2,wire_length_um,2.65274e+06
zbs_eco1,bench_cycles_per_iteration,825
zbs_eco1,bench_load_update_cycles,14
zbs_eco1,bench_step_cycles,5128
zbs_eco1,cell_area_um2,629078
zbs_eco1,core_area_um2,2.50039e+06
zbs_eco1,die_area_um2,2.55009e+06
zbs_eco1,excepted_endpoints,354
zbs_eco1,exceptions,16
zbs_eco1,hold_slack_ns,0.089968
zbs_eco1,max_delays_ns,48.333
zbs_eco1,period_ns,8.333
zbs_eco1,power_mw,19.7222
zbs_eco1,setup_slack_ns,0.457397
zbs_eco1,synth_cells,30939
zbs_eco1,timed_endpoints,20459
zbs_eco1,wire_length_um,2.5841e+06
zbs_eco2,bench_cycles_per_iteration,825
zbs_eco2,bench_load_update_cycles,14
zbs_eco2,bench_step_cycles,5128
zbs_eco2,cell_area_um2,629158
zbs_eco2,core_area_um2,2.50039e+06
zbs_eco2,die_area_um2,2.55009e+06
zbs_eco2,excepted_endpoints,354
zbs_eco2,exceptions,16
zbs_eco2,hold_slack_ns,0.089968
zbs_eco2,max_delays_ns,48.333
zbs_eco2,period_ns,8.333
zbs_eco2,power_mw,19.7232
zbs_eco2,setup_slack_ns,0.457397
zbs_eco2,synth_cells,30975
zbs_eco2,timed_endpoints,20459
zbs_eco2,wire_length_um,2.5858e+06
