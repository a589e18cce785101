name,figure,value
dma_translator,bench_cycles,12047
dma_translator,bench_hit_latency_cycles,8
dma_translator,bench_hit_throughput,1
dma_translator,bench_workload_from_ns,7893.1
dma_translator,bench_workload_to_ns,12893.1
dma_translator,cell_area_um2,12060.3
dma_translator,core_area_um2,52921.6
dma_translator,die_area_um2,53972.5
dma_translator,excepted_endpoints,3988
dma_translator,exceptions,17
dma_translator,hold_slack_ns,0.002962
dma_translator,max_delays_ns,11.25
dma_translator,period_ns,1.25
dma_translator,power_mw,140.047
dma_translator,setup_slack_ns,0.003534
dma_translator,synth_cells,72684
dma_translator,timed_endpoints,63166
dma_translator,wire_length_um,777400
dma_translator_b0,bench_cycles,12031
dma_translator_b0,bench_hit_latency_cycles,7
dma_translator_b0,bench_hit_throughput,1
dma_translator_b0,bench_workload_from_ns,7873.1
dma_translator_b0,bench_workload_to_ns,12873.1
dma_translator_b0,cell_area_um2,12060.3
dma_translator_b0,core_area_um2,52921.6
dma_translator_b0,die_area_um2,53972.5
dma_translator_b0,excepted_endpoints,3994
dma_translator_b0,exceptions,17
dma_translator_b0,hold_slack_ns,0.002961
dma_translator_b0,max_delays_ns,11.25
dma_translator_b0,period_ns,1.25
dma_translator_b0,power_mw,140.055
dma_translator_b0,setup_slack_ns,0.003527
dma_translator_b0,synth_cells,71417
dma_translator_b0,timed_endpoints,63168
dma_translator_b0,wire_length_um,777649
