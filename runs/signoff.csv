name,figure,value
srg,bench_latency_cycles,4
srg,bench_throughput_mrps,39.062
srg,cell_area_um2,387165
srg,core_area_um2,4.66661e+06
srg,die_area_um2,4.76115e+06
srg,excepted_endpoints,19200
srg,exceptions,10
srg,hold_slack_ns,0.104956
srg,max_delays_ns,72.8
srg,period_ns,12.8
srg,power_mw,129.919
srg,setup_slack_ns,2.42501
srg,synth_cells,26466
srg,timed_endpoints,44348
srg,wire_length_um,2.29391e+06
srg_100m,bench_latency_cycles,4
srg_100m,bench_throughput_mrps,50
srg_100m,cell_area_um2,396704
srg_100m,core_area_um2,4.66661e+06
srg_100m,die_area_um2,4.76115e+06
srg_100m,excepted_endpoints,19200
srg_100m,exceptions,10
srg_100m,hold_slack_ns,0.019684
srg_100m,max_delays_ns,70
srg_100m,period_ns,10
srg_100m,power_mw,166.149
srg_100m,setup_slack_ns,1.08526
srg_100m,synth_cells,26465
srg_100m,timed_endpoints,44348
srg_100m,wire_length_um,2.38962e+06
srg_compact,bench_latency_cycles,4
srg_compact,bench_throughput_mrps,39.062
srg_compact,cell_area_um2,410775
srg_compact,core_area_um2,3.72162e+06
srg_compact,die_area_um2,3.80609e+06
srg_compact,excepted_endpoints,19216
srg_compact,exceptions,10
srg_compact,hold_slack_ns,0.127773
srg_compact,max_delays_ns,72.8
srg_compact,period_ns,12.8
srg_compact,power_mw,131.118
srg_compact,setup_slack_ns,2.84633
srg_compact,synth_cells,27744
srg_compact,timed_endpoints,44384
srg_compact,wire_length_um,2.19874e+06
srg_compact_m1,bench_latency_cycles,4
srg_compact_m1,bench_throughput_mrps,39.062
srg_compact_m1,cell_area_um2,410775
srg_compact_m1,core_area_um2,3.72162e+06
srg_compact_m1,die_area_um2,3.80609e+06
srg_compact_m1,excepted_endpoints,19232
srg_compact_m1,exceptions,10
srg_compact_m1,hold_slack_ns,0.127773
srg_compact_m1,max_delays_ns,72.8
srg_compact_m1,period_ns,12.8
srg_compact_m1,power_mw,131.146
srg_compact_m1,setup_slack_ns,1.46689
srg_compact_m1,synth_cells,27769
srg_compact_m1,timed_endpoints,44412
srg_compact_m1,wire_length_um,2.20507e+06
srg_fl5,bench_latency_cycles,4
srg_fl5,bench_throughput_mrps,39.062
srg_fl5,cell_area_um2,353583
srg_fl5,core_area_um2,5.46653e+06
srg_fl5,die_area_um2,5.5688e+06
srg_fl5,excepted_endpoints,15150
srg_fl5,exceptions,10
srg_fl5,hold_slack_ns,0.103128
srg_fl5,max_delays_ns,72.8
srg_fl5,period_ns,12.8
srg_fl5,power_mw,154.315
srg_fl5,setup_slack_ns,2.37008
srg_fl5,synth_cells,24385
srg_fl5,timed_endpoints,34427
srg_fl5,wire_length_um,2.41264e+06
srg_lp,bench_latency_cycles,4
srg_lp,bench_throughput_mrps,39.062
srg_lp,cell_area_um2,373550
srg_lp,core_area_um2,4.66661e+06
srg_lp,die_area_um2,4.76115e+06
srg_lp,excepted_endpoints,19216
srg_lp,exceptions,10
srg_lp,hold_slack_ns,0.130308
srg_lp,max_delays_ns,72.8
srg_lp,period_ns,12.8
srg_lp,power_mw,113.754
srg_lp,setup_slack_ns,1.98714
srg_lp,synth_cells,23461
srg_lp,timed_endpoints,44468
srg_lp,wire_length_um,2.20075e+06
srg_revb,bench_latency_cycles,4
srg_revb,bench_throughput_mrps,39.062
srg_revb,cell_area_um2,387240
srg_revb,core_area_um2,4.66661e+06
srg_revb,die_area_um2,4.76115e+06
srg_revb,excepted_endpoints,19200
srg_revb,exceptions,10
srg_revb,hold_slack_ns,0.084926
srg_revb,max_delays_ns,72.8
srg_revb,period_ns,12.8
srg_revb,power_mw,129.919
srg_revb,setup_slack_ns,2.42739
srg_revb,synth_cells,26466
srg_revb,timed_endpoints,44348
srg_revb,wire_length_um,2.2925e+06
srg_revc,bench_latency_cycles,4
srg_revc,bench_throughput_mrps,39.062
srg_revc,cell_area_um2,387428
srg_revc,core_area_um2,4.66661e+06
srg_revc,die_area_um2,4.76115e+06
srg_revc,excepted_endpoints,19216
srg_revc,exceptions,10
srg_revc,hold_slack_ns,0.08497
srg_revc,max_delays_ns,72.8
srg_revc,period_ns,12.8
srg_revc,power_mw,129.937
srg_revc,setup_slack_ns,2.42739
srg_revc,synth_cells,26380
srg_revc,timed_endpoints,44384
srg_revc,wire_length_um,2.29338e+06
