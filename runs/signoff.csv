name,figure,value
fse,bench_cycles,98428
fse,bench_frame_lead_rows,19
fse,bench_pixels_per_kcycle,2000
fse,cell_area_um2,817964
fse,core_area_um2,4.18219e+06
fse,die_area_um2,4.30398e+06
fse,excepted_endpoints,14940
fse,exceptions,13
fse,hold_slack_ns,0.162274
fse,max_delays_ns,9.09
fse,period_ns,9.09
fse,power_mw,163.383
fse,setup_slack_ns,0.746878
fse,synth_cells,54528
fse,timed_endpoints,83035
fse,wire_length_um,3.8336e+06
