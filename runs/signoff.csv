name,figure,value
mcrs,bench_rx_gbps,50
mcrs,bench_tx_gbps,50
mcrs,bench_zero_skew_latency_ns,15.381
mcrs,cell_area_um2,8144.69
mcrs,core_area_um2,22404.2
mcrs,die_area_um2,24270.5
mcrs,excepted_endpoints,2046
mcrs,exceptions,37
mcrs,hold_slack_ns,0.006631
mcrs,max_delays_ns,1
mcrs,period_ns,1
mcrs,power_mw,47.7097
mcrs,setup_slack_ns,0.077309
mcrs,synth_cells,36956
mcrs,timed_endpoints,52707
mcrs,wire_length_um,350566
