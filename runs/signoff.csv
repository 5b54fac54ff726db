name,figure,value
cpf,bench_cycles,15045
cpf,bench_dense_record_rate_pct,61.54
cpf,bench_insert_latency_cycles,7
cpf,bench_line_rate_pct,100
cpf,bench_record_rate_pct,94.48
cpf,cell_area_um2,6852.88
cpf,core_area_um2,27725.9
cpf,die_area_um2,29192.1
cpf,excepted_endpoints,158
cpf,exceptions,14
cpf,hold_slack_ns,0.005391
cpf,max_delays_ns,1.25
cpf,period_ns,1.25
cpf,power_mw,52.7378
cpf,setup_slack_ns,0.049705
cpf,synth_cells,43492
cpf,timed_endpoints,56325
cpf,wire_length_um,527269
cpf_eco,bench_cycles,15045
cpf_eco,bench_dense_record_rate_pct,61.54
cpf_eco,bench_insert_latency_cycles,7
cpf_eco,bench_line_rate_pct,100
cpf_eco,bench_record_rate_pct,94.48
cpf_eco,cell_area_um2,6852.88
cpf_eco,core_area_um2,27725.9
cpf_eco,die_area_um2,29192.1
cpf_eco,excepted_endpoints,162
cpf_eco,exceptions,16
cpf_eco,hold_slack_ns,0.005287
cpf_eco,max_delays_ns,1.25
cpf_eco,period_ns,1.25
cpf_eco,power_mw,52.7412
cpf_eco,setup_slack_ns,0.049686
cpf_eco,synth_cells,43557
cpf_eco,timed_endpoints,56334
cpf_eco,wire_length_um,528268
