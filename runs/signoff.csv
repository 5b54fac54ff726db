name,figure,value
cpf,bench_cycles,15045
cpf,bench_insert_latency_cycles,7
cpf,bench_line_rate_pct,100
cpf,bench_record_rate_pct,53.75
cpf,cell_area_um2,7154.81
cpf,core_area_um2,27725.9
cpf,die_area_um2,29192.1
cpf,excepted_endpoints,158
cpf,exceptions,14
cpf,hold_slack_ns,0.00761
cpf,max_delays_ns,1.25
cpf,period_ns,1.25
cpf,power_mw,52.2195
cpf,setup_slack_ns,0.084773
cpf,synth_cells,39845
cpf,timed_endpoints,52797
cpf,wire_length_um,495877
