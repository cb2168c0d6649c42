name,figure,value
srg,bench_latency_cycles,4
srg,bench_throughput_mrps,39.062
srg,cell_area_um2,385042
srg,core_area_um2,4.66661e+06
srg,die_area_um2,4.76115e+06
srg,excepted_endpoints,19236
srg,exceptions,10
srg,hold_slack_ns,0.084381
srg,max_delays_ns,72.8
srg,period_ns,12.8
srg,power_mw,129.309
srg,setup_slack_ns,2.97442
srg,synth_cells,26019
srg,timed_endpoints,44374
srg,wire_length_um,2.26675e+06
srg_100m,bench_latency_cycles,4
srg_100m,bench_throughput_mrps,50
srg_100m,cell_area_um2,398111
srg_100m,core_area_um2,4.66661e+06
srg_100m,die_area_um2,4.76115e+06
srg_100m,excepted_endpoints,19236
srg_100m,exceptions,10
srg_100m,hold_slack_ns,0.083552
srg_100m,max_delays_ns,70
srg_100m,period_ns,10
srg_100m,power_mw,166.878
srg_100m,setup_slack_ns,0.963541
srg_100m,synth_cells,26373
srg_100m,timed_endpoints,44374
srg_100m,wire_length_um,2.40348e+06
srg_compact,bench_latency_cycles,4
srg_compact,bench_throughput_mrps,39.062
srg_compact,cell_area_um2,410352
srg_compact,core_area_um2,3.72162e+06
srg_compact,die_area_um2,3.80609e+06
srg_compact,excepted_endpoints,19252
srg_compact,exceptions,10
srg_compact,hold_slack_ns,0.073393
srg_compact,max_delays_ns,72.8
srg_compact,period_ns,12.8
srg_compact,power_mw,129.793
srg_compact,setup_slack_ns,2.11911
srg_compact,synth_cells,27744
srg_compact,timed_endpoints,44410
srg_compact,wire_length_um,2.18653e+06
srg_compact_m1,bench_latency_cycles,4
srg_compact_m1,bench_throughput_mrps,39.062
srg_compact_m1,cell_area_um2,410352
srg_compact_m1,core_area_um2,3.72162e+06
srg_compact_m1,die_area_um2,3.80609e+06
srg_compact_m1,excepted_endpoints,19268
srg_compact_m1,exceptions,10
srg_compact_m1,hold_slack_ns,0.073393
srg_compact_m1,max_delays_ns,72.8
srg_compact_m1,period_ns,12.8
srg_compact_m1,power_mw,129.819
srg_compact_m1,setup_slack_ns,0.421992
srg_compact_m1,synth_cells,27769
srg_compact_m1,timed_endpoints,44438
srg_compact_m1,wire_length_um,2.19247e+06
srg_fl5,bench_latency_cycles,4
srg_fl5,bench_throughput_mrps,39.062
srg_fl5,cell_area_um2,353904
srg_fl5,core_area_um2,5.46653e+06
srg_fl5,die_area_um2,5.5688e+06
srg_fl5,excepted_endpoints,15186
srg_fl5,exceptions,10
srg_fl5,hold_slack_ns,0.082275
srg_fl5,max_delays_ns,72.8
srg_fl5,period_ns,12.8
srg_fl5,power_mw,154.241
srg_fl5,setup_slack_ns,2.24109
srg_fl5,synth_cells,24380
srg_fl5,timed_endpoints,34453
srg_fl5,wire_length_um,2.40157e+06
srg_lp,bench_latency_cycles,4
srg_lp,bench_throughput_mrps,39.062
srg_lp,cell_area_um2,376157
srg_lp,core_area_um2,4.66661e+06
srg_lp,die_area_um2,4.76115e+06
srg_lp,excepted_endpoints,19252
srg_lp,exceptions,10
srg_lp,hold_slack_ns,0.108278
srg_lp,max_delays_ns,72.8
srg_lp,period_ns,12.8
srg_lp,power_mw,113.921
srg_lp,setup_slack_ns,1.91819
srg_lp,synth_cells,23558
srg_lp,timed_endpoints,44494
srg_lp,wire_length_um,2.2142e+06
srg_revb,bench_latency_cycles,4
srg_revb,bench_throughput_mrps,39.062
srg_revb,cell_area_um2,385074
srg_revb,core_area_um2,4.66661e+06
srg_revb,die_area_um2,4.76115e+06
srg_revb,excepted_endpoints,19236
srg_revb,exceptions,10
srg_revb,hold_slack_ns,0.064381
srg_revb,max_delays_ns,72.8
srg_revb,period_ns,12.8
srg_revb,power_mw,129.277
srg_revb,setup_slack_ns,2.93402
srg_revb,synth_cells,26019
srg_revb,timed_endpoints,44374
srg_revb,wire_length_um,2.26149e+06
srg_revc,bench_latency_cycles,4
srg_revc,bench_throughput_mrps,39.062
srg_revc,cell_area_um2,385262
srg_revc,core_area_um2,4.66661e+06
srg_revc,die_area_um2,4.76115e+06
srg_revc,excepted_endpoints,19252
srg_revc,exceptions,10
srg_revc,hold_slack_ns,0.064381
srg_revc,max_delays_ns,72.8
srg_revc,period_ns,12.8
srg_revc,power_mw,129.295
srg_revc,setup_slack_ns,2.93402
srg_revc,synth_cells,26278
srg_revc,timed_endpoints,44410
srg_revc,wire_length_um,2.2623e+06
