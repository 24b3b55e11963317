name,figure,value
mctf,bench_idle_end_ns,50498
mctf,bench_idle_start_ns,32718
mctf,bench_out_px_per_kcycle,489
mctf,bench_s_hist_wait_max,13
mctf,cell_area_um2,17552.7
mctf,core_area_um2,44594.9
mctf,die_area_um2,46547.7
mctf,excepted_endpoints,0
mctf,exceptions,1
mctf,hold_slack_ns,0.00602
mctf,period_ns,0.889
mctf,power_mw,48.5132
mctf,setup_slack_ns,0.02156
mctf,synth_cells,108448
mctf,timed_endpoints,120322
mctf,wire_length_um,723037
mctf_eco1,bench_idle_end_ns,50498
mctf_eco1,bench_idle_start_ns,32718
mctf_eco1,bench_out_px_per_kcycle,489
mctf_eco1,cell_area_um2,17554
mctf_eco1,core_area_um2,44594.9
mctf_eco1,die_area_um2,46547.7
mctf_eco1,excepted_endpoints,0
mctf_eco1,exceptions,1
mctf_eco1,hold_slack_ns,0.005327
mctf_eco1,period_ns,0.889
mctf_eco1,power_mw,48.5179
mctf_eco1,setup_slack_ns,0.021647
mctf_eco1,synth_cells,108490
mctf_eco1,timed_endpoints,120348
mctf_eco1,wire_length_um,723907
