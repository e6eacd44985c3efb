name,figure,value
ide_bridge,bench_lanes,1
ide_bridge,bench_latency_cycles,34
ide_bridge,bench_line_cycles,70
ide_bridge,cell_area_um2,11328.9
ide_bridge,core_area_um2,24987.2
ide_bridge,die_area_um2,26459.2
ide_bridge,excepted_endpoints,1244
ide_bridge,exceptions,10
ide_bridge,hold_slack_ns,0.004231
ide_bridge,lane_cycles_per_line,70
ide_bridge,max_delays_ns,10.941
ide_bridge,period_ns,0.941
ide_bridge,power_mw,37.6556
ide_bridge,setup_slack_ns,0.007356
ide_bridge,synth_cells,50696
ide_bridge,timed_endpoints,160138
ide_bridge,wire_length_um,682062
