name,figure,value
dsv_guard,bench_cycles,9820
dsv_guard,bench_forged_interval_cycles,7.984
dsv_guard,bench_hash_interval_cycles,4
dsv_guard,bench_sweep_accesses_errors,0
dsv_guard,bench_sweep_waits_errors,0
dsv_guard,bench_verdict_latency_cycles,30
dsv_guard,bench_virus_end_ns,8341
dsv_guard,bench_virus_start_ns,3824
dsv_guard,cell_area_um2,12765.5
dsv_guard,core_area_um2,47152.2
dsv_guard,die_area_um2,49087.2
dsv_guard,excepted_endpoints,1352
dsv_guard,exceptions,9
dsv_guard,hold_slack_ns,0.004905
dsv_guard,max_delays_ns,14.941
dsv_guard,period_ns,0.941
dsv_guard,power_mw,73.078
dsv_guard,setup_slack_ns,0.037807
dsv_guard,synth_cells,71658
dsv_guard,timed_endpoints,99519
dsv_guard,wire_length_um,728937
dsv_guard_eco1,bench_cycles,9820
dsv_guard_eco1,bench_forged_interval_cycles,7.984
dsv_guard_eco1,bench_hash_interval_cycles,4
dsv_guard_eco1,bench_sweep_accesses_errors,0
dsv_guard_eco1,bench_sweep_waits_errors,0
dsv_guard_eco1,bench_verdict_latency_cycles,30
dsv_guard_eco1,bench_virus_end_ns,8341
dsv_guard_eco1,bench_virus_start_ns,3824
dsv_guard_eco1,cell_area_um2,12629.4
dsv_guard_eco1,core_area_um2,47152.2
dsv_guard_eco1,die_area_um2,49087.2
dsv_guard_eco1,excepted_endpoints,1352
dsv_guard_eco1,exceptions,9
dsv_guard_eco1,hold_slack_ns,0.008629
dsv_guard_eco1,max_delays_ns,14.941
dsv_guard_eco1,period_ns,0.941
dsv_guard_eco1,power_mw,72.5381
dsv_guard_eco1,setup_slack_ns,0.016915
dsv_guard_eco1,synth_cells,71658
dsv_guard_eco1,timed_endpoints,99519
dsv_guard_eco1,wire_length_um,775284
dsv_guard_eco2,bench_cycles,9901
dsv_guard_eco2,bench_forged_interval_cycles,7.984
dsv_guard_eco2,bench_hash_interval_cycles,4
dsv_guard_eco2,bench_sweep_accesses_errors,0
dsv_guard_eco2,bench_sweep_waits_errors,0
dsv_guard_eco2,bench_verdict_latency_cycles,30
dsv_guard_eco2,bench_virus_end_ns,8417
dsv_guard_eco2,bench_virus_start_ns,3900
dsv_guard_eco2,cell_area_um2,12765.5
dsv_guard_eco2,core_area_um2,47152.2
dsv_guard_eco2,die_area_um2,49087.2
dsv_guard_eco2,excepted_endpoints,1362
dsv_guard_eco2,exceptions,9
dsv_guard_eco2,hold_slack_ns,0.004904
dsv_guard_eco2,max_delays_ns,14.941
dsv_guard_eco2,period_ns,0.941
dsv_guard_eco2,power_mw,73.0814
dsv_guard_eco2,setup_slack_ns,0.037807
dsv_guard_eco2,synth_cells,71278
dsv_guard_eco2,timed_endpoints,99525
dsv_guard_eco2,wire_length_um,729050
