name,figure,value
fennel_lfe,bench_cycles,221220
fennel_lfe,bench_idle_end_ns,21505
fennel_lfe,bench_idle_start_ns,1505
fennel_lfe,bench_iteration_cycles_one_emitter,596
fennel_lfe,bench_iteration_cycles_three_emitters,2071
fennel_lfe,bench_iteration_cycles_two_emitters,1168
fennel_lfe,bench_quarter_end_ns,126295
fennel_lfe,bench_quarter_spacing_cycles,30994
fennel_lfe,bench_quarter_start_ns,57426
fennel_lfe,bench_window_cycles,10864
fennel_lfe,bench_window_cycles_one_emitter,6342
fennel_lfe,bench_window_cycles_three_emitters,20106
fennel_lfe,bench_window_cycles_two_emitters,12149
fennel_lfe,bench_workload_end_ns,244976
fennel_lfe,bench_workload_start_ns,83655
fennel_lfe,cell_area_um2,14887.4
fennel_lfe,core_area_um2,28012.4
fennel_lfe,die_area_um2,29517.3
fennel_lfe,excepted_endpoints,306
fennel_lfe,exceptions,13
fennel_lfe,hold_slack_ns,0.007122
fennel_lfe,max_delays_ns,1
fennel_lfe,period_ns,1.111
fennel_lfe,power_mw,33.8177
fennel_lfe,setup_slack_ns,0.13097
fennel_lfe,synth_cells,80042
fennel_lfe,timed_endpoints,74817
fennel_lfe,wire_length_um,525471
fennel_lfe_1000,bench_cycles,226015
fennel_lfe_1000,bench_idle_end_ns,21505
fennel_lfe_1000,bench_idle_start_ns,1505
fennel_lfe_1000,bench_iteration_cycles_one_emitter,596
fennel_lfe_1000,bench_iteration_cycles_three_emitters,2071
fennel_lfe_1000,bench_iteration_cycles_two_emitters,1168
fennel_lfe_1000,bench_quarter_end_ns,117254
fennel_lfe_1000,bench_quarter_spacing_cycles,30994
fennel_lfe_1000,bench_quarter_start_ns,55266
fennel_lfe_1000,bench_window_cycles,10864
fennel_lfe_1000,bench_window_cycles_one_emitter,6342
fennel_lfe_1000,bench_window_cycles_three_emitters,20106
fennel_lfe_1000,bench_window_cycles_two_emitters,12149
fennel_lfe_1000,bench_workload_end_ns,225219
fennel_lfe_1000,bench_workload_start_ns,80015
fennel_lfe_1000,cell_area_um2,14887.4
fennel_lfe_1000,core_area_um2,28012.4
fennel_lfe_1000,die_area_um2,29517.3
fennel_lfe_1000,excepted_endpoints,306
fennel_lfe_1000,exceptions,13
fennel_lfe_1000,hold_slack_ns,0.007122
fennel_lfe_1000,max_delays_ns,0.9
fennel_lfe_1000,period_ns,1
fennel_lfe_1000,power_mw,36.1142
fennel_lfe_1000,setup_slack_ns,0.01997
fennel_lfe_1000,synth_cells,80042
fennel_lfe_1000,timed_endpoints,74817
fennel_lfe_1000,wire_length_um,525471
