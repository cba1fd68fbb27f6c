name,figure,value
goshen_mtt,bench_bursts_per_kcycle,1000
goshen_mtt,bench_cycles,6493
goshen_mtt,bench_latency_cycles,12
goshen_mtt,bench_uniform_bursts_per_kcycle,436
goshen_mtt,bench_workload_from_ns,2553
goshen_mtt,bench_workload_to_ns,4353
goshen_mtt,cell_area_um2,12255.5
goshen_mtt,core_area_um2,267405
goshen_mtt,die_area_um2,267405
goshen_mtt,excepted_endpoints,268
goshen_mtt,exceptions,15
goshen_mtt,hold_slack_ns,0.012042
goshen_mtt,max_delays_ns,0.9
goshen_mtt,period_ns,0.9
goshen_mtt,power_mw,299.817
goshen_mtt,setup_slack_ns,0.040712
goshen_mtt,synth_cells,47456
goshen_mtt,timed_endpoints,77862
goshen_mtt,wire_length_um,1.18938e+06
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
mtt_slice,hold_slack_ns,0.005678
mtt_slice,period_ns,0.9
mtt_slice,power_mw,33.9965
mtt_slice,setup_slack_ns,0.007895
mtt_slice,synth_cells,18194
mtt_slice,timed_endpoints,30774
mtt_slice,wire_length_um,372717
