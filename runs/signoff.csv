name,figure,value
psr_part,bench_cycles,14276
psr_part,bench_fwd_accept_per_kcycle,1000
psr_part,bench_fwd_latency_cycles,8
psr_part,bench_rev_latency_cycles,12
psr_part,bench_trace_update_per_kcycle,2000
psr_part,cell_area_um2,207522
psr_part,core_area_um2,925351
psr_part,die_area_um2,947427
psr_part,excepted_endpoints,1132
psr_part,exceptions,5
psr_part,hold_slack_ns,0.099354
psr_part,max_delays_ns,24.25
psr_part,period_ns,8.5
psr_part,power_mw,4.5596
psr_part,setup_slack_ns,0.174116
psr_part,synth_cells,8183
psr_part,timed_endpoints,8829
psr_part,wire_length_um,1.04245e+06
psr_top,bench_cycles,14276
psr_top,bench_fwd_accept_per_kcycle,1000
psr_top,bench_fwd_latency_cycles,8
psr_top,bench_rev_latency_cycles,12
psr_top,bench_trace_update_per_kcycle,2000
psr_top,cell_area_um2,572349
psr_top,core_area_um2,5.13395e+06
psr_top,die_area_um2,5.15644e+06
psr_top,excepted_endpoints,2842
psr_top,exceptions,9
psr_top,hold_slack_ns,0.095406
psr_top,max_delays_ns,32.75
psr_top,period_ns,8.5
psr_top,power_mw,36.026
psr_top,setup_slack_ns,0.167497
psr_top,synth_cells,14578
psr_top,timed_endpoints,25788
psr_top,wire_length_um,2.29289e+06
