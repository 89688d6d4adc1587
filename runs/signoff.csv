name,figure,value
parma_tqm,bench_codel_marks,773
parma_tqm,bench_codel_trace_marks,42
parma_tqm,bench_deq_latency_cycles,7
parma_tqm,bench_deq_per_kcycle,1000
parma_tqm,bench_enq_per_kcycle,1000
parma_tqm,bench_ort_entries,16
parma_tqm,bench_refill_per_kcycle,640
parma_tqm,bench_reset_to_ready_cycles,74
parma_tqm,bench_single_slice_deq_per_kcycle,986.5
parma_tqm,bench_single_slice_enq_per_kcycle,1000
parma_tqm,bench_single_slice_turns_17_ahead_empty_answers,0
parma_tqm,bench_single_slice_turns_17_ahead_enq_per_kcycle,1000
parma_tqm,bench_single_slice_turns_1_ahead_empty_answers,0
parma_tqm,bench_single_slice_turns_1_ahead_enq_per_kcycle,1000
parma_tqm,bench_single_slice_turns_32_ahead_empty_answers,0
parma_tqm,bench_single_slice_turns_32_ahead_enq_per_kcycle,1000
parma_tqm,bench_single_slice_turns_empty_answers,0
parma_tqm,bench_single_slice_turns_enq_per_kcycle,1000
parma_tqm,bench_single_slice_worst_kcycle_enq,1000
parma_tqm,bench_throttled_port_enq_per_kcycle,320.6
parma_tqm,bench_throttled_slice_enq_per_kcycle,160.3
parma_tqm,bench_window_end_ns,5754.4
parma_tqm,bench_window_start_ns,2001.9
parma_tqm,cell_area_um2,7797.33
parma_tqm,core_area_um2,327259
parma_tqm,die_area_um2,329913
parma_tqm,excepted_endpoints,376
parma_tqm,exceptions,13
parma_tqm,hold_slack_ns,0.005264
parma_tqm,max_delays_ns,33.75
parma_tqm,period_ns,1.25
parma_tqm,power_mw,554.942
parma_tqm,refill_margin_per_kcycle,0
parma_tqm,setup_slack_ns,0.01558
parma_tqm,synth_cells,34937
parma_tqm,timed_endpoints,50306
parma_tqm,wire_length_um,1.94638e+06
tqm_slice,bench_codel_short_marks,192
tqm_slice,bench_deq_per_kcycle,1000
tqm_slice,bench_enq_per_kcycle,1000
tqm_slice,bench_window_end_ns,5754.4
tqm_slice,bench_window_start_ns,2001.9
tqm_slice,cell_area_um2,11148.7
tqm_slice,core_area_um2,28862.6
tqm_slice,die_area_um2,29606.1
tqm_slice,excepted_endpoints,0
tqm_slice,exceptions,4
tqm_slice,hold_slack_ns,0.002847
tqm_slice,period_ns,1.25
tqm_slice,power_mw,68.7585
tqm_slice,setup_slack_ns,0.005749
tqm_slice,synth_cells,79142
tqm_slice,timed_endpoints,48420
tqm_slice,wire_length_um,856168
