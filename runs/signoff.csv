name,figure,value
firn_part_1500mhz,bench_apply_latency_cycles,11
firn_part_1500mhz,bench_bist_cycles,5131
firn_part_1500mhz,bench_epoch_cycles,667
firn_part_1500mhz,bench_idle_end_ns,20041
firn_part_1500mhz,bench_idle_start_ns,18709
firn_part_1500mhz,bench_load_end_ns,5875
firn_part_1500mhz,bench_load_start_ns,1536
firn_part_1500mhz,cell_area_um2,2089.53
firn_part_1500mhz,core_area_um2,9520.62
firn_part_1500mhz,die_area_um2,9958.26
firn_part_1500mhz,excepted_endpoints,0
firn_part_1500mhz,exceptions,9
firn_part_1500mhz,hold_slack_ns,0.01702
firn_part_1500mhz,period_ns,0.666
firn_part_1500mhz,power_mw,91.8477
firn_part_1500mhz,setup_slack_ns,0.039762
firn_part_1500mhz,synth_cells,11063
firn_part_1500mhz,timed_endpoints,16542
firn_part_1500mhz,wire_length_um,126200
firn_top_1500mhz,bench_apply_latency_cycles,11
firn_top_1500mhz,bench_bist_cycles,5131
firn_top_1500mhz,bench_epoch_cycles,667
firn_top_1500mhz,bench_idle_end_ns,20041
firn_top_1500mhz,bench_idle_start_ns,18709
firn_top_1500mhz,bench_load_end_ns,5875
firn_top_1500mhz,bench_load_start_ns,1536
firn_top_1500mhz,cell_area_um2,7839.16
firn_top_1500mhz,core_area_um2,117424
firn_top_1500mhz,die_area_um2,117424
firn_top_1500mhz,excepted_endpoints,674
firn_top_1500mhz,exceptions,23
firn_top_1500mhz,hold_slack_ns,0.012339
firn_top_1500mhz,max_delays_ns,0.666
firn_top_1500mhz,period_ns,0.666
firn_top_1500mhz,power_mw,757.552
firn_top_1500mhz,setup_slack_ns,0.011753
firn_top_1500mhz,synth_cells,37841
firn_top_1500mhz,timed_endpoints,66938
firn_top_1500mhz,wire_length_um,497680
