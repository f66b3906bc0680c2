name,figure,value
pirita_fde,bench_block_cycles,256
pirita_fde,bench_latency_cycles,1132
pirita_fde,bench_latency_spread_cycles,1
pirita_fde,cell_area_um2,16293.2
pirita_fde,core_area_um2,41264.3
pirita_fde,die_area_um2,42200.9
pirita_fde,excepted_endpoints,188
pirita_fde,exceptions,14
pirita_fde,hold_slack_ns,0.019618
pirita_fde,max_delays_ns,0.909
pirita_fde,period_ns,0.909
pirita_fde,power_mw,67.3079
pirita_fde,setup_slack_ns,0.01927
pirita_fde,synth_cells,89181
pirita_fde,timed_endpoints,77288
pirita_fde,wire_length_um,464311
pirita_fde_compact,bench_block_cycles,256
pirita_fde_compact,bench_latency_cycles,1132
pirita_fde_compact,bench_latency_spread_cycles,1
pirita_fde_compact,cell_area_um2,15356.3
pirita_fde_compact,core_area_um2,35006
pirita_fde_compact,die_area_um2,35869.1
pirita_fde_compact,excepted_endpoints,188
pirita_fde_compact,exceptions,14
pirita_fde_compact,hold_slack_ns,0.011923
pirita_fde_compact,max_delays_ns,0.909
pirita_fde_compact,period_ns,0.909
pirita_fde_compact,power_mw,66.1911
pirita_fde_compact,setup_slack_ns,0.019311
pirita_fde_compact,synth_cells,89181
pirita_fde_compact,timed_endpoints,77288
pirita_fde_compact,wire_length_um,435769
pirita_fde_eco,bench_block_cycles,256
pirita_fde_eco,bench_latency_cycles,1128
pirita_fde_eco,bench_latency_spread_cycles,1
pirita_fde_eco,cell_area_um2,16073.8
pirita_fde_eco,core_area_um2,41264.3
pirita_fde_eco,die_area_um2,42200.9
pirita_fde_eco,excepted_endpoints,188
pirita_fde_eco,exceptions,14
pirita_fde_eco,hold_slack_ns,0.019904
pirita_fde_eco,max_delays_ns,0.909
pirita_fde_eco,period_ns,0.909
pirita_fde_eco,power_mw,66.8293
pirita_fde_eco,setup_slack_ns,0.019798
pirita_fde_eco,synth_cells,88081
pirita_fde_eco,timed_endpoints,76248
pirita_fde_eco,wire_length_um,450182
