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
gather_engine,hold_slack_ns,0.003283
gather_engine,max_delays_ns,0.833
gather_engine,period_ns,1
gather_engine,power_mw,95.2023
gather_engine,setup_slack_ns,0.044218
gather_engine,synth_cells,51239
gather_engine,timed_endpoints,55046
gather_engine,wire_length_um,419167
