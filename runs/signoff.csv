name,figure,value
tqm_slice,bench_codel_short_marks,192
tqm_slice,bench_deq_per_kcycle,1000
tqm_slice,bench_enq_per_kcycle,1000
tqm_slice,bench_window_end_ns,5754.4
tqm_slice,bench_window_start_ns,2001.9
tqm_slice,cell_area_um2,10645.6
tqm_slice,core_area_um2,28120.4
tqm_slice,die_area_um2,28855.6
tqm_slice,excepted_endpoints,0
tqm_slice,exceptions,4
tqm_slice,hold_slack_ns,-0.001421
tqm_slice,period_ns,1.25
tqm_slice,power_mw,68.2021
tqm_slice,setup_slack_ns,0.005154
tqm_slice,synth_cells,75706
tqm_slice,timed_endpoints,47296
tqm_slice,wire_length_um,751957
