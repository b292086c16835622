name,figure,value
glenboro_tex,bench_bist_cycles,17998
glenboro_tex,bench_peak_three_row_pct,100
glenboro_tex,bench_peak_two_row_pct,100
glenboro_tex,bench_resident_latency_cycles,24
glenboro_tex,bench_workload_peak_pct,93
glenboro_tex,cell_area_um2,15451.3
glenboro_tex,core_area_um2,37021.5
glenboro_tex,die_area_um2,38727.3
glenboro_tex,excepted_endpoints,1168
glenboro_tex,exceptions,23
glenboro_tex,hold_slack_ns,0.003068
glenboro_tex,max_delays_ns,0.8889
glenboro_tex,period_ns,0.8889
glenboro_tex,power_mw,67.1172
glenboro_tex,setup_slack_ns,0.009365
glenboro_tex,synth_cells,104716
glenboro_tex,timed_endpoints,119153
glenboro_tex,wire_length_um,623009
