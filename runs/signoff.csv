name,figure,value
rqc_bank,bench_fadd_to_write_cycles,9
rqc_bank,bench_fullring_reread_rate,0.2466
rqc_bank,bench_load_only_gbps,25.93
rqc_bank,bench_polled_throughput_gbps,15.35
rqc_bank,bench_reread_rate,0
rqc_bank,bench_store_to_fadd_cycles,8
rqc_bank,bench_throughput_fa100_gbps,35.54
rqc_bank,bench_throughput_gbps,39.97
rqc_bank,bench_throughput_rt95_gbps,54.42
rqc_bank,cell_area_um2,3694.29
rqc_bank,core_area_um2,7987.27
rqc_bank,die_area_um2,8379.53
rqc_bank,excepted_endpoints,0
rqc_bank,exceptions,4
rqc_bank,hold_slack_ns,0.013027
rqc_bank,period_ns,1.176
rqc_bank,power_mw,14.9329
rqc_bank,setup_slack_ns,0.055192
rqc_bank,synth_cells,21454
rqc_bank,timed_endpoints,19282
rqc_bank,wire_length_um,184529
rqc_linedata,bench_fadd_to_write_cycles,9
rqc_linedata,bench_fullring_reread_rate,0.2466
rqc_linedata,bench_load_only_gbps,25.93
rqc_linedata,bench_polled_throughput_gbps,15.35
rqc_linedata,bench_reread_rate,0
rqc_linedata,bench_store_to_fadd_cycles,8
rqc_linedata,bench_throughput_fa100_gbps,35.54
rqc_linedata,bench_throughput_gbps,39.97
rqc_linedata,bench_throughput_rt95_gbps,54.42
rqc_linedata,cell_area_um2,4721.81
rqc_linedata,core_area_um2,17349
rqc_linedata,die_area_um2,18027.9
rqc_linedata,excepted_endpoints,0
rqc_linedata,exceptions,4
rqc_linedata,hold_slack_ns,0.010045
rqc_linedata,period_ns,1.176
rqc_linedata,power_mw,25.6004
rqc_linedata,setup_slack_ns,0.127346
rqc_linedata,synth_cells,16598
rqc_linedata,timed_endpoints,37812
rqc_linedata,wire_length_um,465912
rqc_top,bench_fadd_to_write_cycles,9
rqc_top,bench_fullring_reread_rate,0.2466
rqc_top,bench_load_only_gbps,25.93
rqc_top,bench_polled_throughput_gbps,15.35
rqc_top,bench_reread_rate,0
rqc_top,bench_store_to_fadd_cycles,8
rqc_top,bench_throughput_fa100_gbps,35.54
rqc_top,bench_throughput_gbps,39.97
rqc_top,bench_throughput_rt95_gbps,54.42
rqc_top,cell_area_um2,4293.93
rqc_top,core_area_um2,39969.3
rqc_top,die_area_um2,76487.7
rqc_top,excepted_endpoints,328
rqc_top,exceptions,16
rqc_top,hold_slack_ns,0.00813
rqc_top,max_delays_ns,11.176
rqc_top,period_ns,1.176
rqc_top,power_mw,3.27831
rqc_top,setup_slack_ns,0.0391
rqc_top,synth_cells,12034
rqc_top,timed_endpoints,29080
rqc_top,wire_length_um,533112
