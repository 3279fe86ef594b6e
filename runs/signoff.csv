name,figure,value
beid_qm,bench_cycles,4000
beid_qm,bench_deq_latency_cycles,4
beid_qm,bench_deq_latency_seen,4
beid_qm,bench_deq_per_cycle,1
beid_qm,bench_enq_per_cycle,1
beid_qm,bench_idle_end_ns,2949.8
beid_qm,bench_idle_start_ns,709.8
beid_qm,bench_link_chases,3751
beid_qm,bench_link_writes,3950
beid_qm,bench_shallow_deq_latency_cycles,4
beid_qm,bench_shallow_deq_per_cycle,1
beid_qm,bench_shallow_enq_per_cycle,1
beid_qm,bench_shallow_link_chases,0
beid_qm,bench_shallow_link_writes,0
beid_qm,bench_single_deq_latency_cycles,4
beid_qm,bench_single_deq_per_cycle,1
beid_qm,bench_single_enq_per_cycle,1
beid_qm,bench_workload_end_ns,6419.8
beid_qm,bench_workload_start_ns,1939.8
beid_qm,cell_area_um2,2406.71
beid_qm,core_area_um2,70012
beid_qm,die_area_um2,72316.8
beid_qm,excepted_endpoints,340
beid_qm,exceptions,13
beid_qm,hold_slack_ns,0.010994
beid_qm,max_delays_ns,1.12
beid_qm,period_ns,1.12
beid_qm,power_mw,160.861
beid_qm,setup_slack_ns,0.09009
beid_qm,standard_cell_power_mw,5.54089
beid_qm,synth_cells,9852
beid_qm,timed_endpoints,14975
beid_qm,wire_length_um,219866
beid_qm-eco,bench_cycles,4000
beid_qm-eco,bench_deq_latency_cycles,4
beid_qm-eco,bench_deq_latency_seen,4
beid_qm-eco,bench_deq_per_cycle,1
beid_qm-eco,bench_enq_per_cycle,1
beid_qm-eco,bench_idle_end_ns,2949.8
beid_qm-eco,bench_idle_start_ns,709.8
beid_qm-eco,bench_link_chases,3751
beid_qm-eco,bench_link_writes,3950
beid_qm-eco,bench_shallow_deq_latency_cycles,4
beid_qm-eco,bench_shallow_deq_per_cycle,1
beid_qm-eco,bench_shallow_enq_per_cycle,1
beid_qm-eco,bench_shallow_link_chases,0
beid_qm-eco,bench_shallow_link_writes,0
beid_qm-eco,bench_single_deq_latency_cycles,4
beid_qm-eco,bench_single_deq_per_cycle,1
beid_qm-eco,bench_single_enq_per_cycle,1
beid_qm-eco,bench_workload_end_ns,6419.8
beid_qm-eco,bench_workload_start_ns,1939.8
beid_qm-eco,cell_area_um2,2146.58
beid_qm-eco,core_area_um2,73953.5
beid_qm-eco,die_area_um2,76321.8
beid_qm-eco,excepted_endpoints,340
beid_qm-eco,exceptions,13
beid_qm-eco,hold_slack_ns,0.010959
beid_qm-eco,max_delays_ns,1.12
beid_qm-eco,period_ns,1.12
beid_qm-eco,power_mw,165.24
beid_qm-eco,setup_slack_ns,0.134981
beid_qm-eco,synth_cells,9926
beid_qm-eco,timed_endpoints,14930
beid_qm-eco,wire_length_um,219852
qm_partition,bench_cycles,4000
qm_partition,bench_deq_latency_cycles,4
qm_partition,bench_deq_latency_seen,4
qm_partition,bench_deq_per_cycle,1
qm_partition,bench_enq_per_cycle,1
qm_partition,bench_idle_end_ns,2949.8
qm_partition,bench_idle_start_ns,709.8
qm_partition,bench_link_chases,3751
qm_partition,bench_link_writes,3950
qm_partition,bench_shallow_deq_latency_cycles,4
qm_partition,bench_shallow_deq_per_cycle,1
qm_partition,bench_shallow_enq_per_cycle,1
qm_partition,bench_shallow_link_chases,0
qm_partition,bench_shallow_link_writes,0
qm_partition,bench_single_deq_latency_cycles,4
qm_partition,bench_single_deq_per_cycle,1
qm_partition,bench_single_enq_per_cycle,1
qm_partition,bench_workload_end_ns,6419.8
qm_partition,bench_workload_start_ns,1939.8
qm_partition,cell_area_um2,7308.31
qm_partition,core_area_um2,13259.6
qm_partition,die_area_um2,13763.5
qm_partition,excepted_endpoints,0
qm_partition,exceptions,1
qm_partition,hold_slack_ns,0.014842
qm_partition,period_ns,1.12
qm_partition,power_mw,34.6163
qm_partition,setup_slack_ns,0.043929
qm_partition,standard_cell_power_mw,8.80346
qm_partition,synth_cells,42689
qm_partition,timed_endpoints,37298
qm_partition,wire_length_um,358831
qm_partition-eco,bench_cycles,4000
qm_partition-eco,bench_deq_latency_cycles,4
qm_partition-eco,bench_deq_latency_seen,4
qm_partition-eco,bench_deq_per_cycle,1
qm_partition-eco,bench_enq_per_cycle,1
qm_partition-eco,bench_idle_end_ns,2949.8
qm_partition-eco,bench_idle_start_ns,709.8
qm_partition-eco,bench_link_chases,3751
qm_partition-eco,bench_link_writes,3950
qm_partition-eco,bench_shallow_deq_latency_cycles,4
qm_partition-eco,bench_shallow_deq_per_cycle,1
qm_partition-eco,bench_shallow_enq_per_cycle,1
qm_partition-eco,bench_shallow_link_chases,0
qm_partition-eco,bench_shallow_link_writes,0
qm_partition-eco,bench_single_deq_latency_cycles,4
qm_partition-eco,bench_single_deq_per_cycle,1
qm_partition-eco,bench_single_enq_per_cycle,1
qm_partition-eco,bench_workload_end_ns,6419.8
qm_partition-eco,bench_workload_start_ns,1939.8
qm_partition-eco,cell_area_um2,7513.57
qm_partition-eco,core_area_um2,14086.4
qm_partition-eco,die_area_um2,14605.2
qm_partition-eco,excepted_endpoints,0
qm_partition-eco,exceptions,1
qm_partition-eco,hold_slack_ns,0.011206
qm_partition-eco,period_ns,1.12
qm_partition-eco,power_mw,35.6487
qm_partition-eco,setup_slack_ns,0.071589
qm_partition-eco,synth_cells,45519
qm_partition-eco,timed_endpoints,39980
qm_partition-eco,wire_length_um,384052
