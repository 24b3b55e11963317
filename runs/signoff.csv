name,figure,value
mctf,bench_idle_end_ns,50498
mctf,bench_idle_start_ns,32718
mctf,bench_out_px_per_kcycle,489
mctf,cell_area_um2,18886.3
mctf,core_area_um2,44812.6
mctf,die_area_um2,46769.4
mctf,excepted_endpoints,0
mctf,exceptions,2
mctf,hold_slack_ns,-0.032509
mctf,period_ns,0.889
mctf,power_mw,51.4028
mctf,setup_slack_ns,-0.03157
mctf,synth_cells,109587
mctf,timed_endpoints,95845
mctf,wire_length_um,744748
