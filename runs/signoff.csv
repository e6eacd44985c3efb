name,figure,value
ide_bridge,bench_lanes,1
ide_bridge,bench_latency_cycles,34
ide_bridge,bench_line_cycles,70
ide_bridge,cell_area_um2,11274.1
ide_bridge,core_area_um2,24987.2
ide_bridge,die_area_um2,26459.2
ide_bridge,excepted_endpoints,1244
ide_bridge,exceptions,10
ide_bridge,hold_slack_ns,0.003975
ide_bridge,lane_cycles_per_line,70
ide_bridge,max_delays_ns,10.941
ide_bridge,period_ns,0.941
ide_bridge,power_mw,37.3951
ide_bridge,setup_slack_ns,0.061638
ide_bridge,synth_cells,50295
ide_bridge,timed_endpoints,160073
ide_bridge,wire_length_um,670997
ide_bridge_eco,bench_lanes,1
ide_bridge_eco,bench_latency_cycles,34
ide_bridge_eco,bench_line_cycles,70
ide_bridge_eco,cell_area_um2,11306
ide_bridge_eco,core_area_um2,24987.2
ide_bridge_eco,die_area_um2,26459.2
ide_bridge_eco,excepted_endpoints,1244
ide_bridge_eco,exceptions,10
ide_bridge_eco,hold_slack_ns,0.004068
ide_bridge_eco,lane_cycles_per_line,70
ide_bridge_eco,max_delays_ns,10.941
ide_bridge_eco,period_ns,0.941
ide_bridge_eco,power_mw,37.3107
ide_bridge_eco,setup_slack_ns,0.01298
ide_bridge_eco,synth_cells,50414
ide_bridge_eco,timed_endpoints,160348
ide_bridge_eco,wire_length_um,695771
