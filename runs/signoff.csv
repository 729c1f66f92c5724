name,figure,value
oriole_qm,bench_core_clock_restarts,22
oriole_qm,bench_dequeue_latency_max_cycles,7
oriole_qm,bench_dequeue_words_per_kcycle,1000
oriole_qm,bench_enqueue_words_per_kcycle,996
oriole_qm,bench_lan_clock_restarts,22
oriole_qm,bench_line_clock_restarts,22
oriole_qm,bench_stop_restart_cycles,17309
oriole_qm,cell_area_um2,980393
oriole_qm,core_area_um2,4.10461e+06
oriole_qm,die_area_um2,4.22597e+06
oriole_qm,excepted_endpoints,988
oriole_qm,exceptions,25
oriole_qm,hold_slack_ns,0.057242
oriole_qm,max_delays_ns,8
oriole_qm,period_ns,8.695
oriole_qm,power_mw,42.1188
oriole_qm,setup_slack_ns,0.277869
oriole_qm,synth_cells,43920
oriole_qm,timed_endpoints,47976
oriole_qm,wire_length_um,3.72986e+06
oriole_qm_counters,bench_core_clock_restarts,22
oriole_qm_counters,bench_dequeue_latency_max_cycles,7
oriole_qm_counters,bench_dequeue_words_per_kcycle,1000
oriole_qm_counters,bench_enqueue_words_per_kcycle,996
oriole_qm_counters,bench_lan_clock_restarts,22
oriole_qm_counters,bench_line_clock_restarts,22
oriole_qm_counters,bench_saturated_counters,4
oriole_qm_counters,bench_stop_restart_cycles,17887
oriole_qm_counters,cell_area_um2,991357
oriole_qm_counters,core_area_um2,4.10461e+06
oriole_qm_counters,die_area_um2,4.22597e+06
oriole_qm_counters,excepted_endpoints,988
oriole_qm_counters,exceptions,25
oriole_qm_counters,hold_slack_ns,0.055011
oriole_qm_counters,max_delays_ns,8
oriole_qm_counters,period_ns,8.695
oriole_qm_counters,power_mw,42.1304
oriole_qm_counters,setup_slack_ns,0.278386
oriole_qm_counters,synth_cells,44111
oriole_qm_counters,timed_endpoints,47976
oriole_qm_counters,wire_length_um,3.75335e+06
oriole_qm_lowpower,bench_core_clock_restarts,22
oriole_qm_lowpower,bench_dequeue_latency_max_cycles,7
oriole_qm_lowpower,bench_dequeue_words_per_kcycle,1000
oriole_qm_lowpower,bench_enqueue_words_per_kcycle,996
oriole_qm_lowpower,bench_lan_clock_restarts,22
oriole_qm_lowpower,bench_line_clock_restarts,22
oriole_qm_lowpower,bench_saturated_counters,4
oriole_qm_lowpower,bench_stop_restart_cycles,17887
oriole_qm_lowpower,cell_area_um2,970352
oriole_qm_lowpower,core_area_um2,4.10461e+06
oriole_qm_lowpower,die_area_um2,4.22597e+06
oriole_qm_lowpower,excepted_endpoints,988
oriole_qm_lowpower,exceptions,25
oriole_qm_lowpower,hold_slack_ns,0.052903
oriole_qm_lowpower,max_delays_ns,8
oriole_qm_lowpower,period_ns,8.695
oriole_qm_lowpower,power_mw,32.5032
oriole_qm_lowpower,setup_slack_ns,0.256485
oriole_qm_lowpower,synth_cells,44111
oriole_qm_lowpower,timed_endpoints,47976
oriole_qm_lowpower,wire_length_um,3.75503e+06
oriole_qm_metalfix,bench_core_clock_restarts,22
oriole_qm_metalfix,bench_dequeue_latency_max_cycles,7
oriole_qm_metalfix,bench_dequeue_words_per_kcycle,1000
oriole_qm_metalfix,bench_enqueue_words_per_kcycle,996
oriole_qm_metalfix,bench_lan_clock_restarts,22
oriole_qm_metalfix,bench_line_clock_restarts,22
oriole_qm_metalfix,bench_saturated_counters,4
oriole_qm_metalfix,bench_stop_restart_cycles,17887
oriole_qm_metalfix,cell_area_um2,970352
oriole_qm_metalfix,core_area_um2,4.10461e+06
oriole_qm_metalfix,die_area_um2,4.22597e+06
oriole_qm_metalfix,excepted_endpoints,988
oriole_qm_metalfix,exceptions,25
oriole_qm_metalfix,hold_slack_ns,0.052903
oriole_qm_metalfix,max_delays_ns,8
oriole_qm_metalfix,period_ns,8.695
oriole_qm_metalfix,power_mw,32.5039
oriole_qm_metalfix,setup_slack_ns,0.256446
oriole_qm_metalfix,synth_cells,43967
oriole_qm_metalfix,timed_endpoints,47976
oriole_qm_metalfix,wire_length_um,3.75736e+06
oriole_qm_respin,bench_core_clock_restarts,22
oriole_qm_respin,bench_dequeue_latency_max_cycles,7
oriole_qm_respin,bench_dequeue_words_per_kcycle,1000
oriole_qm_respin,bench_enqueue_words_per_kcycle,996
oriole_qm_respin,bench_lan_clock_restarts,22
oriole_qm_respin,bench_line_clock_restarts,22
oriole_qm_respin,bench_saturated_counters,4
oriole_qm_respin,bench_stop_restart_cycles,17887
oriole_qm_respin,cell_area_um2,1.00102e+06
oriole_qm_respin,core_area_um2,4.10461e+06
oriole_qm_respin,die_area_um2,4.22597e+06
oriole_qm_respin,excepted_endpoints,992
oriole_qm_respin,exceptions,25
oriole_qm_respin,hold_slack_ns,0.029031
oriole_qm_respin,max_delays_ns,8
oriole_qm_respin,period_ns,8.695
oriole_qm_respin,power_mw,33.4375
oriole_qm_respin,setup_slack_ns,0.030105
oriole_qm_respin,synth_cells,46087
oriole_qm_respin,timed_endpoints,48122
oriole_qm_respin,wire_length_um,3.90836e+06
