name,figure,value
olivine_cru,bench_bucket_interval_cycles,8.003
olivine_cru,bench_quench_latency_cycles,11
olivine_cru,bench_record_interval_cycles,1
olivine_cru,bench_release_interval_cycles,4
olivine_cru,cell_area_um2,8493.27
olivine_cru,core_area_um2,35921.4
olivine_cru,die_area_um2,37584.2
olivine_cru,excepted_endpoints,8422
olivine_cru,exceptions,20
olivine_cru,hold_slack_ns,0.002771
olivine_cru,max_delays_ns,39.333
olivine_cru,period_ns,1.111
olivine_cru,power_mw,65.4189
olivine_cru,setup_slack_ns,0.009332
olivine_cru,synth_cells,57667
olivine_cru,timed_endpoints,63164
olivine_cru,wire_length_um,421733
olivine_cru_eco,bench_bucket_interval_cycles,8.003
olivine_cru_eco,bench_quench_latency_cycles,11
olivine_cru_eco,bench_record_interval_cycles,1
olivine_cru_eco,bench_release_interval_cycles,4
olivine_cru_eco,cell_area_um2,8493.27
olivine_cru_eco,core_area_um2,35921.4
olivine_cru_eco,die_area_um2,37584.2
olivine_cru_eco,excepted_endpoints,8428
olivine_cru_eco,exceptions,20
olivine_cru_eco,hold_slack_ns,0.003608
olivine_cru_eco,max_delays_ns,39.333
olivine_cru_eco,period_ns,1.111
olivine_cru_eco,power_mw,65.4205
olivine_cru_eco,setup_slack_ns,0.009326
olivine_cru_eco,synth_cells,56760
olivine_cru_eco,timed_endpoints,63169
olivine_cru_eco,wire_length_um,422587
