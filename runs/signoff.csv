name,figure,value
mctf,bench_idle_end_ns,50498
mctf,bench_idle_start_ns,32718
mctf,bench_out_px_per_kcycle,489
mctf,cell_area_um2,17592.2
mctf,core_area_um2,44594.9
mctf,die_area_um2,46547.7
mctf,excepted_endpoints,0
mctf,exceptions,2
mctf,hold_slack_ns,0.006359
mctf,period_ns,0.889
mctf,power_mw,48.4906
mctf,setup_slack_ns,0.01667
mctf,synth_cells,108448
mctf,timed_endpoints,96365
mctf,wire_length_um,726430
