name,figure,value
mlfr_chip,bench_cycles,25771
mlfr_chip,bench_drain_fifo_high_water_bytes,124
mlfr_chip,bench_fifo_high_water_bytes,89
mlfr_chip,bench_fragment_interval_cycles,4
mlfr_chip,bench_latency_max_cycles,14.96
mlfr_chip,bench_loss_recovery_ns,20330
mlfr_chip,bench_run_timeout_cycles,2039.1
mlfr_chip,cell_area_um2,217.728
mlfr_chip,core_area_um2,7.02722e+06
mlfr_chip,die_area_um2,1.08436e+07
mlfr_chip,excepted_endpoints,54
mlfr_chip,exceptions,17
mlfr_chip,hold_slack_ns,0.305327
mlfr_chip,max_delays_ns,25.719
mlfr_chip,multicycles,3
mlfr_chip,period_ns,8.573
mlfr_chip,power_mw,98.2434
mlfr_chip,setup_slack_ns,2.15097
mlfr_chip,synth_cells,39
mlfr_chip,timed_endpoints,59
mlfr_chip,wire_length_um,2576.65
mlfr_core,bench_cycles,25771
mlfr_core,bench_drain_fifo_high_water_bytes,124
mlfr_core,bench_fifo_high_water_bytes,89
mlfr_core,bench_fragment_interval_cycles,4
mlfr_core,bench_latency_max_cycles,14.96
mlfr_core,bench_loss_recovery_ns,20330
mlfr_core,bench_run_timeout_cycles,2039.1
mlfr_core,cell_area_um2,1.80147e+06
mlfr_core,core_area_um2,6.2997e+06
mlfr_core,die_area_um2,6.41589e+06
mlfr_core,excepted_endpoints,25984
mlfr_core,exceptions,17
mlfr_core,hold_slack_ns,0.031166
mlfr_core,max_delays_ns,8.573
mlfr_core,period_ns,8.573
mlfr_core,power_mw,84.823
mlfr_core,setup_slack_ns,0.051529
mlfr_core,synth_cells,131298
mlfr_core,timed_endpoints,91057
mlfr_core,wire_length_um,6.86662e+06
