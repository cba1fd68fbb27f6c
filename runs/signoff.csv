name,figure,value
mtt_slice,bench_bursts_per_kcycle,1000
mtt_slice,bench_cycles,6493
mtt_slice,bench_latency_cycles,12
mtt_slice,bench_uniform_bursts_per_kcycle,436
mtt_slice,bench_workload_from_ns,2553
mtt_slice,bench_workload_to_ns,4353
mtt_slice,cell_area_um2,4454.42
mtt_slice,core_area_um2,25530.2
mtt_slice,die_area_um2,26019.4
mtt_slice,excepted_endpoints,0
mtt_slice,exceptions,2
mtt_slice,hold_slack_ns,0.005653
mtt_slice,period_ns,0.9
mtt_slice,power_mw,33.9958
mtt_slice,setup_slack_ns,0.007698
mtt_slice,synth_cells,18194
mtt_slice,timed_endpoints,30774
mtt_slice,wire_length_um,372716
