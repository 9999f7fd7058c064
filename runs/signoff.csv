name,figure,value
kuban_isp,bench_cycles,19214
kuban_isp,bench_idle_end_ns,512180
kuban_isp,bench_idle_start_ns,487180
kuban_isp,bench_throughput_pct,100
kuban_isp,bench_workload_end_ns,538720
kuban_isp,bench_workload_start_ns,346580
kuban_isp,cell_area_um2,718620
kuban_isp,cell_power_mw,17.8601
kuban_isp,core_area_um2,3.48199e+06
kuban_isp,die_area_um2,3.64892e+06
kuban_isp,excepted_endpoints,2726
kuban_isp,exceptions,10
kuban_isp,hold_slack_ns,0.123147
kuban_isp,max_delays_ns,10
kuban_isp,period_ns,10
kuban_isp,power_mw,23.5722
kuban_isp,setup_slack_ns,2.17645
kuban_isp,synth_cells,31188
kuban_isp,timed_endpoints,26770
kuban_isp,wire_length_um,2.39933e+06
kuban_isp_125,bench_cycles,19214
kuban_isp_125,bench_idle_end_ns,512180
kuban_isp_125,bench_idle_start_ns,487180
kuban_isp_125,bench_throughput_pct,100
kuban_isp_125,bench_workload_end_ns,538720
kuban_isp_125,bench_workload_start_ns,346580
kuban_isp_125,cell_area_um2,718620
kuban_isp_125,cell_power_mw,22.2602
kuban_isp_125,core_area_um2,3.48199e+06
kuban_isp_125,die_area_um2,3.64892e+06
kuban_isp_125,excepted_endpoints,2726
kuban_isp_125,exceptions,10
kuban_isp_125,hold_slack_ns,0.123147
kuban_isp_125,max_delays_ns,8
kuban_isp_125,period_ns,8
kuban_isp_125,power_mw,29.3963
kuban_isp_125,setup_slack_ns,0.247242
kuban_isp_125,synth_cells,31188
kuban_isp_125,timed_endpoints,26770
kuban_isp_125,wire_length_um,2.39933e+06
