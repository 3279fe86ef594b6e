name,figure,value
qm_partition,bench_cycles,6000
qm_partition,bench_deq_latency_cycles,4
qm_partition,bench_deq_latency_seen,4
qm_partition,bench_deq_per_cycle,1
qm_partition,bench_enq_per_cycle,1
qm_partition,bench_idle_end_ns,2919.6
qm_partition,bench_idle_start_ns,679.6
qm_partition,bench_workload_end_ns,6903.7
qm_partition,bench_workload_start_ns,183.7
qm_partition,cell_area_um2,7663.95
qm_partition,core_area_um2,14514.7
qm_partition,die_area_um2,15041.9
qm_partition,excepted_endpoints,0
qm_partition,exceptions,2
qm_partition,hold_slack_ns,0.014245
qm_partition,period_ns,1.12
qm_partition,power_mw,65.6835
qm_partition,setup_slack_ns,0.078907
qm_partition,synth_cells,47125
qm_partition,timed_endpoints,32638
qm_partition,wire_length_um,386083
