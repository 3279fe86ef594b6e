name,figure,value
beid_qm,bench_cycles,6000
beid_qm,bench_deq_latency_cycles,4
beid_qm,bench_deq_latency_seen,4
beid_qm,bench_deq_per_cycle,1
beid_qm,bench_enq_per_cycle,1
beid_qm,bench_idle_end_ns,2919.6
beid_qm,bench_idle_start_ns,679.6
beid_qm,bench_workload_end_ns,6903.7
beid_qm,bench_workload_start_ns,183.7
beid_qm,cell_area_um2,2122.76
beid_qm,core_area_um2,75834.7
beid_qm,die_area_um2,78232.8
beid_qm,excepted_endpoints,340
beid_qm,exceptions,14
beid_qm,hold_slack_ns,0.009984
beid_qm,max_delays_ns,1.12
beid_qm,period_ns,1.12
beid_qm,power_mw,320.947
beid_qm,setup_slack_ns,0.122191
beid_qm,synth_cells,9822
beid_qm,timed_endpoints,12306
beid_qm,wire_length_um,218597
qm_partition,bench_cycles,6000
qm_partition,bench_deq_latency_cycles,4
qm_partition,bench_deq_latency_seen,4
qm_partition,bench_deq_per_cycle,1
qm_partition,bench_enq_per_cycle,1
qm_partition,bench_idle_end_ns,2919.6
qm_partition,bench_idle_start_ns,679.6
qm_partition,bench_workload_end_ns,6903.7
qm_partition,bench_workload_start_ns,183.7
qm_partition,cell_area_um2,7650.87
qm_partition,core_area_um2,14467.1
qm_partition,die_area_um2,14993.4
qm_partition,excepted_endpoints,0
qm_partition,exceptions,2
qm_partition,hold_slack_ns,0.016784
qm_partition,period_ns,1.12
qm_partition,power_mw,65.9028
qm_partition,setup_slack_ns,0.066104
qm_partition,synth_cells,46891
qm_partition,timed_endpoints,32638
qm_partition,wire_length_um,379121
