name,figure,value
bct_bank,bench_cycles,2048
bct_bank,bench_hit_latency_bank0_cycles,11
bct_bank,bench_hit_latency_bank1_cycles,11
bct_bank,bench_hit_latency_bank2_cycles,11
bct_bank,bench_hit_latency_bank3_cycles,11
bct_bank,bench_hit_latency_cycles,11
bct_bank,bench_lookups_per_cycle,1
bct_bank,bench_mixed_lookups_per_cycle,0.898
bct_bank,bench_queue_full_bank_lookups_per_cycle,0.694
bct_bank,bench_queue_full_credit_bound_per_cycle,0.727
bct_bank,bench_queue_full_hit_backlog,8
bct_bank,bench_queue_full_hit_round_trip_cycles,11
bct_bank,bench_queue_full_miss_burst,4
bct_bank,bench_queue_full_miss_round_trip_cycles,5
bct_bank,bench_workload_end_ns,3870
bct_bank,bench_workload_start_ns,1593
bct_bank,cell_area_um2,4109.14
bct_bank,core_area_um2,18170.3
bct_bank,die_area_um2,18170.3
bct_bank,excepted_endpoints,0
bct_bank,exceptions,2
bct_bank,hold_slack_ns,0.011147
bct_bank,period_ns,1.111
bct_bank,power_mw,54.3491
bct_bank,setup_slack_ns,0.036683
bct_bank,synth_cells,23333
bct_bank,timed_endpoints,21820
bct_bank,wire_length_um,239965
bct_bank_fp2,bench_cycles,2048
bct_bank_fp2,bench_hit_latency_bank0_cycles,11
bct_bank_fp2,bench_hit_latency_bank1_cycles,11
bct_bank_fp2,bench_hit_latency_bank2_cycles,11
bct_bank_fp2,bench_hit_latency_bank3_cycles,11
bct_bank_fp2,bench_hit_latency_cycles,11
bct_bank_fp2,bench_lookups_per_cycle,1
bct_bank_fp2,bench_mixed_lookups_per_cycle,0.898
bct_bank_fp2,bench_queue_full_bank_lookups_per_cycle,0.694
bct_bank_fp2,bench_queue_full_credit_bound_per_cycle,0.727
bct_bank_fp2,bench_queue_full_hit_backlog,8
bct_bank_fp2,bench_queue_full_hit_round_trip_cycles,11
bct_bank_fp2,bench_queue_full_miss_burst,4
bct_bank_fp2,bench_queue_full_miss_round_trip_cycles,5
bct_bank_fp2,bench_workload_end_ns,3870
bct_bank_fp2,bench_workload_start_ns,1593
bct_bank_fp2,cell_area_um2,4133.72
bct_bank_fp2,core_area_um2,18237.6
bct_bank_fp2,die_area_um2,18237.6
bct_bank_fp2,excepted_endpoints,0
bct_bank_fp2,exceptions,2
bct_bank_fp2,hold_slack_ns,0.011803
bct_bank_fp2,period_ns,1.111
bct_bank_fp2,power_mw,54.3612
bct_bank_fp2,setup_slack_ns,0.016772
bct_bank_fp2,synth_cells,23212
bct_bank_fp2,timed_endpoints,21824
bct_bank_fp2,wire_length_um,248200
bct_bank_metal,bench_cycles,2048
bct_bank_metal,bench_hit_latency_bank0_cycles,11
bct_bank_metal,bench_hit_latency_bank1_cycles,11
bct_bank_metal,bench_hit_latency_bank2_cycles,11
bct_bank_metal,bench_hit_latency_bank3_cycles,11
bct_bank_metal,bench_hit_latency_cycles,11
bct_bank_metal,bench_lookups_per_cycle,1
bct_bank_metal,bench_mixed_lookups_per_cycle,0.898
bct_bank_metal,bench_queue_full_bank_lookups_per_cycle,0.694
bct_bank_metal,bench_queue_full_credit_bound_per_cycle,0.727
bct_bank_metal,bench_queue_full_hit_backlog,8
bct_bank_metal,bench_queue_full_hit_round_trip_cycles,11
bct_bank_metal,bench_queue_full_miss_burst,4
bct_bank_metal,bench_queue_full_miss_round_trip_cycles,5
bct_bank_metal,bench_workload_end_ns,3870
bct_bank_metal,bench_workload_start_ns,1593
bct_bank_metal,cell_area_um2,4140.63
bct_bank_metal,core_area_um2,18170.3
bct_bank_metal,die_area_um2,18170.3
bct_bank_metal,excepted_endpoints,0
bct_bank_metal,exceptions,2
bct_bank_metal,hold_slack_ns,0.011141
bct_bank_metal,period_ns,1.111
bct_bank_metal,power_mw,54.3928
bct_bank_metal,setup_slack_ns,0.038517
bct_bank_metal,synth_cells,23212
bct_bank_metal,timed_endpoints,21824
bct_bank_metal,wire_length_um,240559
bct_bank_spare,bench_cycles,2048
bct_bank_spare,bench_hit_latency_bank0_cycles,11
bct_bank_spare,bench_hit_latency_bank1_cycles,11
bct_bank_spare,bench_hit_latency_bank2_cycles,11
bct_bank_spare,bench_hit_latency_bank3_cycles,11
bct_bank_spare,bench_hit_latency_cycles,11
bct_bank_spare,bench_lookups_per_cycle,1
bct_bank_spare,bench_mixed_lookups_per_cycle,0.898
bct_bank_spare,bench_queue_full_bank_lookups_per_cycle,0.694
bct_bank_spare,bench_queue_full_credit_bound_per_cycle,0.727
bct_bank_spare,bench_queue_full_hit_backlog,8
bct_bank_spare,bench_queue_full_hit_round_trip_cycles,11
bct_bank_spare,bench_queue_full_miss_burst,4
bct_bank_spare,bench_queue_full_miss_round_trip_cycles,5
bct_bank_spare,bench_workload_end_ns,3870
bct_bank_spare,bench_workload_start_ns,1593
bct_bank_spare,cell_area_um2,4140.63
bct_bank_spare,core_area_um2,18170.3
bct_bank_spare,die_area_um2,18170.3
bct_bank_spare,excepted_endpoints,0
bct_bank_spare,exceptions,2
bct_bank_spare,hold_slack_ns,0.011141
bct_bank_spare,period_ns,1.111
bct_bank_spare,power_mw,54.3922
bct_bank_spare,setup_slack_ns,0.037547
bct_bank_spare,synth_cells,23333
bct_bank_spare,timed_endpoints,21820
bct_bank_spare,wire_length_um,240172
bct_top,bench_cycles,2048
bct_top,bench_hit_latency_bank0_cycles,11
bct_top,bench_hit_latency_bank1_cycles,11
bct_top,bench_hit_latency_bank2_cycles,11
bct_top,bench_hit_latency_bank3_cycles,11
bct_top,bench_hit_latency_cycles,11
bct_top,bench_lookups_per_cycle,1
bct_top,bench_mixed_lookups_per_cycle,0.898
bct_top,bench_queue_full_bank_lookups_per_cycle,0.694
bct_top,bench_queue_full_credit_bound_per_cycle,0.727
bct_top,bench_queue_full_hit_backlog,8
bct_top,bench_queue_full_hit_round_trip_cycles,11
bct_top,bench_queue_full_miss_burst,4
bct_top,bench_queue_full_miss_round_trip_cycles,5
bct_top,bench_workload_end_ns,3870
bct_top,bench_workload_start_ns,1593
bct_top,cell_area_um2,4343.44
bct_top,core_area_um2,84811.2
bct_top,die_area_um2,84811.2
bct_top,excepted_endpoints,387
bct_top,exceptions,8
bct_top,hold_slack_ns,0.010657
bct_top,max_delays_ns,1.111
bct_top,period_ns,1.111
bct_top,power_mw,241.399
bct_top,setup_slack_ns,0.08149
bct_top,synth_cells,16752
bct_top,timed_endpoints,34640
bct_top,wire_length_um,257594
bct_top_eco,bench_cycles,2048
bct_top_eco,bench_hit_latency_bank0_cycles,11
bct_top_eco,bench_hit_latency_bank1_cycles,11
bct_top_eco,bench_hit_latency_bank2_cycles,11
bct_top_eco,bench_hit_latency_bank3_cycles,11
bct_top_eco,bench_hit_latency_cycles,11
bct_top_eco,bench_lookups_per_cycle,1
bct_top_eco,bench_mixed_lookups_per_cycle,0.898
bct_top_eco,bench_queue_full_bank_lookups_per_cycle,0.694
bct_top_eco,bench_queue_full_credit_bound_per_cycle,0.727
bct_top_eco,bench_queue_full_hit_backlog,8
bct_top_eco,bench_queue_full_hit_round_trip_cycles,11
bct_top_eco,bench_queue_full_miss_burst,4
bct_top_eco,bench_queue_full_miss_round_trip_cycles,5
bct_top_eco,bench_workload_end_ns,3870
bct_top_eco,bench_workload_start_ns,1593
bct_top_eco,cell_area_um2,4372.75
bct_top_eco,core_area_um2,84811.2
bct_top_eco,die_area_um2,84811.2
bct_top_eco,excepted_endpoints,395
bct_top_eco,exceptions,10
bct_top_eco,hold_slack_ns,0.010869
bct_top_eco,max_delays_ns,5.211
bct_top_eco,period_ns,1.111
bct_top_eco,power_mw,241.425
bct_top_eco,setup_slack_ns,0.022917
bct_top_eco,synth_cells,16176
bct_top_eco,timed_endpoints,34678
bct_top_eco,wire_length_um,265977
bct_top_fp2,bench_cycles,2048
bct_top_fp2,bench_hit_latency_bank0_cycles,11
bct_top_fp2,bench_hit_latency_bank1_cycles,11
bct_top_fp2,bench_hit_latency_bank2_cycles,11
bct_top_fp2,bench_hit_latency_bank3_cycles,11
bct_top_fp2,bench_hit_latency_cycles,11
bct_top_fp2,bench_lookups_per_cycle,1
bct_top_fp2,bench_mixed_lookups_per_cycle,0.898
bct_top_fp2,bench_queue_full_bank_lookups_per_cycle,0.694
bct_top_fp2,bench_queue_full_credit_bound_per_cycle,0.727
bct_top_fp2,bench_queue_full_hit_backlog,8
bct_top_fp2,bench_queue_full_hit_round_trip_cycles,11
bct_top_fp2,bench_queue_full_miss_burst,4
bct_top_fp2,bench_queue_full_miss_round_trip_cycles,5
bct_top_fp2,bench_workload_end_ns,3870
bct_top_fp2,bench_workload_start_ns,1593
bct_top_fp2,cell_area_um2,4335.26
bct_top_fp2,core_area_um2,84811.2
bct_top_fp2,die_area_um2,84811.2
bct_top_fp2,excepted_endpoints,435
bct_top_fp2,exceptions,10
bct_top_fp2,hold_slack_ns,0.011658
bct_top_fp2,max_delays_ns,5.211
bct_top_fp2,period_ns,1.111
bct_top_fp2,power_mw,241.493
bct_top_fp2,setup_slack_ns,0.047995
bct_top_fp2,synth_cells,16160
bct_top_fp2,timed_endpoints,34726
bct_top_fp2,wire_length_um,268813
bct_top_metal,bench_cycles,2048
bct_top_metal,bench_hit_latency_bank0_cycles,11
bct_top_metal,bench_hit_latency_bank1_cycles,11
bct_top_metal,bench_hit_latency_bank2_cycles,11
bct_top_metal,bench_hit_latency_bank3_cycles,11
bct_top_metal,bench_hit_latency_cycles,11
bct_top_metal,bench_lookups_per_cycle,1
bct_top_metal,bench_mixed_lookups_per_cycle,0.898
bct_top_metal,bench_queue_full_bank_lookups_per_cycle,0.694
bct_top_metal,bench_queue_full_credit_bound_per_cycle,0.727
bct_top_metal,bench_queue_full_hit_backlog,8
bct_top_metal,bench_queue_full_hit_round_trip_cycles,11
bct_top_metal,bench_queue_full_miss_burst,4
bct_top_metal,bench_queue_full_miss_round_trip_cycles,5
bct_top_metal,bench_workload_end_ns,3870
bct_top_metal,bench_workload_start_ns,1593
bct_top_metal,cell_area_um2,4397.09
bct_top_metal,core_area_um2,84811.2
bct_top_metal,die_area_um2,84811.2
bct_top_metal,excepted_endpoints,395
bct_top_metal,exceptions,10
bct_top_metal,hold_slack_ns,0.010869
bct_top_metal,max_delays_ns,5.211
bct_top_metal,period_ns,1.111
bct_top_metal,power_mw,241.64
bct_top_metal,setup_slack_ns,0.022378
bct_top_metal,synth_cells,16176
bct_top_metal,timed_endpoints,34678
bct_top_metal,wire_length_um,266223
bct_top_spare,bench_cycles,2048
bct_top_spare,bench_hit_latency_bank0_cycles,11
bct_top_spare,bench_hit_latency_bank1_cycles,11
bct_top_spare,bench_hit_latency_bank2_cycles,11
bct_top_spare,bench_hit_latency_bank3_cycles,11
bct_top_spare,bench_hit_latency_cycles,11
bct_top_spare,bench_lookups_per_cycle,1
bct_top_spare,bench_mixed_lookups_per_cycle,0.898
bct_top_spare,bench_queue_full_bank_lookups_per_cycle,0.694
bct_top_spare,bench_queue_full_credit_bound_per_cycle,0.727
bct_top_spare,bench_queue_full_hit_backlog,8
bct_top_spare,bench_queue_full_hit_round_trip_cycles,11
bct_top_spare,bench_queue_full_miss_burst,4
bct_top_spare,bench_queue_full_miss_round_trip_cycles,5
bct_top_spare,bench_workload_end_ns,3870
bct_top_spare,bench_workload_start_ns,1593
bct_top_spare,cell_area_um2,4397.09
bct_top_spare,core_area_um2,84811.2
bct_top_spare,die_area_um2,84811.2
bct_top_spare,excepted_endpoints,395
bct_top_spare,exceptions,10
bct_top_spare,hold_slack_ns,0.010869
bct_top_spare,max_delays_ns,5.211
bct_top_spare,period_ns,1.111
bct_top_spare,power_mw,241.636
bct_top_spare,setup_slack_ns,0.022378
bct_top_spare,synth_cells,16176
bct_top_spare,timed_endpoints,34678
bct_top_spare,wire_length_um,266223
