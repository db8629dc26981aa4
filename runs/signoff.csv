name,figure,value
saffron_dbg,bench_buffer_words_per_cycle,1
saffron_dbg,bench_cycles,1282
saffron_dbg,bench_encoder_txn_per_cycle,1
saffron_dbg,bench_idle_end_ns,29240.5
saffron_dbg,bench_idle_start_ns,3808.2
saffron_dbg,bench_mbist_cycles,11268
saffron_dbg,bench_sram_checked_cycles,24032
saffron_dbg,bench_sram_enabled_cycles,13
saffron_dbg,bench_watch_end_ns,35531.9
saffron_dbg,bench_watch_start_ns,9583
saffron_dbg,bench_workload_end_ns,20924.2
saffron_dbg,bench_workload_start_ns,10241.3
saffron_dbg,cell_area_um2,561981
saffron_dbg,core_area_um2,2.34281e+06
saffron_dbg,die_area_um2,2.41096e+06
saffron_dbg,excepted_endpoints,11318
saffron_dbg,exceptions,19
saffron_dbg,hold_slack_ns,0.041194
saffron_dbg,max_delays_ns,83.333
saffron_dbg,period_ns,8.333
saffron_dbg,power_mw,50.8516
saffron_dbg,setup_slack_ns,0.131385
saffron_dbg,synth_cells,20266
saffron_dbg,timed_endpoints,47181
saffron_dbg,wire_length_um,2.5269e+06
saffron_dbg_compact,bench_buffer_words_per_cycle,1
saffron_dbg_compact,bench_cycles,1282
saffron_dbg_compact,bench_encoder_txn_per_cycle,1
saffron_dbg_compact,bench_idle_end_ns,29240.5
saffron_dbg_compact,bench_idle_start_ns,3808.2
saffron_dbg_compact,bench_mbist_cycles,11268
saffron_dbg_compact,bench_sram_checked_cycles,24032
saffron_dbg_compact,bench_sram_enabled_cycles,13
saffron_dbg_compact,bench_watch_end_ns,35531.9
saffron_dbg_compact,bench_watch_start_ns,9583
saffron_dbg_compact,bench_workload_end_ns,20924.2
saffron_dbg_compact,bench_workload_start_ns,10241.3
saffron_dbg_compact,cell_area_um2,552860
saffron_dbg_compact,core_area_um2,1.98355e+06
saffron_dbg_compact,die_area_um2,2.04637e+06
saffron_dbg_compact,excepted_endpoints,11328
saffron_dbg_compact,exceptions,19
saffron_dbg_compact,hold_slack_ns,0.040443
saffron_dbg_compact,max_delays_ns,83.333
saffron_dbg_compact,period_ns,8.333
saffron_dbg_compact,power_mw,50.0956
saffron_dbg_compact,setup_slack_ns,0.067912
saffron_dbg_compact,synth_cells,20266
saffron_dbg_compact,timed_endpoints,46764
saffron_dbg_compact,wire_length_um,2.38794e+06
saffron_dbg_eco,bench_buffer_words_per_cycle,1
saffron_dbg_eco,bench_cycles,1282
saffron_dbg_eco,bench_encoder_txn_per_cycle,1
saffron_dbg_eco,bench_idle_end_ns,29240.5
saffron_dbg_eco,bench_idle_start_ns,3808.2
saffron_dbg_eco,bench_mbist_cycles,11268
saffron_dbg_eco,bench_sram_checked_cycles,12415
saffron_dbg_eco,bench_sram_enabled_cycles,13
saffron_dbg_eco,bench_watch_end_ns,38131.8
saffron_dbg_eco,bench_watch_start_ns,12182.8
saffron_dbg_eco,bench_workload_end_ns,23824
saffron_dbg_eco,bench_workload_start_ns,13141.1
saffron_dbg_eco,cell_area_um2,559949
saffron_dbg_eco,core_area_um2,2.34281e+06
saffron_dbg_eco,die_area_um2,2.41096e+06
saffron_dbg_eco,excepted_endpoints,10832
saffron_dbg_eco,exceptions,20
saffron_dbg_eco,hold_slack_ns,0.030544
saffron_dbg_eco,max_delays_ns,83.333
saffron_dbg_eco,period_ns,8.333
saffron_dbg_eco,power_mw,46.5349
saffron_dbg_eco,setup_slack_ns,0.148822
saffron_dbg_eco,synth_cells,20342
saffron_dbg_eco,timed_endpoints,42565
saffron_dbg_eco,wire_length_um,2.48748e+06
