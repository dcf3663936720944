name,figure,value
gather_engine,bench_cycles,15157
gather_engine,bench_peak_elements_per_kcycle,2000
gather_engine,bench_peak_indices_per_kcycle,2000
gather_engine,bench_power_end_ns,16373
gather_engine,bench_power_start_ns,1215
gather_engine,bench_sustained_elements_per_kcycle,697
gather_engine,cell_area_um2,9396.5
gather_engine,core_area_um2,30046.8
gather_engine,die_area_um2,30046.8
gather_engine,excepted_endpoints,398
gather_engine,exceptions,18
gather_engine,hold_slack_ns,0.003543
gather_engine,max_delays_ns,0.833
gather_engine,period_ns,1
gather_engine,power_mw,95.203
gather_engine,setup_slack_ns,0.042402
gather_engine,synth_cells,51236
gather_engine,timed_endpoints,55046
gather_engine,wire_length_um,419489
gather_engine_8800,bench_cycles,14640
gather_engine_8800,bench_peak_elements_per_kcycle,2000
gather_engine_8800,bench_peak_indices_per_kcycle,2000
gather_engine_8800,bench_power_end_ns,14438
gather_engine_8800,bench_power_start_ns,1115
gather_engine_8800,bench_sustained_elements_per_kcycle,706
gather_engine_8800,cell_area_um2,9557.45
gather_engine_8800,core_area_um2,30046.8
gather_engine_8800,die_area_um2,30046.8
gather_engine_8800,excepted_endpoints,398
gather_engine_8800,exceptions,18
gather_engine_8800,hold_slack_ns,0.006897
gather_engine_8800,max_delays_ns,0.833
gather_engine_8800,period_ns,0.909
gather_engine_8800,power_mw,57.5528
gather_engine_8800,setup_slack_ns,0.027529
gather_engine_8800,synth_cells,50412
gather_engine_8800,timed_endpoints,55226
gather_engine_8800,wire_length_um,521071
gather_engine_8800_tp,bench_cycles,10938
gather_engine_8800_tp,bench_peak_elements_per_kcycle,2000
gather_engine_8800_tp,bench_peak_indices_per_kcycle,2000
gather_engine_8800_tp,bench_power_end_ns,11069
gather_engine_8800_tp,bench_power_start_ns,1115
gather_engine_8800_tp,bench_sustained_elements_per_kcycle,945
gather_engine_8800_tp,cell_area_um2,9635.15
gather_engine_8800_tp,core_area_um2,30046.8
gather_engine_8800_tp,die_area_um2,30046.8
gather_engine_8800_tp,excepted_endpoints,398
gather_engine_8800_tp,exceptions,18
gather_engine_8800_tp,hold_slack_ns,0.00932
gather_engine_8800_tp,max_delays_ns,0.833
gather_engine_8800_tp,period_ns,0.909
gather_engine_8800_tp,power_mw,68.145
gather_engine_8800_tp,setup_slack_ns,0.030833
gather_engine_8800_tp,synth_cells,50646
gather_engine_8800_tp,timed_endpoints,55746
gather_engine_8800_tp,wire_length_um,528985
