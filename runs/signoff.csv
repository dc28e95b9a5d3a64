name,figure,value
bct_bank,bench_cycles,2048
bct_bank,bench_hit_latency_bank0_cycles,10
bct_bank,bench_hit_latency_bank1_cycles,10
bct_bank,bench_hit_latency_bank2_cycles,10
bct_bank,bench_hit_latency_bank3_cycles,10
bct_bank,bench_hit_latency_cycles,10
bct_bank,bench_lookups_per_cycle,1
bct_bank,bench_mixed_lookups_per_cycle,0.903
bct_bank,bench_workload_end_ns,3866
bct_bank,bench_workload_start_ns,1590
bct_bank,cell_area_um2,4010.58
bct_bank,core_area_um2,18170.3
bct_bank,die_area_um2,18170.3
bct_bank,excepted_endpoints,0
bct_bank,exceptions,2
bct_bank,hold_slack_ns,0.011951
bct_bank,period_ns,1.111
bct_bank,power_mw,54.2754
bct_bank,setup_slack_ns,0.023567
bct_bank,synth_cells,23158
bct_bank,timed_endpoints,21820
bct_bank,wire_length_um,242114
bct_top,bench_cycles,2048
bct_top,bench_hit_latency_bank0_cycles,10
bct_top,bench_hit_latency_bank1_cycles,10
bct_top,bench_hit_latency_bank2_cycles,10
bct_top,bench_hit_latency_bank3_cycles,10
bct_top,bench_hit_latency_cycles,10
bct_top,bench_lookups_per_cycle,1
bct_top,bench_mixed_lookups_per_cycle,0.903
bct_top,bench_workload_end_ns,3866
bct_top,bench_workload_start_ns,1590
bct_top,cell_area_um2,4343.18
bct_top,core_area_um2,84811.2
bct_top,die_area_um2,84811.2
bct_top,excepted_endpoints,383
bct_top,exceptions,14
bct_top,hold_slack_ns,0.010997
bct_top,max_delays_ns,11.111
bct_top,period_ns,1.111
bct_top,power_mw,240.869
bct_top,setup_slack_ns,0.075364
bct_top,synth_cells,16224
bct_top,timed_endpoints,34048
bct_top,wire_length_um,269891
