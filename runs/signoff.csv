name,figure,value
rqc_bank,bench_fadd_to_write_cycles,9
rqc_bank,bench_fullring_reread_rate,0
rqc_bank,bench_load_only_gbps,23.65
rqc_bank,bench_load_only_rt95_gbps,36.44
rqc_bank,bench_polled_throughput_gbps,35.7
rqc_bank,bench_reread_rate,0
rqc_bank,bench_store_only_rt95_gbps,44.24
rqc_bank,bench_store_to_fadd_cycles,8
rqc_bank,bench_throughput_fa100_gbps,33.01
rqc_bank,bench_throughput_gbps,39.95
rqc_bank,bench_throughput_rt95_gbps,54.37
rqc_bank,cell_area_um2,3695.24
rqc_bank,core_area_um2,7987.27
rqc_bank,die_area_um2,8379.53
rqc_bank,excepted_endpoints,0
rqc_bank,exceptions,4
rqc_bank,hold_slack_ns,0.011775
rqc_bank,period_ns,1.176
rqc_bank,power_mw,14.8854
rqc_bank,setup_slack_ns,0.042775
rqc_bank,synth_cells,21656
rqc_bank,timed_endpoints,19290
rqc_bank,wire_length_um,181573
rqc_bank_r2,bench_fadd_to_write_cycles,9
rqc_bank_r2,bench_fullring_reread_rate,0
rqc_bank_r2,bench_load_only_gbps,23.65
rqc_bank_r2,bench_load_only_rt95_gbps,36.44
rqc_bank_r2,bench_polled_throughput_gbps,35.7
rqc_bank_r2,bench_reread_rate,0
rqc_bank_r2,bench_store_only_rt95_gbps,44.24
rqc_bank_r2,bench_store_to_fadd_cycles,8
rqc_bank_r2,bench_throughput_fa100_gbps,33.01
rqc_bank_r2,bench_throughput_gbps,39.95
rqc_bank_r2,bench_throughput_rt95_gbps,54.37
rqc_bank_r2,cell_area_um2,3706.24
rqc_bank_r2,core_area_um2,7380.98
rqc_bank_r2,die_area_um2,7759.83
rqc_bank_r2,excepted_endpoints,0
rqc_bank_r2,exceptions,4
rqc_bank_r2,hold_slack_ns,0.010335
rqc_bank_r2,period_ns,1.176
rqc_bank_r2,power_mw,14.8517
rqc_bank_r2,setup_slack_ns,0.046029
rqc_bank_r2,synth_cells,21656
rqc_bank_r2,timed_endpoints,19290
rqc_bank_r2,wire_length_um,180883
rqc_linedata,bench_fadd_to_write_cycles,9
rqc_linedata,bench_fullring_reread_rate,0
rqc_linedata,bench_load_only_gbps,23.65
rqc_linedata,bench_load_only_rt95_gbps,36.44
rqc_linedata,bench_polled_throughput_gbps,35.7
rqc_linedata,bench_reread_rate,0
rqc_linedata,bench_store_only_rt95_gbps,44.24
rqc_linedata,bench_store_to_fadd_cycles,8
rqc_linedata,bench_throughput_fa100_gbps,33.01
rqc_linedata,bench_throughput_gbps,39.95
rqc_linedata,bench_throughput_rt95_gbps,54.37
rqc_linedata,cell_area_um2,4719.78
rqc_linedata,core_area_um2,17349
rqc_linedata,die_area_um2,18027.9
rqc_linedata,excepted_endpoints,0
rqc_linedata,exceptions,4
rqc_linedata,hold_slack_ns,0.011104
rqc_linedata,period_ns,1.176
rqc_linedata,power_mw,25.6392
rqc_linedata,setup_slack_ns,0.111636
rqc_linedata,synth_cells,16598
rqc_linedata,timed_endpoints,37812
rqc_linedata,wire_length_um,465385
rqc_linedata_r2,bench_fadd_to_write_cycles,9
rqc_linedata_r2,bench_fullring_reread_rate,0
rqc_linedata_r2,bench_load_only_gbps,23.65
rqc_linedata_r2,bench_load_only_rt95_gbps,36.44
rqc_linedata_r2,bench_polled_throughput_gbps,35.7
rqc_linedata_r2,bench_reread_rate,0
rqc_linedata_r2,bench_store_only_rt95_gbps,44.24
rqc_linedata_r2,bench_store_to_fadd_cycles,8
rqc_linedata_r2,bench_throughput_fa100_gbps,33.01
rqc_linedata_r2,bench_throughput_gbps,39.95
rqc_linedata_r2,bench_throughput_rt95_gbps,54.37
rqc_linedata_r2,cell_area_um2,4839.89
rqc_linedata_r2,core_area_um2,16378
rqc_linedata_r2,die_area_um2,17048.1
rqc_linedata_r2,excepted_endpoints,0
rqc_linedata_r2,exceptions,4
rqc_linedata_r2,hold_slack_ns,0.010393
rqc_linedata_r2,period_ns,1.176
rqc_linedata_r2,power_mw,25.6773
rqc_linedata_r2,setup_slack_ns,0.067732
rqc_linedata_r2,synth_cells,16598
rqc_linedata_r2,timed_endpoints,37812
rqc_linedata_r2,wire_length_um,491349
rqc_top,bench_fadd_to_write_cycles,9
rqc_top,bench_fullring_reread_rate,0
rqc_top,bench_load_only_gbps,23.65
rqc_top,bench_load_only_rt95_gbps,36.44
rqc_top,bench_polled_throughput_gbps,35.7
rqc_top,bench_reread_rate,0
rqc_top,bench_store_only_rt95_gbps,44.24
rqc_top,bench_store_to_fadd_cycles,8
rqc_top,bench_throughput_fa100_gbps,33.01
rqc_top,bench_throughput_gbps,39.95
rqc_top,bench_throughput_rt95_gbps,54.37
rqc_top,cell_area_um2,4583.88
rqc_top,core_area_um2,39969.3
rqc_top,die_area_um2,76487.7
rqc_top,excepted_endpoints,328
rqc_top,exceptions,16
rqc_top,hold_slack_ns,0.008778
rqc_top,max_delays_ns,11.176
rqc_top,period_ns,1.176
rqc_top,power_mw,88.708
rqc_top,setup_slack_ns,0.037298
rqc_top,synth_cells,12013
rqc_top,timed_endpoints,29080
rqc_top,wire_length_um,618905
rqc_top_r2,bench_fadd_to_write_cycles,9
rqc_top_r2,bench_fullring_reread_rate,0
rqc_top_r2,bench_load_only_gbps,23.65
rqc_top_r2,bench_load_only_rt95_gbps,36.44
rqc_top_r2,bench_polled_throughput_gbps,35.7
rqc_top_r2,bench_reread_rate,0
rqc_top_r2,bench_store_only_rt95_gbps,44.24
rqc_top_r2,bench_store_to_fadd_cycles,8
rqc_top_r2,bench_throughput_fa100_gbps,33.01
rqc_top_r2,bench_throughput_gbps,39.95
rqc_top_r2,bench_throughput_rt95_gbps,54.37
rqc_top_r2,cell_area_um2,4611.25
rqc_top_r2,core_area_um2,36335.7
rqc_top_r2,die_area_um2,70289
rqc_top_r2,excepted_endpoints,328
rqc_top_r2,exceptions,16
rqc_top_r2,hold_slack_ns,0.00903
rqc_top_r2,max_delays_ns,11.176
rqc_top_r2,period_ns,1.176
rqc_top_r2,power_mw,88.64
rqc_top_r2,setup_slack_ns,0.071755
rqc_top_r2,synth_cells,12013
rqc_top_r2,timed_endpoints,29080
rqc_top_r2,wire_length_um,606231
