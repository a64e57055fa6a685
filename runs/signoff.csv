name,figure,value
rx_module,bench_flits_per_cycle,1
rx_module,bench_latency_cycles,10.95
rx_module,bench_mbist_cycles,3531
rx_module,bench_stream_end_ns,2170.5
rx_module,bench_stream_start_ns,250.5
rx_module,cell_area_um2,2701.98
rx_module,core_area_um2,8894.27
rx_module,die_area_um2,8956.9
rx_module,excepted_endpoints,4840
rx_module,exceptions,32
rx_module,hold_slack_ns,0.008239
rx_module,max_delays_ns,1.6
rx_module,period_ns,1
rx_module,power_mw,58.5295
rx_module,setup_slack_ns,0
rx_module,synth_cells,15538
rx_module,timed_endpoints,34082
rx_module,wire_length_um,98657
rx_module_guard,bench_flits_per_cycle,1
rx_module_guard,bench_latency_cycles,10.95
rx_module_guard,bench_mbist_cycles,3531
rx_module_guard,bench_stream_end_ns,2170.5
rx_module_guard,bench_stream_start_ns,250.5
rx_module_guard,cell_area_um2,2715.64
rx_module_guard,core_area_um2,8894.27
rx_module_guard,die_area_um2,8956.9
rx_module_guard,excepted_endpoints,5080
rx_module_guard,exceptions,28
rx_module_guard,hold_slack_ns,0.008097
rx_module_guard,max_delays_ns,1.6
rx_module_guard,period_ns,1
rx_module_guard,power_mw,58.4401
rx_module_guard,setup_slack_ns,0
rx_module_guard,synth_cells,15498
rx_module_guard,timed_endpoints,33780
rx_module_guard,wire_length_um,98200
rx_module_spares,bench_flits_per_cycle,1
rx_module_spares,bench_latency_cycles,10.95
rx_module_spares,bench_mbist_cycles,3531
rx_module_spares,bench_stream_end_ns,2170.5
rx_module_spares,bench_stream_start_ns,250.5
rx_module_spares,cell_area_um2,2715.64
rx_module_spares,core_area_um2,8894.27
rx_module_spares,die_area_um2,8956.9
rx_module_spares,excepted_endpoints,5080
rx_module_spares,exceptions,28
rx_module_spares,hold_slack_ns,0.008097
rx_module_spares,max_delays_ns,1.6
rx_module_spares,period_ns,1
rx_module_spares,power_mw,58.4402
rx_module_spares,setup_slack_ns,0
rx_module_spares,synth_cells,15459
rx_module_spares,timed_endpoints,33780
rx_module_spares,wire_length_um,98182.4
rxdk_top,bench_flits_per_cycle,1
rxdk_top,bench_latency_cycles,10.95
rxdk_top,bench_mbist_cycles,3531
rxdk_top,bench_stream_end_ns,2170.5
rxdk_top,bench_stream_start_ns,250.5
rxdk_top,cell_area_um2,3245.68
rxdk_top,core_area_um2,69105.7
rxdk_top,die_area_um2,69105.7
rxdk_top,excepted_endpoints,9064
rxdk_top,exceptions,32
rxdk_top,hold_slack_ns,0.003023
rxdk_top,max_delays_ns,13
rxdk_top,multicycles,3
rxdk_top,period_ns,1
rxdk_top,power_mw,286.378
rxdk_top,setup_slack_ns,0.150344
rxdk_top,synth_cells,15247
rxdk_top,timed_endpoints,54526
rxdk_top,wire_length_um,450416
rxdk_top_guard,bench_flits_per_cycle,1
rxdk_top_guard,bench_latency_cycles,10.95
rxdk_top_guard,bench_mbist_cycles,3531
rxdk_top_guard,bench_stream_end_ns,2170.5
rxdk_top_guard,bench_stream_start_ns,250.5
rxdk_top_guard,cell_area_um2,3335.09
rxdk_top_guard,core_area_um2,69105.7
rxdk_top_guard,die_area_um2,69105.7
rxdk_top_guard,excepted_endpoints,9028
rxdk_top_guard,exceptions,34
rxdk_top_guard,hold_slack_ns,0.006504
rxdk_top_guard,max_delays_ns,13
rxdk_top_guard,multicycles,3
rxdk_top_guard,period_ns,1
rxdk_top_guard,power_mw,285.803
rxdk_top_guard,setup_slack_ns,0.08255
rxdk_top_guard,synth_cells,15212
rxdk_top_guard,timed_endpoints,54508
rxdk_top_guard,wire_length_um,452712
rxdk_top_spares,bench_flits_per_cycle,1
rxdk_top_spares,bench_latency_cycles,10.95
rxdk_top_spares,bench_mbist_cycles,3531
rxdk_top_spares,bench_stream_end_ns,2170.5
rxdk_top_spares,bench_stream_start_ns,250.5
rxdk_top_spares,cell_area_um2,3335.09
rxdk_top_spares,core_area_um2,69105.7
rxdk_top_spares,die_area_um2,69105.7
rxdk_top_spares,excepted_endpoints,9028
rxdk_top_spares,exceptions,34
rxdk_top_spares,hold_slack_ns,0.006504
rxdk_top_spares,max_delays_ns,13
rxdk_top_spares,multicycles,3
rxdk_top_spares,period_ns,1
rxdk_top_spares,power_mw,285.804
rxdk_top_spares,setup_slack_ns,0.08255
rxdk_top_spares,synth_cells,15212
rxdk_top_spares,timed_endpoints,54508
rxdk_top_spares,wire_length_um,452712
