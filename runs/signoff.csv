name,figure,value
tseq_slice,bench_compares_per_dut_cycle,1
tseq_slice,bench_in_words_per_cycle,0.9997
tseq_slice,bench_loop_latency_cycles,5
tseq_slice,bench_mbist_cycles,2566
tseq_slice,bench_slips,123
tseq_slice,cell_area_um2,2346.18
tseq_slice,core_area_um2,4777.57
tseq_slice,die_area_um2,5050.05
tseq_slice,excepted_endpoints,0
tseq_slice,exceptions,2
tseq_slice,hold_slack_ns,0.012816
tseq_slice,period_ns,1.111
tseq_slice,power_mw,8.97239
tseq_slice,setup_slack_ns,0.072805
tseq_slice,synth_cells,14409
tseq_slice,timed_endpoints,24908
tseq_slice,wire_length_um,82239.7
tseq_slice_eco,bench_compares_per_dut_cycle,1
tseq_slice_eco,bench_in_words_per_cycle,0.9997
tseq_slice_eco,bench_loop_latency_cycles,5
tseq_slice_eco,bench_mbist_cycles,2566
tseq_slice_eco,bench_slips,123
tseq_slice_eco,cell_area_um2,2373.61
tseq_slice_eco,core_area_um2,4777.57
tseq_slice_eco,die_area_um2,5050.05
tseq_slice_eco,excepted_endpoints,0
tseq_slice_eco,exceptions,2
tseq_slice_eco,hold_slack_ns,0.012916
tseq_slice_eco,period_ns,1.111
tseq_slice_eco,power_mw,9.02413
tseq_slice_eco,setup_slack_ns,0.072804
tseq_slice_eco,synth_cells,14589
tseq_slice_eco,timed_endpoints,25180
tseq_slice_eco,wire_length_um,84912.7
tseq_top,bench_compares_per_dut_cycle,1
tseq_top,bench_in_words_per_cycle,0.9997
tseq_top,bench_loop_latency_cycles,5
tseq_top,bench_mbist_cycles,2566
tseq_top,bench_slips,123
tseq_top,cell_area_um2,2765.07
tseq_top,core_area_um2,43296.8
tseq_top,die_area_um2,44168.3
tseq_top,excepted_endpoints,264
tseq_top,exceptions,10
tseq_top,hold_slack_ns,0.009466
tseq_top,max_delays_ns,1.111
tseq_top,period_ns,1.111
tseq_top,power_mw,50.1061
tseq_top,setup_slack_ns,0.036752
tseq_top,synth_cells,10710
tseq_top,timed_endpoints,36072
tseq_top,wire_length_um,201261
tseq_top_eco,bench_compares_per_dut_cycle,1
tseq_top_eco,bench_in_words_per_cycle,0.9997
tseq_top_eco,bench_loop_latency_cycles,5
tseq_top_eco,bench_mbist_cycles,2566
tseq_top_eco,bench_slips,123
tseq_top_eco,cell_area_um2,2765.29
tseq_top_eco,core_area_um2,43296.8
tseq_top_eco,die_area_um2,44168.3
tseq_top_eco,excepted_endpoints,264
tseq_top_eco,exceptions,10
tseq_top_eco,hold_slack_ns,0.009464
tseq_top_eco,max_delays_ns,1.111
tseq_top_eco,period_ns,1.111
tseq_top_eco,power_mw,50.3021
tseq_top_eco,setup_slack_ns,0.037348
tseq_top_eco,synth_cells,10750
tseq_top_eco,timed_endpoints,36072
tseq_top_eco,wire_length_um,201271
