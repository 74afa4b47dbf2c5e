name,figure,value
vpu_slice,bench_fma_per_cycle,7.96
vpu_slice,bench_store_latency_cycles,11
vpu_slice,cell_area_um2,7072.73
vpu_slice,core_area_um2,18067.7
vpu_slice,die_area_um2,18669.2
vpu_slice,excepted_endpoints,0
vpu_slice,exceptions,2
vpu_slice,hold_slack_ns,0.008514
vpu_slice,period_ns,1.25
vpu_slice,power_mw,37.8877
vpu_slice,setup_slack_ns,0.105023
vpu_slice,synth_cells,40863
vpu_slice,timed_endpoints,27496
vpu_slice,wire_length_um,304687
