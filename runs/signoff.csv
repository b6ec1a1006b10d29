name,figure,value
kdm_part,bench_amplitudes_per_cycle,64
kdm_part,bench_cycles,18079
kdm_part,bench_input_bits_per_cycle,106.667
kdm_part,bench_window_end_ns,18498.9
kdm_part,bench_window_start_ns,14549.2
kdm_part,cell_area_um2,12894.9
kdm_part,core_area_um2,27027.2
kdm_part,die_area_um2,27515.8
kdm_part,excepted_endpoints,0
kdm_part,exceptions,2
kdm_part,hold_slack_ns,0.008136
kdm_part,period_ns,1.14286
kdm_part,power_mw,55.4043
kdm_part,setup_slack_ns,0.00897
kdm_part,synth_cells,88428
kdm_part,timed_endpoints,36990
kdm_part,wire_length_um,454334
kdm_top,bench_amplitudes_per_cycle,64
kdm_top,bench_cycles,18079
kdm_top,bench_input_bits_per_cycle,106.667
kdm_top,bench_window_end_ns,18498.9
kdm_top,bench_window_start_ns,14549.2
kdm_top,cell_area_um2,3504.39
kdm_top,core_area_um2,250398
kdm_top,die_area_um2,251584
kdm_top,excepted_endpoints,2300
kdm_top,exceptions,22
kdm_top,hold_slack_ns,0.001834
kdm_top,max_delays_ns,6.14286
kdm_top,multicycles,3
kdm_top,period_ns,1.14286
kdm_top,power_mw,457.129
kdm_top,setup_slack_ns,0.012856
kdm_top,synth_cells,17340
kdm_top,timed_endpoints,18246
kdm_top,wire_length_um,489434
