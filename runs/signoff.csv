name,figure,value
dsv_guard,bench_cycles,9901
dsv_guard,bench_forged_interval_cycles,7.984
dsv_guard,bench_hash_interval_cycles,4
dsv_guard,bench_sweep_accesses_errors,0
dsv_guard,bench_sweep_waits_errors,0
dsv_guard,bench_verdict_latency_cycles,30
dsv_guard,bench_virus_end_ns,8417
dsv_guard,bench_virus_start_ns,3900
dsv_guard,cell_area_um2,12556
dsv_guard,core_area_um2,47152.2
dsv_guard,die_area_um2,49087.2
dsv_guard,excepted_endpoints,1460
dsv_guard,exceptions,9
dsv_guard,hold_slack_ns,0.003532
dsv_guard,max_delays_ns,14.941
dsv_guard,period_ns,0.941
dsv_guard,power_mw,65.4986
dsv_guard,setup_slack_ns,0.035919
dsv_guard,synth_cells,68347
dsv_guard,timed_endpoints,99888
dsv_guard,wire_length_um,713467
