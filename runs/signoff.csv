name,figure,value
gather_engine,bench_cycles,16176
gather_engine,bench_peak_elements_per_kcycle,2000
gather_engine,bench_peak_indices_per_kcycle,2000
gather_engine,bench_power_end_ns,17264
gather_engine,bench_power_start_ns,1088
gather_engine,bench_sustained_elements_per_kcycle,656
gather_engine,cell_area_um2,9312.04
gather_engine,core_area_um2,30046.8
gather_engine,die_area_um2,30046.8
gather_engine,excepted_endpoints,398
gather_engine,exceptions,18
gather_engine,hold_slack_ns,0.003681
gather_engine,max_delays_ns,0.833
gather_engine,period_ns,1
gather_engine,power_mw,95.1435
gather_engine,setup_slack_ns,0.044196
gather_engine,synth_cells,51282
gather_engine,timed_endpoints,55046
gather_engine,wire_length_um,415341
