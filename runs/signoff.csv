name,figure,value
mcrs,bench_rx_gbps,50
mcrs,bench_tx_gbps,50
mcrs,bench_zero_skew_latency_ns,15.381
mcrs,cell_area_um2,11235.7
mcrs,core_area_um2,22404.2
mcrs,die_area_um2,24270.5
mcrs,excepted_endpoints,2190
mcrs,exceptions,37
mcrs,hold_slack_ns,0.008247
mcrs,max_delays_ns,1
mcrs,period_ns,1
mcrs,power_mw,43.1349
mcrs,setup_slack_ns,0.082107
mcrs,synth_cells,52478
mcrs,timed_endpoints,71651
mcrs,wire_length_um,487793
mcrs_forward_load,bench_rx_gbps,50
mcrs_forward_load,bench_tx_gbps,50
mcrs_forward_load,bench_zero_skew_latency_ns,15.381
mcrs_forward_load,cell_area_um2,9389.61
mcrs_forward_load,core_area_um2,22404.2
mcrs_forward_load,die_area_um2,24270.5
mcrs_forward_load,excepted_endpoints,2046
mcrs_forward_load,exceptions,37
mcrs_forward_load,hold_slack_ns,0.005964
mcrs_forward_load,max_delays_ns,1
mcrs_forward_load,period_ns,1
mcrs_forward_load,power_mw,42.2019
mcrs_forward_load,setup_slack_ns,0.086625
mcrs_forward_load,synth_cells,42123
mcrs_forward_load,timed_endpoints,59951
mcrs_forward_load,wire_length_um,410583
mcrs_load_fix,bench_rx_gbps,50
mcrs_load_fix,bench_tx_gbps,50
mcrs_load_fix,bench_zero_skew_latency_ns,15.381
mcrs_load_fix,cell_area_um2,8256.7
mcrs_load_fix,core_area_um2,22404.2
mcrs_load_fix,die_area_um2,24270.5
mcrs_load_fix,excepted_endpoints,2046
mcrs_load_fix,exceptions,37
mcrs_load_fix,hold_slack_ns,0.005755
mcrs_load_fix,max_delays_ns,1
mcrs_load_fix,period_ns,1
mcrs_load_fix,power_mw,47.9334
mcrs_load_fix,setup_slack_ns,0.01828
mcrs_load_fix,synth_cells,37854
mcrs_load_fix,timed_endpoints,52891
mcrs_load_fix,wire_length_um,370459
mcrs_time_load,bench_rx_gbps,50
mcrs_time_load,bench_tx_gbps,50
mcrs_time_load,bench_zero_skew_latency_ns,15.381
mcrs_time_load,cell_area_um2,8188.04
mcrs_time_load,core_area_um2,22404.2
mcrs_time_load,die_area_um2,24270.5
mcrs_time_load,excepted_endpoints,2046
mcrs_time_load,exceptions,37
mcrs_time_load,hold_slack_ns,0.006672
mcrs_time_load,max_delays_ns,1
mcrs_time_load,period_ns,1
mcrs_time_load,power_mw,47.7392
mcrs_time_load,setup_slack_ns,0.042418
mcrs_time_load,synth_cells,37362
mcrs_time_load,timed_endpoints,52723
mcrs_time_load,wire_length_um,355905
