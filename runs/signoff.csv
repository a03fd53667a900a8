name,figure,value
nannygai,bench_idle_end_ns,10770
nannygai,bench_idle_start_ns,770
nannygai,bench_quarter_end_ns,15174
nannygai,bench_quarter_start_ns,2886
nannygai,bench_subband_cycles,312
nannygai,bench_workload_end_ns,19414
nannygai,bench_workload_start_ns,9430
nannygai,cell_area_um2,14219
nannygai,core_area_um2,38743.1
nannygai,die_area_um2,39129.5
nannygai,excepted_endpoints,584
nannygai,exceptions,16
nannygai,hold_slack_ns,0.009986
nannygai,max_delays_ns,10.2634
nannygai,period_ns,1
nannygai,power_mw,30.5425
nannygai,setup_slack_ns,0.009615
nannygai,synth_cells,93364
nannygai,timed_endpoints,61696
nannygai,wire_length_um,605023
nannygai-eco1,bench_idle_end_ns,10770
nannygai-eco1,bench_idle_start_ns,770
nannygai-eco1,bench_quarter_end_ns,15174
nannygai-eco1,bench_quarter_start_ns,2886
nannygai-eco1,bench_subband_cycles,312
nannygai-eco1,bench_workload_end_ns,19414
nannygai-eco1,bench_workload_start_ns,9430
nannygai-eco1,cell_area_um2,14149.3
nannygai-eco1,core_area_um2,38743.1
nannygai-eco1,die_area_um2,39129.5
nannygai-eco1,excepted_endpoints,584
nannygai-eco1,exceptions,16
nannygai-eco1,hold_slack_ns,0.007887
nannygai-eco1,max_delays_ns,10.2605
nannygai-eco1,period_ns,1
nannygai-eco1,power_mw,30.8688
nannygai-eco1,setup_slack_ns,0.005128
nannygai-eco1,synth_cells,92168
nannygai-eco1,timed_endpoints,61240
nannygai-eco1,wire_length_um,605090
nannygai-lp,bench_idle_end_ns,10770
nannygai-lp,bench_idle_start_ns,770
nannygai-lp,bench_quarter_end_ns,15174
nannygai-lp,bench_quarter_start_ns,2886
nannygai-lp,bench_subband_cycles,312
nannygai-lp,bench_workload_end_ns,19414
nannygai-lp,bench_workload_start_ns,9430
nannygai-lp,cell_area_um2,13912.4
nannygai-lp,core_area_um2,38743.1
nannygai-lp,die_area_um2,39129.5
nannygai-lp,excepted_endpoints,584
nannygai-lp,exceptions,16
nannygai-lp,hold_slack_ns,0.005851
nannygai-lp,max_delays_ns,10.1063
nannygai-lp,period_ns,1
nannygai-lp,power_mw,29.5485
nannygai-lp,setup_slack_ns,0.00888
nannygai-lp,synth_cells,92168
nannygai-lp,timed_endpoints,61240
nannygai-lp,wire_length_um,606842
