name,figure,value
cpf,bench_cycles,15045
cpf,bench_dense_record_rate_pct,61.54
cpf,bench_insert_latency_cycles,7
cpf,bench_line_rate_pct,100
cpf,bench_record_rate_pct,94.48
cpf,cell_area_um2,6843.76
cpf,core_area_um2,27725.9
cpf,die_area_um2,29192.1
cpf,excepted_endpoints,208
cpf,exceptions,16
cpf,hold_slack_ns,0.007582
cpf,max_delays_ns,1.25
cpf,period_ns,1.25
cpf,power_mw,52.836
cpf,setup_slack_ns,0.057017
cpf,synth_cells,43111
cpf,timed_endpoints,56385
cpf,wire_length_um,507238
