name,figure,value
tseq_slice,bench_compares_per_dut_cycle,1
tseq_slice,bench_in_words_per_cycle,0.9997
tseq_slice,bench_loop_latency_cycles,5
tseq_slice,bench_mbist_cycles,2566
tseq_slice,bench_slips,131
tseq_slice,cell_area_um2,2418.38
tseq_slice,core_area_um2,4777.57
tseq_slice,die_area_um2,5050.05
tseq_slice,excepted_endpoints,0
tseq_slice,exceptions,3
tseq_slice,hold_slack_ns,0.010777
tseq_slice,period_ns,1
tseq_slice,power_mw,9.64206
tseq_slice,setup_slack_ns,0.052094
tseq_slice,synth_cells,14678
tseq_slice,timed_endpoints,28265
tseq_slice,wire_length_um,84281.3
tseq_slice_1_3,bench_compares_per_dut_cycle,1
tseq_slice_1_3,bench_in_words_per_cycle,0.9997
tseq_slice_1_3,bench_loop_latency_cycles,5
tseq_slice_1_3,bench_mbist_cycles,2566
tseq_slice_1_3,bench_slips,123
tseq_slice_1_3,cell_area_um2,2421.97
tseq_slice_1_3,core_area_um2,4777.57
tseq_slice_1_3,die_area_um2,5050.05
tseq_slice_1_3,excepted_endpoints,0
tseq_slice_1_3,exceptions,2
tseq_slice_1_3,hold_slack_ns,0.016496
tseq_slice_1_3,period_ns,1.111
tseq_slice_1_3,power_mw,9.08648
tseq_slice_1_3,setup_slack_ns,0.069058
tseq_slice_1_3,synth_cells,14580
tseq_slice_1_3,timed_endpoints,25284
tseq_slice_1_3,wire_length_um,82180.6
tseq_top,bench_compares_per_dut_cycle,1
tseq_top,bench_in_words_per_cycle,0.9997
tseq_top,bench_loop_latency_cycles,5
tseq_top,bench_mbist_cycles,2566
tseq_top,bench_slips,131
tseq_top,cell_area_um2,2944.8
tseq_top,core_area_um2,43296.8
tseq_top,die_area_um2,44168.3
tseq_top,excepted_endpoints,264
tseq_top,exceptions,11
tseq_top,hold_slack_ns,0.008698
tseq_top,max_delays_ns,1
tseq_top,period_ns,1
tseq_top,power_mw,53.9708
tseq_top,setup_slack_ns,0.023441
tseq_top,synth_cells,11213
tseq_top,timed_endpoints,39960
tseq_top,wire_length_um,210072
tseq_top_1_3,bench_compares_per_dut_cycle,1
tseq_top_1_3,bench_in_words_per_cycle,0.9997
tseq_top_1_3,bench_loop_latency_cycles,5
tseq_top_1_3,bench_mbist_cycles,2566
tseq_top_1_3,bench_slips,123
tseq_top_1_3,cell_area_um2,2970.68
tseq_top_1_3,core_area_um2,43296.8
tseq_top_1_3,die_area_um2,44168.3
tseq_top_1_3,excepted_endpoints,264
tseq_top_1_3,exceptions,10
tseq_top_1_3,hold_slack_ns,0.012218
tseq_top_1_3,max_delays_ns,1.111
tseq_top_1_3,period_ns,1.111
tseq_top_1_3,power_mw,51.0778
tseq_top_1_3,setup_slack_ns,0.035298
tseq_top_1_3,synth_cells,10861
tseq_top_1_3,timed_endpoints,36408
tseq_top_1_3,wire_length_um,212878
