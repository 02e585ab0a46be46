name,figure,value
exchange_slice,bench_hop_latency_cycles,1
exchange_slice,bench_local_latency_cycles,2
exchange_slice,bench_receive_throughput_pct,100
exchange_slice,cell_area_um2,3560.03
exchange_slice,core_area_um2,5878.74
exchange_slice,die_area_um2,6057.5
exchange_slice,excepted_endpoints,128
exchange_slice,exceptions,6
exchange_slice,hold_slack_ns,0.007505
exchange_slice,max_delays_ns,0.909
exchange_slice,period_ns,0.909
exchange_slice,power_mw,23.433
exchange_slice,setup_slack_ns,0.029594
exchange_slice,synth_cells,19218
exchange_slice,timed_endpoints,22758
exchange_slice,wire_length_um,273347
exchange_spine,bench_hop_latency_cycles,1
exchange_spine,bench_local_latency_cycles,2
exchange_spine,bench_receive_throughput_pct,100
exchange_spine,cell_area_um2,2563.31
exchange_spine,core_area_um2,86182.1
exchange_spine,die_area_um2,86872.9
exchange_spine,excepted_endpoints,16
exchange_spine,exceptions,14
exchange_spine,hold_slack_ns,0.007064
exchange_spine,max_delays_ns,10.909
exchange_spine,period_ns,0.909
exchange_spine,power_mw,214.368
exchange_spine,setup_slack_ns,0.075158
exchange_spine,synth_cells,7910
exchange_spine,timed_endpoints,82598
exchange_spine,wire_length_um,772686
