name,figure,value
vpu,bench_fma_per_cycle,7.96
vpu,bench_store_latency_cycles,11
vpu,cell_area_um2,5668.15
vpu,core_area_um2,102289
vpu,die_area_um2,103857
vpu,excepted_endpoints,304
vpu,exceptions,18
vpu,hold_slack_ns,0.01027
vpu,max_delays_ns,1.25
vpu,period_ns,1.25
vpu,power_mw,188.213
vpu,setup_slack_ns,0.012698
vpu,synth_cells,26109
vpu,timed_endpoints,25312
vpu,wire_length_um,350371
vpu_slice,bench_fma_per_cycle,7.96
vpu_slice,bench_store_latency_cycles,11
vpu_slice,cell_area_um2,7000.75
vpu_slice,core_area_um2,18067.7
vpu_slice,die_area_um2,18669.2
vpu_slice,excepted_endpoints,0
vpu_slice,exceptions,2
vpu_slice,hold_slack_ns,0.015985
vpu_slice,period_ns,1.25
vpu_slice,power_mw,37.6845
vpu_slice,setup_slack_ns,0.13351
vpu_slice,synth_cells,40863
vpu_slice,timed_endpoints,27496
vpu_slice,wire_length_um,298334
