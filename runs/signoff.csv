name,figure,value
firn_part,bench_apply_latency_cycles,11
firn_part,bench_bist_cycles,5131
firn_part,bench_epoch_cycles,653
firn_part,bench_idle_end_ns,20471
firn_part,bench_idle_start_ns,19053
firn_part,bench_load_end_ns,6227
firn_part,bench_load_start_ns,1631
firn_part,cell_area_um2,2008.85
firn_part,core_area_um2,9520.62
firn_part,die_area_um2,9958.26
firn_part,excepted_endpoints,0
firn_part,exceptions,9
firn_part,hold_slack_ns,0.013545
firn_part,period_ns,0.709
firn_part,power_mw,87.1831
firn_part,setup_slack_ns,0.043265
firn_part,synth_cells,11004
firn_part,timed_endpoints,16542
firn_part,wire_length_um,121493
firn_top,bench_apply_latency_cycles,11
firn_top,bench_bist_cycles,5131
firn_top,bench_epoch_cycles,653
firn_top,bench_idle_end_ns,20471
firn_top,bench_idle_start_ns,19053
firn_top,bench_load_end_ns,6227
firn_top,bench_load_start_ns,1631
firn_top,cell_area_um2,7604.32
firn_top,core_area_um2,117424
firn_top,die_area_um2,117424
firn_top,excepted_endpoints,674
firn_top,exceptions,23
firn_top,hold_slack_ns,0.015123
firn_top,max_delays_ns,0.709
firn_top,period_ns,0.709
firn_top,power_mw,718.408
firn_top,setup_slack_ns,0.023952
firn_top,synth_cells,37645
firn_top,timed_endpoints,66884
firn_top,wire_length_um,499354
firn_top_eco,bench_apply_latency_cycles,11
firn_top_eco,bench_bist_cycles,5131
firn_top_eco,bench_epoch_cycles,653
firn_top_eco,bench_idle_end_ns,20471
firn_top_eco,bench_idle_start_ns,19053
firn_top_eco,bench_load_end_ns,6227
firn_top_eco,bench_load_start_ns,1631
firn_top_eco,cell_area_um2,7604.32
firn_top_eco,core_area_um2,117424
firn_top_eco,die_area_um2,117424
firn_top_eco,excepted_endpoints,674
firn_top_eco,exceptions,23
firn_top_eco,hold_slack_ns,0.015123
firn_top_eco,max_delays_ns,0.709
firn_top_eco,period_ns,0.709
firn_top_eco,power_mw,718.408
firn_top_eco,setup_slack_ns,0.023952
firn_top_eco,synth_cells,37874
firn_top_eco,timed_endpoints,66890
firn_top_eco,wire_length_um,499430
