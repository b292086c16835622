name,figure,value
glenboro_tex,bench_bist_cycles,2582
glenboro_tex,bench_peak_three_row_pct,100
glenboro_tex,bench_peak_two_row_pct,100
glenboro_tex,bench_resident_latency_cycles,23
glenboro_tex,bench_workload_peak_pct,93
glenboro_tex,cell_area_um2,15362.3
glenboro_tex,core_area_um2,37021.5
glenboro_tex,die_area_um2,38727.3
glenboro_tex,excepted_endpoints,1128
glenboro_tex,exceptions,23
glenboro_tex,hold_slack_ns,0.003063
glenboro_tex,max_delays_ns,0.8889
glenboro_tex,period_ns,0.8889
glenboro_tex,power_mw,67.8232
glenboro_tex,setup_slack_ns,0.007385
glenboro_tex,synth_cells,105159
glenboro_tex,timed_endpoints,120769
glenboro_tex,wire_length_um,604398
