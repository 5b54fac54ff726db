name,figure,value
cpf,bench_cycles,15396
cpf,bench_dense_record_rate_pct,61.35
cpf,bench_insert_latency_cycles,7
cpf,bench_line_rate_pct,100
cpf,bench_record_rate_pct,94.6
cpf,cell_area_um2,7082.25
cpf,core_area_um2,27725.9
cpf,die_area_um2,29192.1
cpf,excepted_endpoints,228
cpf,exceptions,16
cpf,hold_slack_ns,0.008409
cpf,max_delays_ns,1.11111
cpf,period_ns,1.11111
cpf,power_mw,57.6468
cpf,setup_slack_ns,0.058084
cpf,synth_cells,43958
cpf,timed_endpoints,56667
cpf,wire_length_um,550889
