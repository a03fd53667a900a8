name,figure,value
nannygai,bench_idle_end_ns,10770
nannygai,bench_idle_start_ns,770
nannygai,bench_quarter_end_ns,15174
nannygai,bench_quarter_start_ns,2886
nannygai,bench_subband_cycles,312
nannygai,bench_workload_end_ns,19414
nannygai,bench_workload_start_ns,9430
nannygai,cell_area_um2,14066.2
nannygai,core_area_um2,38743.1
nannygai,die_area_um2,39129.5
nannygai,excepted_endpoints,584
nannygai,exceptions,16
nannygai,hold_slack_ns,0.007925
nannygai,max_delays_ns,10.2577
nannygai,period_ns,1
nannygai,power_mw,30.8283
nannygai,setup_slack_ns,0.003718
nannygai,synth_cells,91823
nannygai,timed_endpoints,61220
nannygai,wire_length_um,597007
