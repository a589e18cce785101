name,figure,value
dma_translator,bench_cycles,12007
dma_translator,bench_hit_latency_cycles,8
dma_translator,bench_hit_throughput,1
dma_translator,bench_workload_from_ns,7843.1
dma_translator,bench_workload_to_ns,12843.1
dma_translator,cell_area_um2,14056.7
dma_translator,core_area_um2,56589.4
dma_translator,die_area_um2,57678.1
dma_translator,excepted_endpoints,3982
dma_translator,exceptions,17
dma_translator,hold_slack_ns,0.005622
dma_translator,max_delays_ns,11.25
dma_translator,period_ns,1.25
dma_translator,power_mw,146.672
dma_translator,setup_slack_ns,0.017073
dma_translator,synth_cells,70654
dma_translator,timed_endpoints,62194
dma_translator,wire_length_um,758565
dma_translator_b0,bench_cycles,12031
dma_translator_b0,bench_hit_latency_cycles,8
dma_translator_b0,bench_hit_throughput,1
dma_translator_b0,bench_workload_from_ns,7873.1
dma_translator_b0,bench_workload_to_ns,12873.1
dma_translator_b0,cell_area_um2,14056.7
dma_translator_b0,core_area_um2,56589.4
dma_translator_b0,die_area_um2,57678.1
dma_translator_b0,excepted_endpoints,3988
dma_translator_b0,exceptions,17
dma_translator_b0,hold_slack_ns,0.00562
dma_translator_b0,max_delays_ns,11.25
dma_translator_b0,period_ns,1.25
dma_translator_b0,power_mw,146.803
dma_translator_b0,setup_slack_ns,0.015335
dma_translator_b0,synth_cells,72353
dma_translator_b0,timed_endpoints,62196
dma_translator_b0,wire_length_um,758850
