name,figure,value
dma_translator,bench_cycles,12031
dma_translator,bench_hit_latency_cycles,7
dma_translator,bench_hit_throughput,1
dma_translator,bench_workload_from_ns,7873.1
dma_translator,bench_workload_to_ns,12873.1
dma_translator,cell_area_um2,13886.26902
dma_translator,core_area_um2,54002.10384
dma_translator,die_area_um2,55076.0
dma_translator,excepted_endpoints,3982
dma_translator,exceptions,17
dma_translator,hold_slack_ns,-0.000289
dma_translator,max_delays_ns,11.25
dma_translator,period_ns,1.25
dma_translator,power_mw,141.003545
dma_translator,setup_slack_ns,-0.046387
dma_translator,synth_cells,72631
dma_translator,timed_endpoints,62108
dma_translator,wire_length_um,783123.299
