name,figure,value
fennel_lfe,bench_cycles,208231
fennel_lfe,bench_idle_end_ns,21505
fennel_lfe,bench_idle_start_ns,1505
fennel_lfe,bench_iteration_cycles_one_emitter,596
fennel_lfe,bench_iteration_cycles_three_emitters,2071
fennel_lfe,bench_quarter_end_ns,126295
fennel_lfe,bench_quarter_spacing_cycles,30994
fennel_lfe,bench_quarter_start_ns,57426
fennel_lfe,bench_window_cycles,10864
fennel_lfe,bench_workload_end_ns,230545
fennel_lfe,bench_workload_start_ns,69225
fennel_lfe,cell_area_um2,14639.3
fennel_lfe,core_area_um2,28012.4
fennel_lfe,die_area_um2,29517.3
fennel_lfe,excepted_endpoints,602
fennel_lfe,exceptions,16
fennel_lfe,hold_slack_ns,0.010119
fennel_lfe,max_delays_ns,6
fennel_lfe,period_ns,1.111
fennel_lfe,power_mw,55.3458
fennel_lfe,setup_slack_ns,0.044014
fennel_lfe,synth_cells,78699
fennel_lfe,timed_endpoints,75454
fennel_lfe,wire_length_um,529449
