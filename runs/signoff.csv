name,figure,value
rqc_bank,bench_fadd_to_write_cycles,9
rqc_bank,bench_fullring_reread_rate,0
rqc_bank,bench_load_only_gbps,23.62
rqc_bank,bench_load_only_rt95_gbps,36.46
rqc_bank,bench_polled_throughput_gbps,35.89
rqc_bank,bench_reread_rate,0
rqc_bank,bench_store_only_rt95_gbps,44.24
rqc_bank,bench_store_to_fadd_cycles,8
rqc_bank,bench_throughput_fa100_gbps,33.28
rqc_bank,bench_throughput_gbps,39.78
rqc_bank,bench_throughput_rt95_gbps,52.9
rqc_bank,bench_throughput_rt95_worst_gbps,46.19
rqc_bank,cell_area_um2,3694.88
rqc_bank,core_area_um2,7987.27
rqc_bank,die_area_um2,8379.53
rqc_bank,excepted_endpoints,0
rqc_bank,exceptions,4
rqc_bank,hold_slack_ns,0.005012
rqc_bank,period_ns,1.176
rqc_bank,power_mw,14.9438
rqc_bank,setup_slack_ns,0.052709
rqc_bank,synth_cells,21934
rqc_bank,timed_endpoints,19330
rqc_bank,wire_length_um,183135
rqc_bank_r2,bench_fadd_to_write_cycles,9
rqc_bank_r2,bench_fullring_reread_rate,0
rqc_bank_r2,bench_load_only_gbps,23.62
rqc_bank_r2,bench_load_only_rt95_gbps,36.46
rqc_bank_r2,bench_polled_throughput_gbps,35.89
rqc_bank_r2,bench_reread_rate,0
rqc_bank_r2,bench_store_only_rt95_gbps,44.24
rqc_bank_r2,bench_store_to_fadd_cycles,8
rqc_bank_r2,bench_throughput_fa100_gbps,33.28
rqc_bank_r2,bench_throughput_gbps,39.78
rqc_bank_r2,bench_throughput_rt95_gbps,52.9
rqc_bank_r2,bench_throughput_rt95_worst_gbps,46.19
rqc_bank_r2,cell_area_um2,3692.15
rqc_bank_r2,core_area_um2,7407.34
rqc_bank_r2,die_area_um2,7786.77
rqc_bank_r2,excepted_endpoints,0
rqc_bank_r2,exceptions,4
rqc_bank_r2,hold_slack_ns,0.002812
rqc_bank_r2,period_ns,1.176
rqc_bank_r2,power_mw,14.8881
rqc_bank_r2,setup_slack_ns,0.054049
rqc_bank_r2,synth_cells,21934
rqc_bank_r2,timed_endpoints,19330
rqc_bank_r2,wire_length_um,183016
rqc_linedata,bench_fadd_to_write_cycles,9
rqc_linedata,bench_fullring_reread_rate,0
rqc_linedata,bench_load_only_gbps,23.62
rqc_linedata,bench_load_only_rt95_gbps,36.46
rqc_linedata,bench_polled_throughput_gbps,35.89
rqc_linedata,bench_reread_rate,0
rqc_linedata,bench_store_only_rt95_gbps,44.24
rqc_linedata,bench_store_to_fadd_cycles,8
rqc_linedata,bench_throughput_fa100_gbps,33.28
rqc_linedata,bench_throughput_gbps,39.78
rqc_linedata,bench_throughput_rt95_gbps,52.9
rqc_linedata,bench_throughput_rt95_worst_gbps,46.19
rqc_linedata,cell_area_um2,4639.74
rqc_linedata,core_area_um2,17349
rqc_linedata,die_area_um2,18027.9
rqc_linedata,excepted_endpoints,0
rqc_linedata,exceptions,4
rqc_linedata,hold_slack_ns,0.007703
rqc_linedata,period_ns,1.176
rqc_linedata,power_mw,25.5528
rqc_linedata,setup_slack_ns,0.132393
rqc_linedata,synth_cells,16598
rqc_linedata,timed_endpoints,37812
rqc_linedata,wire_length_um,461110
rqc_linedata_r2,bench_fadd_to_write_cycles,9
rqc_linedata_r2,bench_fullring_reread_rate,0
rqc_linedata_r2,bench_load_only_gbps,23.62
rqc_linedata_r2,bench_load_only_rt95_gbps,36.46
rqc_linedata_r2,bench_polled_throughput_gbps,35.89
rqc_linedata_r2,bench_reread_rate,0
rqc_linedata_r2,bench_store_only_rt95_gbps,44.24
rqc_linedata_r2,bench_store_to_fadd_cycles,8
rqc_linedata_r2,bench_throughput_fa100_gbps,33.28
rqc_linedata_r2,bench_throughput_gbps,39.78
rqc_linedata_r2,bench_throughput_rt95_gbps,52.9
rqc_linedata_r2,bench_throughput_rt95_worst_gbps,46.19
rqc_linedata_r2,cell_area_um2,4703.68
rqc_linedata_r2,core_area_um2,16378
rqc_linedata_r2,die_area_um2,17048.1
rqc_linedata_r2,excepted_endpoints,0
rqc_linedata_r2,exceptions,4
rqc_linedata_r2,hold_slack_ns,0.007208
rqc_linedata_r2,period_ns,1.176
rqc_linedata_r2,power_mw,25.5745
rqc_linedata_r2,setup_slack_ns,0.086022
rqc_linedata_r2,synth_cells,16598
rqc_linedata_r2,timed_endpoints,37812
rqc_linedata_r2,wire_length_um,469312
rqc_top,bench_fadd_to_write_cycles,9
rqc_top,bench_fullring_reread_rate,0
rqc_top,bench_load_only_gbps,23.62
rqc_top,bench_load_only_rt95_gbps,36.46
rqc_top,bench_polled_throughput_gbps,35.89
rqc_top,bench_reread_rate,0
rqc_top,bench_store_only_rt95_gbps,44.24
rqc_top,bench_store_to_fadd_cycles,8
rqc_top,bench_throughput_fa100_gbps,33.28
rqc_top,bench_throughput_gbps,39.78
rqc_top,bench_throughput_rt95_gbps,52.9
rqc_top,bench_throughput_rt95_worst_gbps,46.19
rqc_top,cell_area_um2,3652.81
rqc_top,core_area_um2,39969.3
rqc_top,die_area_um2,76487.7
rqc_top,excepted_endpoints,328
rqc_top,exceptions,16
rqc_top,hold_slack_ns,0.003715
rqc_top,max_delays_ns,11.176
rqc_top,period_ns,1.176
rqc_top,power_mw,88.5305
rqc_top,setup_slack_ns,0.103594
rqc_top,synth_cells,12038
rqc_top,timed_endpoints,29080
rqc_top,wire_length_um,549032
rqc_top_r2,bench_fadd_to_write_cycles,9
rqc_top_r2,bench_fullring_reread_rate,0
rqc_top_r2,bench_load_only_gbps,23.62
rqc_top_r2,bench_load_only_rt95_gbps,36.46
rqc_top_r2,bench_polled_throughput_gbps,35.89
rqc_top_r2,bench_reread_rate,0
rqc_top_r2,bench_store_only_rt95_gbps,44.24
rqc_top_r2,bench_store_to_fadd_cycles,8
rqc_top_r2,bench_throughput_fa100_gbps,33.28
rqc_top_r2,bench_throughput_gbps,39.78
rqc_top_r2,bench_throughput_rt95_gbps,52.9
rqc_top_r2,bench_throughput_rt95_worst_gbps,46.19
rqc_top_r2,cell_area_um2,3753.49
rqc_top_r2,core_area_um2,36225.6
rqc_top_r2,die_area_um2,70289
rqc_top_r2,excepted_endpoints,328
rqc_top_r2,exceptions,16
rqc_top_r2,hold_slack_ns,0.004145
rqc_top_r2,max_delays_ns,11.176
rqc_top_r2,period_ns,1.176
rqc_top_r2,power_mw,88.2889
rqc_top_r2,setup_slack_ns,0.024009
rqc_top_r2,synth_cells,12038
rqc_top_r2,timed_endpoints,29080
rqc_top_r2,wire_length_um,592233
