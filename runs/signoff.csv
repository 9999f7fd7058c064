name,figure,value
kuban_isp,bench_cycles,19214
kuban_isp,bench_idle_end_ns,512180
kuban_isp,bench_idle_start_ns,487180
kuban_isp,bench_throughput_pct,100
kuban_isp,bench_workload_end_ns,538720
kuban_isp,bench_workload_start_ns,346580
kuban_isp,cell_area_um2,747921
kuban_isp,core_area_um2,3.53443e+06
kuban_isp,die_area_um2,3.7026e+06
kuban_isp,excepted_endpoints,2714
kuban_isp,exceptions,10
kuban_isp,hold_slack_ns,0.123791
kuban_isp,max_delays_ns,10
kuban_isp,period_ns,10
kuban_isp,power_mw,29.9782
kuban_isp,setup_slack_ns,1.35626
kuban_isp,synth_cells,33287
kuban_isp,timed_endpoints,26536
kuban_isp,wire_length_um,2.39865e+06
