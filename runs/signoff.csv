name,figure,value
kuban_isp,bench_cycles,19214
kuban_isp,bench_idle_end_ns,512180
kuban_isp,bench_idle_start_ns,487180
kuban_isp,bench_throughput_pct,100
kuban_isp,bench_workload_end_ns,538720
kuban_isp,bench_workload_start_ns,346580
kuban_isp,cell_area_um2,718208
kuban_isp,cell_power_mw,17.8357
kuban_isp,core_area_um2,3.4798e+06
kuban_isp,die_area_um2,3.64666e+06
kuban_isp,excepted_endpoints,2714
kuban_isp,exceptions,10
kuban_isp,hold_slack_ns,0.103367
kuban_isp,max_delays_ns,10
kuban_isp,period_ns,10
kuban_isp,power_mw,23.5479
kuban_isp,setup_slack_ns,0.92991
kuban_isp,synth_cells,30977
kuban_isp,timed_endpoints,26746
kuban_isp,wire_length_um,2.38282e+06
kuban_isp_polarity,bench_cycles,19214
kuban_isp_polarity,bench_idle_end_ns,512180
kuban_isp_polarity,bench_idle_start_ns,487180
kuban_isp_polarity,bench_throughput_pct,100
kuban_isp_polarity,bench_workload_end_ns,538720
kuban_isp_polarity,bench_workload_start_ns,346580
kuban_isp_polarity,cell_area_um2,718974
kuban_isp_polarity,cell_power_mw,17.85
kuban_isp_polarity,core_area_um2,3.4798e+06
kuban_isp_polarity,die_area_um2,3.64666e+06
kuban_isp_polarity,excepted_endpoints,2724
kuban_isp_polarity,exceptions,10
kuban_isp_polarity,hold_slack_ns,0.103367
kuban_isp_polarity,max_delays_ns,10
kuban_isp_polarity,period_ns,10
kuban_isp_polarity,power_mw,23.5622
kuban_isp_polarity,setup_slack_ns,0.93032
kuban_isp_polarity,synth_cells,31059
kuban_isp_polarity,timed_endpoints,26764
kuban_isp_polarity,wire_length_um,2.39384e+06
