name,figure,value
sq_bank,bench_cycles,5516
sq_bank,bench_idle_end_ns,6133.24
sq_bank,bench_idle_start_ns,3686.84
sq_bank,bench_load_end_ns,3376.59
sq_bank,bench_load_latency_cycles,7
sq_bank,bench_load_start_ns,262.988
sq_bank,bench_sustained_ops_per_cycle,5
sq_bank,cell_area_um2,3659.14
sq_bank,core_area_um2,8035.33
sq_bank,die_area_um2,8230.12
sq_bank,excepted_endpoints,0
sq_bank,exceptions,2
sq_bank,hold_slack_ns,0.00142
sq_bank,period_ns,1.111
sq_bank,power_mw,20.283
sq_bank,setup_slack_ns,0.041611
sq_bank,synth_cells,22764
sq_bank,timed_endpoints,16742
sq_bank,wire_length_um,282140
tobol_sq,bench_cycles,5516
tobol_sq,bench_idle_end_ns,6133.24
tobol_sq,bench_idle_start_ns,3686.84
tobol_sq,bench_load_end_ns,3376.59
tobol_sq,bench_load_latency_cycles,7
tobol_sq,bench_load_start_ns,262.988
tobol_sq,bench_sustained_ops_per_cycle,5
tobol_sq,cell_area_um2,7456.68
tobol_sq,core_area_um2,149911
tobol_sq,die_area_um2,150799
tobol_sq,excepted_endpoints,352
tobol_sq,exceptions,16
tobol_sq,hold_slack_ns,0.000439
tobol_sq,max_delays_ns,1.111
tobol_sq,period_ns,1.111
tobol_sq,power_mw,195.748
tobol_sq,setup_slack_ns,0.011996
tobol_sq,synth_cells,36035
tobol_sq,timed_endpoints,35960
tobol_sq,wire_length_um,1.13594e+06
