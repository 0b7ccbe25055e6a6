name,figure,value
orlop_iecc,bench_cold_stream_fill_reads,568
orlop_iecc,bench_cold_stream_lines_per_kcycle,907.1
orlop_iecc,bench_lines_per_kcycle,1000
orlop_iecc,bench_partial_writes_cold_per_kcycle,213.5
orlop_iecc,bench_partial_writes_per_kcycle,213.5
orlop_iecc,bench_partial_writes_warm_per_kcycle,246
orlop_iecc,bench_workload_end_ns,3694.4
orlop_iecc,bench_workload_start_ns,1469.4
orlop_iecc,cell_area_um2,25617.6
orlop_iecc,core_area_um2,83742.3
orlop_iecc,die_area_um2,84998.5
orlop_iecc,excepted_endpoints,2
orlop_iecc,exceptions,5
orlop_iecc,hold_slack_ns,-0.010651
orlop_iecc,max_delays_ns,1.239
orlop_iecc,period_ns,0.889
orlop_iecc,power_mw,193.486
orlop_iecc,setup_slack_ns,-0.083025
orlop_iecc,synth_cells,142758
orlop_iecc,timed_endpoints,145931
orlop_iecc,wire_length_um,2.21988e+06
