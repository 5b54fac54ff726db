name,figure,value
cpf,bench_cycles,15396
cpf,bench_dense_record_rate_pct,61.35
cpf,bench_insert_latency_cycles,7
cpf,bench_line_rate_pct,100
cpf,bench_record_rate_pct,94.6
cpf,cell_area_um2,6975
cpf,core_area_um2,27725.9
cpf,die_area_um2,29192.1
cpf,excepted_endpoints,194
cpf,exceptions,16
cpf,hold_slack_ns,0.003014
cpf,max_delays_ns,1.11111
cpf,period_ns,1.11111
cpf,power_mw,57.2186
cpf,setup_slack_ns,0.042543
cpf,synth_cells,43316
cpf,timed_endpoints,56625
cpf,wire_length_um,535339
